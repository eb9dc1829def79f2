Release 1.1
===========

Release 1.1 gives the function of release 1.0 for less power and fewer
cells. Its layout is that of commit ``b1e0c86``; the lane's and the
merge's layouts are byte for byte those of ``b8f3fb9``, and so is the
top's. The testbench and the model are release 1.0's.

What changed
------------

* The lanes clock 2,150 more registers through 55 new gates (queue
  entries, configuration rules, staging words, widths, commit words, the
  byte mask and the read metadata), by the plan in the specification
  (section Clock gating), reviewed as GC-1 to GC-4 before the RTL changed.
  The merge's and the top's gates of that plan, and the lanes' vector
  registers, were dropped after their first layouts missed timing at the
  ports.
* The stage that inserts cells without the dont-use list, the placement
  repair, now takes it (run record "Dont-use cells in the final
  netlists"), and CI checks the final netlists.
* Scan chains are stitched clock group by clock group, the hold repair
  keeps 5 ps beyond sign-off's margins, the lanes keep their vector words
  8 ps after their clock and the merge credits that, and the lane's
  placement keeps no trial buffers (run record "Hold and repair cells").
* The ECO gives the slack beyond its setup margin to power in the lane and
  the merge, and moves cells on a path to a slower threshold voltage where
  the hold repair left an end under its margin.

Runs
----

Whole sign-off runs with ``--record``, one at a time, in a clean clone of
the repository with an empty ``build`` folder:

* lane, at commit ``2da032e`` (13:33 to 13:50 UTC), and merge, at
  ``b8f3fb9`` (13:53 to 14:07); the partitions' DEFs of the later commits
  were checked equal to those by their SHA-256;
* top, at ``b1e0c86`` (from 15:11), after two trials on the top that are
  described under Open items.

Logs are in runs/signoff/ and the record in runs/signoff.csv. The release
run (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout) was not
made: it takes 50 minutes, and it would fail on the top's open DRC item
below in any case.

Verdicts
--------

::

  SIGNOFF PASS parser_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS parser_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL parser (not signed off): 27 passed; failed: levels; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  OPEN  drc          3 of 4 items passed, 1270 s
          fail rule/M6.AUX.3: 128 of 'M6 may not bend' at (307.51, 299.53) in parser, (307.61, 299.53) in parser, ...
  FAIL  levels       0 of 2 items passed, 0 s
          fail parser_lane: no run of its own has judged this GDS; see 'signoff help levels'
          fail parser_merge: no run of its own has judged this GDS; see 'signoff help levels'

The lane and the merge were rebuilt twice after their runs, for the top's
trials, with DEFs equal to the judged ones but GDS files written anew, so
the top's run found GDS files that no partition run had judged. Their
whole runs would have to be made again on the final build before the
top's; there was no time for that before this release landed.

Power and cells
---------------

The tables come from ``flow/checks/power_classes.py`` on release 1.0's
whole runs (runs/power-baseline.rst) and on these, at TT on the activity of
``test=workload``. Each entry gives the release 1.0 and the release 1.1
figure; the parser counts four lanes, the merge and the top's own cells.

Power in mW:

.. list-table::
   :header-rows: 1

   * - class
     - lane, 1.0
     - lane, 1.1
     - merge, 1.0
     - merge, 1.1
     - top, own, 1.0
     - top, own, 1.1
     - parser, 1.0
     - parser, 1.1
   * - macros
     - 92.51
     - 92.52
     - 71.33
     - 71.33
     - 7.93
     - 7.93
     - 449.30
     - 449.35
   * - registers
     - 19.59
     - 16.30
     - 5.38
     - 5.48
     - 3.05
     - 2.98
     - 86.80
     - 73.64
   * - clock tree
     - 6.87
     - 5.70
     - 2.37
     - 2.35
     - 1.89
     - 1.94
     - 31.73
     - 27.07
   * - clock gates
     - 0.01
     - 0.04
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.06
     - 0.18
   * - synthesized logic
     - 6.32
     - 7.67
     - 1.19
     - 1.28
     - 0.11
     - 0.11
     - 26.57
     - 32.06
   * - repair
     - 4.30
     - 2.82
     - 0.87
     - 0.96
     - 0.50
     - 0.37
     - 18.58
     - 12.60
   * - hold
     - 0.61
     - 0.54
     - 0.50
     - 0.34
     - 0.02
     - 0.04
     - 2.94
     - 2.54
   * - port buffers
     - 0.20
     - 0.21
     - 0.61
     - 0.55
     - 1.06
     - 1.13
     - 2.48
     - 2.50
   * - scan buffers
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.02
   * - outside the macros
     - 37.90
     - 33.27
     - 10.94
     - 10.96
     - 6.63
     - 6.57
     - 169.16
     - 150.61
   * - repair and hold
     - 4.91
     - 3.36
     - 1.37
     - 1.30
     - 0.52
     - 0.40
     - 21.52
     - 15.14
   * - all cells
     - 130.41
     - 125.79
     - 82.27
     - 82.29
     - 14.56
     - 14.49
     - 618.46
     - 599.96

Cells:

.. list-table::
   :header-rows: 1

   * - class
     - lane, 1.0
     - lane, 1.1
     - merge, 1.0
     - merge, 1.1
     - top, own, 1.0
     - top, own, 1.1
     - parser, 1.0
     - parser, 1.1
   * - macros
     - 15
     - 15
     - 9
     - 9
     - 1
     - 1
     - 70
     - 70
   * - registers
     - 17,083
     - 17,084
     - 7,525
     - 7,525
     - 1,716
     - 1,716
     - 77,573
     - 77,577
   * - clock tree
     - 789
     - 873
     - 376
     - 368
     - 99
     - 111
     - 3,631
     - 3,971
   * - clock gates
     - 18
     - 73
     - 11
     - 11
     - 1
     - 1
     - 84
     - 304
   * - synthesized logic
     - 30,181
     - 31,802
     - 9,808
     - 9,810
     - 3,701
     - 3,846
     - 134,233
     - 140,864
   * - repair
     - 9,670
     - 3,340
     - 1,098
     - 1,228
     - 5,301
     - 5,028
     - 45,079
     - 19,616
   * - hold
     - 11,231
     - 3,992
     - 8,208
     - 5,803
     - 888
     - 786
     - 54,020
     - 22,557
   * - port buffers
     - 1,244
     - 1,252
     - 2,934
     - 2,938
     - 2,943
     - 2,953
     - 10,853
     - 10,899
   * - scan buffers
     - 397
     - 1,187
     - 223
     - 192
     - 94
     - 95
     - 1,905
     - 5,035
   * - outside the macros
     - 70,613
     - 59,603
     - 30,183
     - 27,875
     - 14,743
     - 14,536
     - 327,378
     - 280,823
   * - repair and hold
     - 20,901
     - 7,332
     - 9,306
     - 7,031
     - 6,189
     - 5,814
     - 99,099
     - 42,173
   * - all cells
     - 70,628
     - 59,618
     - 30,192
     - 27,884
     - 14,744
     - 14,537
     - 327,448
     - 280,893

Power outside the macros fell from 169.16 to 150.61 mW for the whole
parser (-11.0%, against the target of at most 152.24 mW). In a lane, the registers went from 19.59 to 16.30 mW
and the clock tree from 6.87 to 5.71 mW with the new gates, and repair from
4.30 to 2.82 mW with fewer repair cells, while the synthesized logic rose
from 6.32 to 7.67 mW: the dont-use list took the placement repair's small
cells away (5,431 of them in release 1.0's lane). The ECO's power recovery
took a further 0.39 mW off each lane. The sign-off command's own power
figure counts the standard cells twice (run record "Power and cells by
class, release 1.0") and is not used here.

Timing
------

Worst slack in ps, SS / TT / FF:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - lane, func and mbist
     - +17.3 / +71.0 / +88.7
     - +4.9 / +68.9 / +89.8
     - +20.6 / +12.5 / +7.1
     - +13.1 / +8.6 / +4.9
   * - merge, func and mbist
     - +5.3 / +40.1 / +56.5
     - +9.2 / +41.3 / +58.4
     - +14.2 / +10.8 / +5.7
     - +6.0 / +7.3 / +5.4
   * - top, func and mbist
     - +26.5 / +72.3 / +98.5
     - +12.1 / +67.8 / +98.9
     - +0.5 / +0.8 / +1.2
     - +13.3 / +5.8 / +0.1

The lane's setup at SS fell from +17.3 to +4.9 ps: the ECO gives all slack
beyond its 10 ps margin in the flow's own timing to power.

IR drop and utilization
-----------------------

IR drop: lane 0.65% VDD and 0.71% VSS (0.83% and 0.79% in 1.0), merge 0.58%
and 0.79% (0.61% and 0.74%), top 0.99% and 0.91% (1.36% and 1.50%); top and partition together at most 1.70% (2.29%). Routed utilization: lane 66.5%
(68.0%), merge 73.0% (74.8%). Die area: lane 30,921 um² (31,379), merge
10,304 um² (10,304), top 182,239 um² (184,266).

Open items
----------

* The top's DRC check fails on rule M6.AUX.3 (128 markers of "M6 may not
  bend" along the core's north edge). The smaller lane moved the core's
  north edge into the top's last pair of M6 straps, which are clipped at
  the edge while their via arrays are not. Two fixes were tried on the top
  and both were taken back: a die three rows taller, which cleared the
  pair but moved the top's hold at ``vec_credit`` and at an AXI input to
  -3.6 and -2.2 ps in its own run, and taking the strap and its vias out
  at the final stage, which left the north port rows with 6.5% of VSS drop
  at ``output2720``. The item is listed in signoff/pending.
* The merge's hold and repair cells fell by 24.4%, not 40% (run record
  "Hold and repair cells").
* The top's own hold at ``vec_credit`` is +0.1 ps at FF, below release
  1.0's +0.5 ps.
* Flat timing across the levels (``make flat-timing`` on these runs'
  netlists and extraction) misses setup by 1.5 ps at SS in func and mbist,
  from the die's ``vec_credit`` pin to the merge's ``credit_pin``, where the
  top's own run reads +12.1 ps; hold is +4.9 ps at FF (release 1.0: +2.2 ps)
  and shift meets both. Listed in signoff/pending.
* CI had no trial on a clean clone of this release; the first CI run after
  it gives its time against release 1.0's 77 minutes.
