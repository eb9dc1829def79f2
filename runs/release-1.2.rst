Release 1.2
===========

Release 1.2 adds spare cells to every level of release 1.1 and signs that
base off, then changes rule 1 of the parse step in the lane alone, in
metal, on those spares (Specification, sections Spare cells and
Engineering change of release 1.2; doc/eco.rst). The RTL and the testbench
are release 1.1's. The change lives in eco/ as patches that make applies to
a copy in the build folder.

Runs
----

All layouts and whole runs below were made in one clean clone of the
repository with an empty ``build`` folder, one run at a time but where
noted. ``make ci-layout`` built every level at commit ``968dce8`` (4 min 55
s), the lane's ECO and the top's GDS with it at ``41b31b9`` (55 s), the
merge and the top again at ``b7f5200`` after the merge's clock step below
(3 min 46 s), and the top again at ``979ff2a`` after the change of its
window step (1 min 41 s, from its route stage). The guard held each level's rebuilt final DEF to the SHA-256
in eco/base.sha256. Whole sign-off runs with ``--record``:

* lane at ``968dce8``, 00:12 to 00:32 UTC: ``SIGNOFF PASS``, 28 checks;
* merge at ``968dce8``, 00:32 to 00:45: ``SIGNOFF FAIL`` on hold at
  ``vec_credit`` (section "The merge's hold at vec_credit");
* top at ``968dce8``: killed for lack of memory beside the lane ECO's run and
  scratch layout runs, then stopped once the merge changed;
* lane ECO at ``41b31b9``, 00:45 to 01:10: ``SIGNOFF PASS``, 29 checks;
* merge at ``b7f5200``, 01:26 to 01:39: ``SIGNOFF PASS``, 28 checks;
* top and top with the patched lane at ``b7f5200``: both failed hold at
  the die's ``vec_credit`` by 2.1 ps at FF (section "The top's window at
  vec_credit") and were stopped during their DRC;
* top and top with the patched lane at ``7b8981f``, side by side, 02:08 to
  02:41: ``SIGNOFF PASS``, 29 checks each.
* the release run at ``a0590eb``, 05:10 to 06:18: ``SIGNOFF PASS`` in all
  five configurations with the release bars (section "The release run").

The lane's layout did not change after ``968dce8``, nor the lane ECO's
after ``41b31b9`` (SHA-256 ``3754922b...``, the same in the CI trial), so
their runs stand for the final commit.

Logs are in runs/signoff/ and the record in runs/signoff.csv.

Base
----

Final DEFs of the base (SHA-256, from eco/base.sha256):

.. list-table::
   :header-rows: 1

   * - level
     - final DEF SHA-256
     - commit
   * - lane
     - ``b2e1a6b4571a96c8ad6c4b27bbc4ff47cf667f7ae71e1ea5d0363ee172f2ce21``
     - ``968dce8``
   * - merge
     - ``ec789c1d21454a64ca25745bbeec074df4ed733af4eb84f8e9fe08e64ad9bf42``
     - ``b7f5200``
   * - top
     - ``8497f323f27ebfdeea5fc1b17323ae7ebc94e7b54d1d98bc4f0cc099f6811c51``
     - ``979ff2a``

A second build of the lane and the merge (the first at ``f84cd37`` and
``968dce8``, the CI trial at ``193a68b``) gave the same DEFs, and a lane
whose ECO kept 2 ps more hold margin gave another, so the guard stopped
(section "Guard").

