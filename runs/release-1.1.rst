Release 1.1
===========

Release 1.1 gives the function of release 1.0 for less power and fewer
cells. The lane's and the merge's layouts are those of commit ``b1e0c86``,
byte for byte those of ``b8f3fb9``. The top's is that of commit
``cee5e9a``: against ``b1e0c86`` its final stage moves the M5 to M6 vias of
the last M6 strap, which the core's north edge runs through, up onto that
strap (commit ``494544e``, section "The bends in M6 at the top's north
edge"), and its ECO ends with a step for the ``vec_credit`` window (commit
``2a00c66``, section "The window at vec_credit"). The release run was made
on a clean checkout of commit ``2ed5923``, which the tag ``release-1.1``
names. The testbench and the model are release 1.0's.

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

All runs below were made in one clean clone of the repository with an
empty ``build`` folder. ``make ci-layout`` built every level from scratch at
commit ``3cc4f24`` (5 min 23 s); the lane's and the merge's final DEFs were
checked equal by SHA-256 (``0852eb9a...`` and ``a35ef1e5...``) to those of
the first runs of this release, and the top's equal to that of a second
build of the same commit. Then, one at a time:

* whole sign-off runs with ``--record`` at commit ``3cc4f24``: lane 17:19
  to 17:42 UTC (beside a DRC-only run of the top, hence 23 minutes), merge
  17:42 to 17:54, top 17:54 to 18:11;
* a release run, ``make signoff SIGNOFF_FLAGS=--release``, at commit
  ``449e050``, 18:21 to 19:03 UTC: ``SIGNOFF PASS`` at every level, with
  flat setup (-1.5 ps at SS) and the top's hold at ``vec_credit`` (+0.1 ps)
  still listed. Its excerpt is runs/signoff/release-1.1-first.log;
* the window step at commit ``2a00c66``; ``make ci-layout`` at ``cee5e9a``
  rebuilt the top alone (1 min 51 s; the partitions' GDS files kept their
  dates and content), and its final DEF equalled that of the trial build
  below by SHA-256 (``97bf7f94...``);
* the top's whole run with ``--record`` at ``cee5e9a``, 19:31 to 19:48;
* the release run at commit ``2ed5923`` (no file changed against the
  commit): 19:50 to 20:33 UTC, with the target checks, the collar rule and
  flat timing after the three runs. An excerpt is in
  runs/signoff/release-1.1.log.

Logs are in runs/signoff/ and the record in runs/signoff.csv.

