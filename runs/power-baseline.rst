Power and cells by class, release 1.0
=====================================

Release 1.0 spends a third of its standard-cell power outside the
function's own registers and logic, and nearly a third of the partitions'
cells were added by repair after synthesis. This record is the baseline
that release 1.1 is measured against.

The figures come from the whole sign-off runs of release 1.0 (``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone of ``9af3152``, the
layout of commit ``619ea37``), read by ``flow/checks/power_classes.py``
from each level's per-instance power table at TT on the activity of
``test=workload`` and from its report. Each entry gives cells and power
in mW. The parser as the top's run sees it counts four lanes, the merge
and the top's own cells.

.. list-table::
   :header-rows: 1

   * - class
     - lane, one copy
     - merge
     - top, own cells
     - parser, whole
   * - macros
     - 15 / 92.51
     - 9 / 71.33
     - 1 / 7.93
     - 70 / 449.30
   * - registers
     - 17,083 / 19.59
     - 7,525 / 5.38
     - 1,716 / 3.05
     - 77,573 / 86.80
   * - clock tree
     - 789 / 6.87
     - 376 / 2.37
     - 99 / 1.89
     - 3,631 / 31.73
   * - clock gates
     - 18 / 0.01
     - 11 / 0.01
     - 1 / 0.00
     - 84 / 0.06
   * - synthesized logic
     - 30,181 / 6.32
     - 9,808 / 1.19
     - 3,701 / 0.11
     - 134,233 / 26.57
   * - repair
     - 9,670 / 4.30
     - 1,098 / 0.87
     - 5,301 / 0.50
     - 45,079 / 18.58
   * - hold
     - 11,231 / 0.61
     - 8,208 / 0.50
     - 888 / 0.02
     - 54,020 / 2.94
   * - port buffers
     - 1,244 / 0.20
     - 2,934 / 0.61
     - 2,943 / 1.06
     - 10,853 / 2.48
   * - scan buffers
     - 397 / 0.00
     - 223 / 0.00
     - 94 / 0.00
     - 1,905 / 0.01
   * - outside the macros
     - 70,613 / 37.90
     - 30,183 / 10.94
     - 14,743 / 6.63
     - 327,378 / 169.16
   * - repair and hold
     - 20,901 / 4.91
     - 9,306 / 1.37
     - 6,189 / 0.52
     - 99,099 / 21.52
   * - all cells
     - 70,628 / 130.41
     - 30,192 / 82.27
     - 14,744 / 14.56
     - 327,448 / 618.46

The classes go by master and instance name. Macros are the SRAM and
register-file macros, registers every flip-flop, and clock gates the cells
of the clock-gate wrapper. The clock tree holds the tree builder's buffers
and the top's trunk, tap and delay buffers (``clkbuf*``). Repair holds the
resizer's setup and electrical buffers and rebuilt logic (``rebuffer*``,
``remap*``, ``load_slew*``, ``max_length*`` and the like), hold the hold
buffers (``hold*``), and port buffers the input and output buffers of the
level's pins. Scan buffers are the scan enable tree and the scan output
buffers. Synthesized logic is every other cell that keeps a name given by
synthesis. The script fails on an instance that fits no class, and on a
missing table or report.

Power outside the macros is 169.16 mW for the whole parser. Register
clock pins dominate it: the lane's 17,083 registers take 19.59 mW, of
which an ungated register that holds its data takes 1.73 uW and a
register behind a mostly closed gate 0.22 uW. The lane's hold and repair
cells are 20,901 of 70,628, the merge's 9,306 of 30,192.

The sign-off command's own power figure for a level is larger than the
sum of its per-instance table (lane 168.4 against 130.41 mW, merge 100.3
against 82.27 mW, top 790.5 against 618.46 mW for the whole parser). Its
macro share equals the sum of all instances, so the standard cells are
counted twice in it. The project's figures are the per-instance sums.

Release 1.1 aims at these figures from the same script:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 target
   * - power outside the macros, whole parser
     - 169.16 mW
     - at most 152.24 mW (10% less)
   * - repair and hold cells, lane
     - 20,901
     - at most 12,540 (40% fewer)
   * - repair and hold cells, merge
     - 9,306
     - at most 5,583 (40% fewer)