Spares, from ``make spare-report`` on the final DEFs, and utilization at
the floorplan, from the outline:

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - spare area
     - share of the routed cells
     - farthest cell
     - utilization with spares
     - without
     - die
   * - lane
     - 87
     - 1,566
     - 147.1 um²
     - 1.37% of 10,714.8 um²
     - 19.1 um
     - 63.0%
     - 62.5%
     - 142.344 x 218.43 um, 31,092 um²
   * - merge
     - 32
     - 576
     - 54.1 um²
     - 1.20% of 4,496.6 um²
     - 23.4 um
     - 63.0%
     - 62.4%
     - 178.254 x 58.32 um, 10,396 um²
   * - top
     - 2 whole, 48 smaller
     - 420
     - 30.0 um²
     - 1.78% of 1,683.2 um²
     - 26.4 um
     - (the top's core holds the partitions)
     -
     - 605.448 x 302.67 um, 183,251 um²

``make spare-report SPARE_SINCE=3_3_place_gp`` found every spare's master,
place and connections at the final DEF as at global placement. On release
1.1's layouts the report fails at every level ("no spare groups").

Verdicts of the base's whole runs with ``--record``::

  SIGNOFF PASS parser_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS parser_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS parser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  drc          3 of 3 items passed, 1927 s
  PASS  levels       2 of 2 items passed, 0 s

Worst slack in ps, func and mbist alike (release 1.1 in brackets):

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - lane
     - +11.4 (+4.9)
     - +73.4 (+68.9)
     - +91.6 (+89.8)
     - +18.1 (+13.1)
     - +10.0 (+8.6)
     - +5.0 (+4.9)
   * - merge
     - +9.3 (+9.2)
     - +44.6 (+41.3)
     - +65.2 (+58.4)
     - +5.8 (+6.0)
     - +6.5 (+7.3)
     - +1.7 (+5.4)
   * - top
     - +16.0 (+19.0)
     - +68.8 (+68.6)
     - +100.7 (+96.6)
     - +12.5 (+7.5)
     - +8.0 (+5.3)
     - +1.7 (+2.3)

The merge's and the top's hold at FF are both at ``vec_credit``, the
merge's at its ``credit_pin`` register, the top's at the merge's pin. IR
drop: lane 0.74%, merge 0.59%, top 1.96% on ``VDD`` and 0.83% on ``VSS``,
both over the merge (release 1.1: 1.11% and 1.90%). The top's ``VDD`` keeps
0.04 points of its 2%.

The top's window at ``vec_credit``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the merge's new clock step the top's own timing at the merge's
``vec_credit`` pin read hold 4.5 ps and setup 19.3 ps in the flow, and
sign-off read hold -2.1 ps at FF::

  FAIL  slack        52 of 54 items passed, 51 s
        fail hold/func/FF: -0.002094 ns (at least 0), vec_credit to u_merge/vec_credit; 1 of 8522 endpoints miss

The window step of the top's ECO tried its three buffers (an SLVT BUFx2
gave hold 8.3 ps and setup 19.6 ps) and left the end as it was, since it
kept only a candidate whose setup reached its 25 ps margin. An end whose
setup is already under that margin now takes a candidate that gains hold
and loses no setup (commit ``979ff2a``). The rebuilt top read hold 8.3 ps
and setup 19.6 ps in the flow, and +1.7 ps of hold at FF in sign-off.

The lane's north edge
~~~~~~~~~~~~~~~~~~~~~

With the spares' area the lane's core first came to 216.54 um, whose north
edge at y = 217.62 cut the last pair of M6 straps (from 217.593). The final
stage moved 16 of that strap's M5 to M6 vias up onto it, as it does at the
top, and their M5 enclosures ran past the M5 straps into a vector wire: an
M5 spacing fault at ``vec_data[25]`` in the routed lane, which the ECO's
trial on that base read as a violation of the base. The outline now steps
the north edge down a row while the cells still fit at 63% (216.27 um), and
up otherwise, until it clears the strap pairs by 0.1 um. The top's channel
north of the lanes grew from 10.53 to 10.80 um. No via moves at any level.

The top's spares
~~~~~~~~~~~~~~~~

The first build placed whole groups at the top by reach: 68 groups within
25 um of every free row took 115.0 um², 6.85% of the top's 1,679.9 um² of
cells (review finding SP-1). The top now takes two whole groups at its
widest free rows and 48 smaller groups of eight cells (2.052 um) by reach
within 28 um: 30.0 um², 1.78%, the farthest cell 26.4 um from a group.

The merge's hold at ``vec_credit``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge's first whole run of this release failed hold at FF at one end,
by 1.5 ps in every mode::

  FAIL  slack        51 of 54 items passed, 116 s
        fail hold/func/FF: -0.001519 ns (at least 0), vec_credit to credit_pin$_DFF_P_/D; 1 of 15774 endpoints miss

Setup at that end was +2.6 ps at SS. The input delay counts from the mean
clock arrival, 242 ps at SS and 120 ps at FF, which the gated branches
behind RVT clock gates set. ``credit_pin`` sat on an ungated branch of six
LVT buffers, 207 ps at SS and 142 ps at FF: 35 ps early at SS and 22 ps
late at FF, which left a window of about 1 ps, into which the flow had put
an RVT hold buffer. Release 1.1's ``credit_pin`` was on a five-level leaf
with no hold buffer.