After the release run, ``make ci-handoff`` wrote the hand-off of every
level from the release build. Its check failed first on the top
("parser.equiv.v is not parser.v less scan_out and physical cells ...
hold_window10603 among them"), since the equivalence proof of the top's final netlist had been run
before the window step; after ``make equiv-final-parser`` (PASS) it passed
at every level, with the scan chain lists.

The sign-off command refuses ``--release`` and ``--record`` in one run
("CI and releases compare figures with the record; write it in a run of
your own"), so they are two runs.

The first whole runs of this release, at commits ``2da032e``, ``b8f3fb9``
and ``b1e0c86`` on the day before, gave ``SIGNOFF PASS`` for the lane and
the merge and ``SIGNOFF FAIL`` for the top, on its DRC (128 markers of rule
M6.AUX.3) and on its check that each partition's GDS was judged by a run of
its own (the partitions' GDS files had been written again after their
runs). The partitions' figures equal those below. The top's differ in
its DRC, in its timing, which the window step moved (below), and in its
``power_mw`` and IR drop, which take in the partitions' runs only when that
check passes (16.49 mW then, 771.96 mW now; IR drop below).

Verdicts
--------

Runs with ``--record`` (lane and merge at ``3cc4f24``, top at
``cee5e9a``)::

  SIGNOFF PASS parser_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS parser_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS parser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  drc          3 of 3 items passed, 987 s
  PASS  levels       2 of 2 items passed, 0 s

The top's run with ``--record`` at ``3cc4f24``, before the window step,
read the same verdict (drc in 1,042 s); its log is runs/signoff/parser.log
as of commit ``449e050``.

Release run at ``2ed5923``::

  SIGNOFF PASS parser_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS parser_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS parser: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       23 of 23 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  targets-check: PASS
  COLLAR PASS parser_lane: at most 1 collar level on 2050 macro inputs, none on 1388 read-data pins
  COLLAR PASS parser_merge: at most 1 collar level on 720 macro inputs, none on 576 read-data pins
  COLLAR PASS parser: at most 1 collar level on 78 macro inputs, none on 64 read-data pins
  flat-timing: PASS

The make ended with exit status 0.

First release run, at ``449e050``, before the window step::

  SIGNOFF PASS parser_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS parser_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS parser: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       23 of 23 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  targets-check: PASS
  COLLAR PASS parser_lane: at most 1 collar level on 2050 macro inputs, none on 1388 read-data pins
  COLLAR PASS parser_merge: at most 1 collar level on 720 macro inputs, none on 576 read-data pins
  COLLAR PASS parser: at most 1 collar level on 78 macro inputs, none on 64 read-data pins
  pending: func/slow: setup WNS -0.0015 ns, TNS -0.0015 ns (pending as flat-timing/setup/*/slow)
  pending: mbist/slow: setup WNS -0.0015 ns, TNS -0.0015 ns (pending as flat-timing/setup/*/slow)
  flat-timing: PASS with 2 pending

The make ended with exit status 0.

The bends in M6 at the top's north edge
---------------------------------------

The smaller lane of this release made the die 301.86 um high, and the
core's north edge (y = 299.70) now runs through the top's last M6 strap of
the core grid, a VSS strap from y = 299.529 to 299.817, while the M5 straps
end at y = 299.723. The grid generator centred each M5 to M6 via on what M5
and the strap share (y = 299.626). In the GDS a via's M6 enclosure reaches
0.103 um either side of its centre (the DEF's via gives 0.097), so it jutted
6 nm below the strap, and the deck read each of its two lower corners as a
bend (rule M6.AUX.3, 128 markers in the 379 windows that it ran). The final
stage now moves each M5 to M6 via on an M6 strap that crosses the core's
edge up to 10 nm clear of the strap's edges (y = 299.636 here): 218 vias
at the top, none in the partitions. The strap stays, since it is the only
VSS feed of the port rows north of the merge, and nothing before the final
stage changes, so routing, extraction and timing stayed those of
``b1e0c86`` (until the window step below). The via's M5 enclosure now runs 6 nm past the end of its M5
strap, at the strap's own width. Read from the GDS with the layout
viewer's Python module, the M6 around the vias is one rectangle again. A
DRC-only run of the top on that build, with the pending row still in, found
nothing under it ("nothing fails under the pending row
parser:drc:rule/M6.AUX.3: remove the row"), and the row went.

The two fixes tried before, and taken back, were a die three rows taller
(the top's hold at ``vec_credit`` and at an AXI input then read -3.6 and
-2.2 ps) and taking the strap out with its vias (6.5% of VSS drop at the
north port rows, against 2% allowed).

Power and cells
---------------

The tables come from ``flow/checks/power_classes.py`` on release 1.0's
whole runs (runs/power-baseline.rst) and on the runs of the release run at
``2ed5923``, at TT on the activity of ``test=workload``. Against the first
runs of this release, the window step added one hold buffer at the top and
moved no power figure by 0.01 mW. Each entry gives the release 1.0 and the release 1.1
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
     - 787
     - 54,020
     - 22,558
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
     - 14,537
     - 327,378
     - 280,824
   * - repair and hold
     - 20,901
     - 7,332
     - 9,306
     - 7,031
     - 6,189
     - 5,815
     - 99,099
     - 42,174
   * - all cells
     - 70,628
     - 59,618
     - 30,192
     - 27,884
     - 14,744
     - 14,538
     - 327,448
     - 280,894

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
     - +19.0 / +68.6 / +96.6
     - +0.5 / +0.8 / +1.2
     - +7.5 / +5.3 / +2.3

The lane's setup at SS fell from +17.3 to +4.9 ps: the ECO gives all slack
beyond its 10 ps margin in the flow's own timing to power. The top's worst
setup and hold are both at ``vec_credit`` in every corner; the window step
raised its hold at FF from +0.1 to +2.3 ps and its setup at SS from +12.1
to +19.0 ps, and lowered its hold at SS from +13.3 to +7.5 ps, since the
SLVT cells are faster there. Flat timing on the release run's netlists and extraction: setup +5.4 ps at SS in func and mbist, still at ``vec_credit`` into the merge's credit register (release 1.0: +11.3 ps), and hold +4.9 ps at FF (release 1.0: +2.2 ps); shift +605.0 and +4.9 ps.

IR drop and utilization
-----------------------

IR drop: lane 0.65% VDD and 0.71% VSS (0.83% and 0.79% in 1.0), merge 0.58%
and 0.79% (0.61% and 0.74%), top 1.11% and 1.90%, both over the merge (1.36% and 1.50%); top and partition together at most 2.69% (2.29%). The first runs of this release read 0.99% and 0.91% at the top, because a top run whose check of the partitions' GDS fails feeds the top's own cells alone; the top's VSS now keeps 0.10 points of its 2%. Routed utilization: lane 66.5%
(68.0%), merge 73.0% (74.8%). Die area: lane 30,921 um² (31,379), merge
10,304 um² (10,304), top 182,239 um² (184,266).

The window at ``vec_credit``
----------------------------

The die's ``vec_credit`` input reaches the merge's credit register through
two buffers of the top in the port row at the pin. After the first runs of
this release the top's own hold there was +0.1 ps at FF, below release
1.0's +0.5 ps, and flat timing missed setup there by 1.5 ps at SS. The
ECO's hold repair had stopped at the end because a hold buffer would have
taken setup under its margin, and its threshold-voltage step had then made
both buffers RVT ``BUFx2`` (24.9 ps at FF, 62.0 ps at SS in the flow's
timing). Against release 1.0, whose input buffer was an SLVT ``BUFx3``, the
two cells cost 6.4 ps more at SS, and the skew between the die input's
reference register and the credit register grew from 71.4 to 78.3 ps at
SS (``make flat-timing`` on the whole runs of release 1.0 and of this
release).

An RVT buffer's delay at SS is about 2.5 times its delay at FF there, an
SLVT one's about 2.3 times, so lower-threshold cells give more hold at FF
for the same setup at SS. A probe on the top's ECO database tried the
masters of the two buffers and a third buffer between them (flow timing,
hold at FF and setup at SS at ``u_merge/vec_credit``, base +3.49 and
+18.95 ps): both buffers SLVT with no third gave -5.02 and +43.29 ps; both
SLVT with an SLVT ``BUFx2`` between them +5.46 and +26.26 ps; with an LVT
``BUFx2`` +6.45 and +22.47 ps. A new step at the end of the top's ECO
(flow/scripts/eco_window.tcl) does this for every end whose hold is under
the ECO's margin (10 ps) and whose setup is under the window's margin of
25 ps: the path's buffers take SLVT, and of an SLVT ``BUFx2``, an SLVT
``BUFx3`` and an LVT ``BUFx2`` ahead of the last buffer it keeps the one
with the most hold whose setup stays at or above 25 ps and at or above its
figure before; with none such, the end stays as it was. The margin of 25 ps
follows from flat timing, which read ``vec_credit``'s setup 20.4 ps below
the flow's own figure. In this layout one end qualified, ``vec_credit``,
which took an SLVT ``BUFx2`` (``hold_window10603``): flow timing +5.66 and
+25.85 ps after routing. The partitions did not change.

Trial on a copy of the release clone's build (sign-off's own timing of the
top with ``--only slack,parasitics``, and ``make flat-timing`` on those
parasitics with the partitions' from the release run): the top's own hold
+2.28 ps at FF and setup +18.97 ps at SS; flat timing setup +5.4 ps at SS
and hold +4.9 ps at FF. The top's whole run with ``--record`` and the
release run gave the same: hold +2.3 ps at FF and setup +19.0 ps at SS at
``vec_credit``, flat setup +5.4 ps and hold +4.9 ps.

Notes of the sign-off command checked
-------------------------------------

The sign-off command's notes on closing were read again at version 1.6d.
Three of their ASAP7 items bear on this flow:

* A block's timing views are written in one session a corner: so they are
  since release 1.0 (``do-views`` in flow/common.mk, and
  flow/scripts/timing_view.tcl).
* The views are written from an SDC without ``set_driving_cell``: the
  views' SDCs (``flow/sdc/*_views.sdc``) set none.
* With several corners, one ``read_spef`` was seen to annotate one corner
  alone. The ECO stage reads its extraction once for the slow and fast
  corners. runs/probes/spef_corners.tcl, run on the top's ECO database of
  this release, read the same worst ends at both corners after one read
  and after one read a corner (FF hold +3.49 ps at ``u_merge/vec_credit``,
  SS setup +14.40 ps at ``vec_data[308]``), so here one read serves both.
  With the first read made for the slow corner alone (``PROBE_FIRST=slow``),
  the fast corner's hold at ``vec_credit`` read -48.6 ps, so the probe tells
  the two cases apart.

Open items
----------

* The merge's hold and repair cells fell by 24.4%, not 40% (run record
  "Hold and repair cells"), listed in signoff/pending.
* The top's ``VSS`` drop, 1.90% over the merge, keeps only 0.10 points of
  its 2%. It is met, and was not worked on.

Closed in this release after its first runs: the top's M6 bends (section
"The bends in M6 at the top's north edge"), its levels check, its hold at
``vec_credit`` (+0.1 to +2.3 ps at FF, above release 1.0's +0.5 ps) and flat
setup (-1.5 to +5.4 ps at SS), the last two by the window step.