A merge-only step after the tree (flow/scripts/cts_window.tcl) takes the
registers whose data come from an input port and whose hold at FF is under
the repair's margin while setup at SS is short of a hold buffer
(``credit_pin`` alone), and tries each register on a buffer of its own
(BUFx2 or BUFx4, RVT, LVT or SLVT) on each of the three nets above its
leaf, keeping the choice with the best of setup at SS and hold at FF.
Sign-off ``--only slack`` on the merge at each attempt:

.. list-table::
   :header-rows: 1

   * - attempt
     - setup at SS, ``credit_pin``
     - hold at FF, ``credit_pin``
     - merge setup
     - merge hold
     - hold and repair cells
   * - base at ``968dce8``
     - +2.6 ps
     - -1.5 ps
     - +2.6 ps
     - -1.5 ps
     - 7,015
   * - moved to the nearest other leaf
     - -4.4 ps
     - -2.6 ps
     - -4.4 ps
     - -2.6 ps
     - not counted
   * - own BUFx2 LVT, kept (``b7f5200``)
     - +9.9 ps
     - +1.7 ps
     - +9.3 ps
     - +1.7 ps
     - 6,988
   * - own BUFx2 RVT, widest window
     - +14.1 ps
     - +0.8 ps
     - +10.7 ps
     - +0.8 ps
     - 6,662

The leaves within 40 um of ``credit_pin`` lie within 3 ps of each other,
which the tree builder keeps balanced, so a move alone cannot help. With a
buffer of its own the register needs no hold buffer, and the flow then
made the data path faster with SLVT cells, which is what holds the margin
at 1.7 ps. The third attempt left more window after the tree, but global
routing read setup lower again and the repair used it up. The second is
kept. Its hold margin at ``vec_credit`` is below release 1.1's +5.4 ps for
the merge and is listed as a weakness.

Guard
~~~~~

The ECO's build checks each level's rebuilt final DEF against
eco/base.sha256 before it reads the base. In a scratch clone with the
lane's ECO keeping 2 ps more hold margin (one line of
flow/scripts/eco.tcl), ``make build/eco/base-parser_lane.checked`` rebuilt
the lane from its route stage and stopped::

  eco guard: parser_lane differs from its base (build/parser_lane/results/6_final.def e0613c8c..., recorded b2e1a6b4...)

A first try, with the ECO's slew margin at 12 ps in place of 10, changed
no cell and left the DEF as recorded, so the guard passed it. The CI trial
on a clean clone (below) rebuilt all three levels and passed the guard.

ECO of the lane
---------------

The patch (eco/rtl.patch, eco/model.patch, eco/bench.patch) and the tests
that it changes are described in the specification, section Engineering
change of release 1.2. On the base's RTL and model, with the bench's patch
alone, ``test=depth0`` failed (``BENCH FAIL packet 33 ends with status 2 in
the model, the case needs 0``, stopped after 60 errors) and so did
``test=errors`` (40 errors), with no difference between RTL and model. On
the patched copy all twelve bench runs passed, ``test=depth0`` with 384
vectors and ``test=errors`` with 2,902, and the ten other runs with the
vector and cycle counts of the base. The patched lane synthesizes to
49,319 cells against the base's 50,181, and only 21,045 of them keep both
their name and their master (review finding EC-3).

The stage flow/scripts/eco_spares.tcl on the base lane's final database
(``make eco-parser_lane``, 55 s in all) took eleven spares in groups 70,
71 and 78 (doc/eco.rst) and routed 27 nets again. Its own timing of the
changed paths, on extracted wires: setup +181.4 ps at SS and hold +56.6 ps
at FF into ``u_loop.depth_error1``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (sign-off ``frozen`` and goals)
   * - nets rerouted
     - 27
   * - spares used
     - 11: 5 NAND2, 5 NOR2, 1 INV
   * - spares left in the lane
     - 1,381 free gates (347 INV, 343 NAND2, 343 NOR2, 87 AOI21, 87 XOR2, 87 BUFx2, 87 SDFHx1)
   * - masks changed
     - M1, V1, M2, V2, M3, V3 and M4 (26, 26, 27, 21, 21, 17 and 17 nets)
   * - masks unchanged
     - V4, M5, V5, M6 and every base layer

The mask figures come from the sign-off command's frozen check with every
layer from M1 to M6 listed, in a scratch configuration. Three ways of
routing were tried on trial bases before the one kept: destroying the
touched nets' wires and routing on M2 to M6 changed 16 nets on M5, M6, V4
and V5; limiting the changed nets' global routes to M2 to M4, with nets
that only gain a load keeping their wires, still let the router move a
neighbour and drop an M5 jumper of a tie net; holding every other net as a
special wire during the detailed route, and taking spares whose tie net has
wire above M4 last, changed nothing above M4.

The lane's ECO configuration (signoff/parser_lane_eco.toml) gave
``SIGNOFF PASS`` with ``--record``, 29 checks, the frozen check and its
goals among them::

  PASS  frozen       10 of 10 items passed, 352 s
  PASS  equiv        6 of 6 items passed, 423 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS parser_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its slack is within 0.4 ps of the base lane's in every mode and corner
(setup +11.3 ps at SS against +11.4), as the changed paths are far from
critical. ``make
equiv-final-parser_lane_eco`` proved the final netlist, with its eleven
used spares, equal to the patched RTL (40 s), and a copy in which the
first NAND2 of the patch reads step bit 0 in place of depth bit 0 failed
(``NOT-EQUIVALENT``). ``make depth0-netlist-eco`` ran ``test=depth0`` on
the ECO lane's final netlist beside the merge's and the top's: ``BENCH
PASS``, 384 vectors (9.8 s).

The top with the patched lane (signoff/parser_eco.toml: the base top's
DEF and netlist, the ECO lane's views, and the top's GDS with the ECO
lane's cell, written by ``make eco-parser``) gave ``SIGNOFF PASS`` with
``--record``, 29 checks, with the same slack and IR drop as the base top,
since the ECO changes nothing at the lane's pins::

  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS parser_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

CI
--

CI's own run of commit ``a0590eb``, the commit of the release run, passed
in 3,075 s (51 min), against release 1.1's 58 minutes (3,497 s) and 2,947 s
for its last commit ``c5eb47d``. A trial of ``.ci/run`` on a clean clone of
``a0590eb``, with an empty ``HOME``, on this machine while it ran nothing
else but document edits, passed all 22 steps in 48 min 33 s (8.7 GB of
memory at most). Its steps, in seconds (``build/ci/times.tsv``, 2,913 s in
all):

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - ci-function (four configurations at once)
     - 357
   * - ci-layout (every level, the lane's ECO beside the top)
     - 416
   * - check-floorplan
     - 11
   * - check-routed (with the ECO lane)
     - 34
   * - dont-use-check
     - 1
   * - spare-report
     - 4
   * - ci-early-parser_lane
     - 139
   * - ci-early-parser_merge
     - 46
   * - ci-early-parser
     - 39
   * - ci-signoff (four configurations two at a time, the ECO lane with its frozen table)
     - 1,660
   * - xcheck
     - 3
   * - equiv-parser_lane
     - 9
   * - equiv-parser_merge
     - 4
   * - equiv-parser
     - 2
   * - ci-equiv-final
     - 18
   * - ci-handoff
     - 28
   * - collar-check
     - 16
   * - scan-shift
     - 5
   * - mbist-netlist-final
     - 7
   * - depth0-netlist-eco
     - 2
   * - ci-flat-timing
     - 56
   * - ci-flat-timing-eco
     - 56

The sign-off checks of the four routed configurations are most of it. The
clean clone's layouts gave the base DEFs of eco/base.sha256 (the guard
passed every level) and the release clone's ECO lane (``3754922b...``). An
earlier trial of commit ``193a68b``, beside the record runs, had passed the
13 steps that it reached in 1.4 to 8 times these times.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on the release clone at commit
``a0590eb`` (tag ``release-1.2``), whose files differ from ``98717c5`` in documents and in
``make signoff``'s rounds alone, from 05:10:08 to 06:18:40 UTC (68 min).
``make ci-layout`` redid no stage first, and the guard passed every level.
Two earlier attempts at ``98717c5`` did not complete: the first stopped
when the shell that had started it was restarted, and the second ran the
three partition runs at once and ran the machine out of memory. The five
whole runs went two at a time in three rounds (lane and merge,
then the top and the lane's ECO, then the top with the patched lane). A
sample in the first round read 24 GB in use of the machine's 47. Every configuration gave ``SIGNOFF
PASS`` with the release bars, and each run's ``record`` check found its
figures as recorded::

  SIGNOFF PASS parser_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS parser_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS parser: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS parser_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS parser_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  frozen       10 of 10 items passed, 273 s
  PASS  record       24 of 24 items passed, 0 s

The excerpt is runs/signoff/release-1.2.log. The base's slack is that of
section "Base" in every mode and corner. The ECO's configurations, in ps
(func and mbist alike; shift setup in brackets):

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - lane with the ECO
     - +11.3 (+2,046.8)
     - +73.8 (+2,173.6)
     - +91.6 (+2,236.3)
     - +18.1
     - +10.0
     - +5.0
   * - top with the patched lane
     - +16.0 (+596.2)
     - +68.8 (+628.7)
     - +100.7 (+644.2)
     - +12.5 (+17.2 in shift)
     - +8.0 (+13.5)
     - +1.7 (+6.7)

The lane ECO's frozen figures are those of section "ECO of the lane":
cells added, removed, resized and moved 0, 0, 0 and 0, and 27 nets
rerouted.

Flat timing
~~~~~~~~~~~

The same run timed the parser flat on the sign-off runs' own netlists and
extraction (``make flat-timing`` and ``make flat-timing-eco``). Worst slack
in ps:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - with the patched lane
     - the top's own
     - base, on the flow's extraction
   * - setup, func and mbist, SS
     - +10.2
     - +9.0
     - +16.0
     - +9.4
   * - hold, func and mbist, FF
     - +3.1
     - +4.1
     - +1.7
     - +0.8
   * - setup and hold, shift, SS and FF
     - +596.3, +3.9
     - +596.3, +3.9
     - +596.2, +6.7
     - +593.5, +1.1

Both passed. The flat hold at FF is 1.4 ps above the top's own figure,
which counts each partition's output through its timing view, and 2.3 ps
above the flow's own extraction at commit ``98717c5``. In the flat run the
mean clock arrival at each level's registers lies between 650.4 ps (lane 3)
and 661.3 ps (the merge) at SS, and between 393.2 and 400.3 ps at FF.

Target checks, collar rule and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make targets-check`` passed on the base and with the patched lane, with
the same figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
   * - SLVT share of the standard cells, whole parser
     - 5.63% (lane 5.46%, merge 4.79%, top 10.02%)
     - 6.13%
   * - IR drop, lane ``VDD`` and ``VSS``
     - 0.61%, 0.74%
     - 0.65%, 0.71%
   * - IR drop, merge
     - 0.59%, 0.50%
     - 0.58%, 0.79%
   * - IR drop, top
     - 1.96%, 0.83%
     - 1.11%, 1.90%
   * - IR drop, top and lane together (at most 3%)
     - 2.56%, 1.58%
     - 1.76%, 2.60%
   * - clock arrival spread across the levels at SS (at most 30 ps)
     - 7.3 ps
     - 8.6 ps

The collar rule passed on every final netlist, the ECO lane's included
(at most one collar level on 2,050, 720 and 78 macro inputs, none on the
read data). ``make spare-report`` passed at every level with the figures of
section "Base". ``make depth0-netlist-eco`` gave ``BENCH PASS``, 384
vectors, on the ECO lane's final netlist.

Power and cells
~~~~~~~~~~~~~~~

``flow/checks/power_classes.py --base-mw 150.61`` on the release run's
folders of the lane, the merge and the top, at TT on the activity of
``test=workload``::

  power-classes: PASS, 150.120 mW outside the macros, at most 150.61 mW and the spares' leakage of 0.6395 uW, 150.6106 mW

With the patched lane's and the top ECO's folders it read 150.115 mW and
passed. The 7,260 spare cells of the parser (four lanes of 1,566, the
merge's 576 and the top's 420) leak 0.64 uW and switch nothing. Power in
mW, each level's own cells, the parser with four lanes:

.. list-table::
   :header-rows: 1

   * - class
     - lane, 1.1
     - lane, 1.2
     - merge, 1.1
     - merge, 1.2
     - top, own, 1.1
     - top, own, 1.2
     - parser, 1.1
     - parser, 1.2
   * - macros
     - 92.52
     - 92.50
     - 71.33
     - 71.33
     - 7.93
     - 7.93
     - 449.35
     - 449.24
   * - registers
     - 16.30
     - 16.20
     - 5.48
     - 5.54
     - 2.98
     - 2.99
     - 73.64
     - 73.33
   * - clock tree
     - 5.70
     - 5.68
     - 2.35
     - 2.36
     - 1.94
     - 1.90
     - 27.07
     - 26.97
   * - clock gates
     - 0.04
     - 0.04
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.18
     - 0.18
   * - synthesized logic
     - 7.67
     - 7.76
     - 1.28
     - 1.24
     - 0.11
     - 0.11
     - 32.06
     - 32.37
   * - repair
     - 2.82
     - 2.69
     - 0.96
     - 1.01
     - 0.37
     - 0.37
     - 12.60
     - 12.14
   * - hold
     - 0.54
     - 0.58
     - 0.34
     - 0.32
     - 0.04
     - 0.02
     - 2.54
     - 2.67
   * - port buffers
     - 0.21
     - 0.20
     - 0.55
     - 0.54
     - 1.13
     - 1.08
     - 2.50
     - 2.44
   * - scan buffers
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.02
     - 0.03
   * - spare
     - (none)
     - 0.00
     - (none)
     - 0.00
     - (none)
     - 0.00
     - (none)
     - 0.00
   * - outside the macros
     - 33.27
     - 33.16
     - 10.96
     - 11.02
     - 6.57
     - 6.47
     - 150.61
     - 150.12
   * - repair and hold
     - 3.36
     - 3.28
     - 1.30
     - 1.33
     - 0.40
     - 0.38
     - 15.14
     - 14.81
   * - all cells
     - 125.79
     - 125.65
     - 82.29
     - 82.34
     - 14.49
     - 14.40
     - 599.96
     - 599.36

Cells of release 1.2, by the same classes:

.. list-table::
   :header-rows: 1

   * - class
     - lane
     - merge
     - top, own
     - parser
   * - macros
     - 15
     - 9
     - 1
     - 70
   * - registers
     - 17,084
     - 7,525
     - 1,716
     - 77,577
   * - clock tree
     - 855
     - 310
     - 113
     - 3,843
   * - clock gates
     - 73
     - 11
     - 1
     - 304
   * - synthesized logic
     - 31,768
     - 9,673
     - 3,822
     - 140,567
   * - repair
     - 3,223
     - 1,535
     - 5,044
     - 19,471
   * - hold
     - 4,245
     - 5,453
     - 754
     - 23,187
   * - port buffers
     - 1,252
     - 2,940
     - 2,941
     - 10,889
   * - scan buffers
     - 1,187
     - 177
     - 94
     - 5,019
   * - spare
     - 1,566
     - 576
     - 420
     - 7,260
   * - outside the macros
     - 61,253
     - 28,200
     - 14,905
     - 288,117
   * - repair and hold
     - 7,468
     - 6,988
     - 5,798
     - 42,658
   * - all cells
     - 61,268
     - 28,209
     - 14,906
     - 288,187

The whole parser holds 288,187 cells against release 1.1's 280,894, of
which 7,260 are the spares. Taps, fillers and decaps are not counted
(126,127 in the top's own layout, 69,482 a lane and 17,094 in the merge).

What was not run or not met
---------------------------

* The merge's hold and repair cells are 6,988 against the 5,583 aimed at in
  release 1.1, and that row stays in signoff/pending.
* Thin margins, met: hold +1.7 ps at FF at ``vec_credit`` in the merge
  (release 1.1: +5.4 ps for the merge) and at the top (release 1.1: +2.3
  ps), and the top's ``VDD`` drop of 1.96% against its 2%. Flat timing
  reads +3.1 ps there.
* The top's spares hold two whole groups only; a change there that needs a
  register, an AOI or an XOR has two of each.
* The ECO's spares are chosen greedily, nearest first, and the register
  fields it reads (``context0[57:53]`` and ``[106:102]``) are constants of
  the script, checked against the netlist's cone rather than read from the
  RTL.
* The unused spares' strip for the proofs also takes off a spare whose
  output only other unused spares read.
* The lane ECO's bench check took 41 s in its record run against the design
  file's budget of 40 s; the sign-off command passed it.
* ``make signoff`` printed no line of its own for its overall status in
  the release run, so each step's verdict line is the record of it. It
  prints one from this record's commit on.
* FP-6: the die leaves 1,749 um² under its area goal (accepted).
