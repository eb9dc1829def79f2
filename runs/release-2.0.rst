Release 2.0
===========

Release 2.0 adds a 1.6 GHz speed grade to release 1.2: parts are sorted at
test into the 1.45 GHz grade of the requirements and a 1.6 GHz grade, so one
layout of each level signs off with ``clk`` at 689.6 ps and at 625 ps. It is
a full-layer respin, so release 1.2's change of the depth-limit rule moves
from its patches into the RTL, the reference model and the testbench. The
plan is in the specification, section Speed grade, and the budgets at both
periods are in Partition budgets, section 1.6 GHz speed grade. This record
follows the work from release 1.2 (commit ``a0590eb``) and is not yet the
release's: no release run has been made.

The depth-limit rule in the RTL
-------------------------------

The locked bench and model of release 2.0 are release 1.2's with its bench
and model patches applied, and release 1.2's RTL patch now stands in
rtl/lane/lane_loop.sv. Every level's bench runs take ``test=depth0`` beside
``test=errors``, and ``make depth0-netlist-final`` runs it on the final
netlists. The lane's ECO configuration, the top's configuration with the
patched lane, their patches, the SHA-256 guard and their steps left CI and
``make signoff`` in the same commit (``f9af2eb``), since CI fails on each of
them alone once the RTL carries the change (design review, SG-2). They build
at release 1.2's commit.

The first rebuild at 689.6 ps with the new lane RTL gave these final DEFs.
The merge's equals release 1.2's base, since neither its RTL nor its inputs
changed. The budgets were then written as expressions of the period, and a
rebuild at 689.6 ps gave the same three DEFs, which shows that the budgets
resolve as before at that period.

.. list-table::
   :header-rows: 1

   * - level
     - final DEF (SHA-256)
     - sign-off slack at 689.6 ps, setup at SS and hold at FF (ps)
   * - lane
     - ``607cc494...``
     - +13.8, +4.8
   * - merge
     - ``ec789c1d...`` (release 1.2's)
     - +9.3, +1.7
   * - top
     - ``668b6cab...``
     - setup passed, hold -5.8 at ``vec_credit``

The top's layout changed with the lane's views, and its clock tree put the
reference register where ``vec_credit`` into the merge read -5.8 ps of hold
at FF (-1.8 ps at SS) with +32.8 ps of setup. The ECO's hold buffer would
have taken setup under the top's ECO margin of 15 ps, and the window step
skipped the end because its setup was above the window's 25 ps. The window
step now also takes such ends, down to the ECO's own setup margin, with an
RVT buffer among its candidates (``32dd13a``). It put an RVT ``BUFx2`` ahead
of the port buffer, and sign-off then read +0.9 ps of hold and +21.8 ps of
setup at the top (final DEF ``e6920b9d...``).

The 1.6 GHz configurations on that layout
-----------------------------------------

``signoff run signoff/LEVEL_1g6.toml --only slack,sdc`` judged the layouts
built at 689.6 ps at 625 ps. These figures made the study's point before
the layout moved to 625 ps.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, 625 ps (ps)
     - endpoints under 0
     - worst path
   * - lane
     - -49.8
     - 1,069 of 19,176
     - ``u_loop.length_field2[0]`` to ``u_loop.next_offset3[2]``
   * - merge
     - -17.8
     - 5 of 8,249
     - ``u_order.stage_mark[11]`` to ``u_order.head_written[0]``
   * - top
     - -18.2; the partitions' views gave minimum periods of 679.8 and
       649.3 ps
     - 39 of 6,735
     - ``u_axi_slave.read_addr[3]`` to ``u_registers.read_data[0]``

Flat timing at 625 ps on the same layouts read -50.2 ps of setup at SS and
-4.7 ps of hold at FF, the hold at ``vec_credit`` as above.

From study to layout at 625 ps
------------------------------

The timing study (runs/speed-grade.rst) placed and routed release 1.2's
netlist at 625 ps. Inside the levels it missed by at most 5.1 ps after
routing, and every miss over 31 ps was at a port whose budget was still
written for 689.6 ps. The plan took the die's shares into every budget,
three fixes of the flow's ECO and no RTL change. Its review (findings SV-1
to SV-6) showed that a register in the top beside the ``vec_credit`` pin
would not open the credit's window, so none was added.

The layout then moved to 625 ps (runs/layout-625.rst). With the ECO's hold
step held to setup on every path through a swapped cell, the last setup
repair held to hold, and a final step that moves paths left under the
setup margin to faster cells, sign-off's slack check read:

.. list-table::
   :header-rows: 1

   * - level
     - setup at 625 ps
     - setup at 689.6 ps
     - hold at FF
     - SLVT
   * - lane
     - +6.2
     - +6.2
     - +5.6
     - 7.14%
   * - merge
     - -11.9 (``vec_credit``)
     - +9.2
     - +4.2
     - 7.11%
   * - top
     - -14.8 (``vec_credit``)
     - +7.7
     - +1.7
     - 14.54%

Every class inside a level meets 625 ps, so the RTL of release 2.0 needs no
change beyond the depth-limit rule. The credit return is the one miss at
625 ps, listed in signoff/pending with its figures. The lane's registered
inputs keep a fixed 199.6 ps inside, so their slack is the same at both
periods.

A trial of CI on a clean clone of commit ``1cddd3d``, which built that
layout (the final DEFs equal the branch's run 2), passed 21 of its 23
steps. Every sign-off configuration passed at 689.6 ps, and at 625 ps only
the listed credit return missed. Two of the project's own checks failed at
689.6 ps:

.. code-block:: text

   fakeregfile_64x64 raddr_in: 1 over the limit, worst 2 collar levels at
     u_tenant_table.u_macro/raddr_in[4]: remap7767 (AND2x4_ASAP7_75t_SL) > remap7768 (OR2x6_ASAP7_75t_SL)
   FAIL: func/slow: setup WNS -0.0024 ns, TNS -0.0024 ns     (flat timing, vec_credit to u_merge/credit_pin)

The repair of the tree stage (``repair_timing`` in cts_post.tcl) split the
top's collar cell on the tenant table's read address into two gates at
625 ps: the cells ``remap7767`` and ``remap7768`` first appear in the
``4_cts`` database, and the collar step keeps collar cells only from
global routing on. Flat timing read the credit return 10 ps
below the top's own run, since the merge's path now holds three cells where
the 689.6 ps build had two, and the top had padded it with an RVT hold
buffer. Main must stay signed off at 689.6 ps, so the flow went back to
building at 689.6 ps (commit ``91513ff``), its ECO steps for the 625 ps
build were taken out again, and the branch's commits stay in the history.
The layout of this landing is the first rebuild's, with the top's window
step: on it flat timing at 689.6 ps read +14.2 ps of setup at SS and
+2.1 ps of hold at FF, and the collar rule passed at every level.

Clock-pin slew
--------------

The target check's clock-pin slew step used to pass because no constraint
set a clock-path transition limit. It now measures every pin of the clock
network (buffers, inverters, gates and the clock pins of registers, macros
and partitions) at SS, TT and FF in every mode, from each level's sign-off
netlist and parasitics, against the clock tree's 60 ps
(flow/checks/clock_slew.tcl). On release 1.2's layouts it found 22 pins over
60 ps at SS and none at TT or FF: the outputs of the buffers that the tree
step adds for each 1R1W memory (65.9 ps in the lane, 67.9 ps in the merge)
and, at the top, the tenant table's buffer (69.3 ps) and two trunk
segments. The slow corner being over the limit, the constraints do not
state it, since sign-off's electrical check would then fail every level.
The step fails ``make signoff`` until the trees meet 60 ps at SS.

CI
--

A trial of ``.ci/run`` on a clean clone of commit ``91513ff``, with an empty
``HOME``, on this machine while it ran nothing else, passed all 23 steps in
3,422 s (57 min 2 s; 8.7 GB in its largest process), against release 1.1's
3,497 s (design review, SG-4). Every final DEF equalled the layout of this
landing. The commits after ``91513ff`` change documents and run records
alone. Release 1.2's ECO configurations left CI, and the 1.6 GHz
configurations run only slack and sdc, beside the others two at a time.
Each step's time, in seconds (``build/ci/times.tsv``):

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - ci-function (three levels at once)
     - 362
   * - ci-layout (every level, 689.6 ps)
     - 369
   * - check-floorplan
     - 11
   * - check-routed
     - 28
   * - dont-use-check
     - 0
   * - die-pins-check
     - 3
   * - spare-report
     - 4
   * - ci-early-parser_lane
     - 161
   * - ci-early-parser_merge
     - 47
   * - ci-early-parser
     - 44
   * - ci-signoff (six configurations, two at a time)
     - 2,185
   * - xcheck
     - 3
   * - equiv-parser_lane
     - 11
   * - equiv-parser_merge
     - 4
   * - equiv-parser
     - 2
   * - ci-equiv-final
     - 12
   * - ci-handoff
     - 31
   * - collar-check
     - 15
   * - scan-shift
     - 6
   * - mbist-netlist-final
     - 6
   * - depth0-netlist-final
     - 3
   * - ci-flat-timing
     - 59
   * - ci-flat-timing-1g6
     - 56

The sign-off checks of the six configurations are most of it. The lane's
two runs took about 19 minutes side by side, most of it in the constraint
and sdc checks. The earlier trial of commit ``1cddd3d``, beside the
branches' layout and sign-off runs, took 4,079 s, with 2,640 s in the
sign-off checks.

The 625 ps build with collar cells kept
---------------------------------------

A trial on a branch (commit ``869e541``, on ``1cddd3d``) sources the collar
step before the tree stage's repair as well. The layout was rebuilt from
the tree stage (final DEFs ``7af3bb1b...``, ``0da5d2fd...`` and
``c02330ff...``) and judged by sign-off's slack check at both periods, the
collar rule and flat timing:

.. list-table::
   :header-rows: 1

   * - level
     - setup at 689.6 ps
     - setup at 625 ps
     - hold at FF
   * - lane
     - +8.7
     - +8.7
     - +5.6
   * - merge
     - +1.1
     - -8.4 (``vec_credit``)
     - +4.2
   * - top
     - +3.7
     - -18.8 (``vec_credit``)
     - +1.1
   * - flat
     - -5.4 (``vec_credit``)
     - -27.8 (``vec_credit``)
     - +0.2

The collar rule passed at every level, so that fix stands. Flat timing at
689.6 ps still fails at the credit return: the top pads its hold with three
buffers (an SLVT and an LVT hold buffer ahead of the port buffer), and the
merge's tree-stage repair had rebuilt its ``AND2`` in front of
``credit_pin`` into two inverters and an ``AND2``, which widens the spread
between SS and FF on a path whose window is a few picoseconds. A second trial on the same branch kept the merge's credit path (the port
buffer and the ``AND2`` in front of ``credit_pin``) from the placement and
tree-stage repairs as well. The merge then read +5.9 ps at 689.6 ps and
-16.5 ps at 625 ps with hold +4.7 ps, and the top +4.5 ps and -18.0 ps with
hold +2.9 ps, but flat timing at 689.6 ps read the credit return at
-7.1 ps, against +4.5 ps in the top's own run on the partitions' views.
That gap of about 12 ps between the views and flat timing at this one path,
not the merge's cells, takes the window, so the next step is to let the
top's hold padding at ``vec_credit`` follow flat timing rather than the
merge's view.

Branches kept beside the flow
-----------------------------

Two more changes were built and judged on branches from layouts at
689.6 ps. Their commits are in the history, and the flow takes them once a
build with them passes CI's checks.

* Clock trees (runs/clock-slew.rst): a buffer for each memory clock pin and
  the top's trunk split at its pin and at the die's middle. Every clock pin
  is then at most 51.7 ps (lane), 54.2 ps (merge) and 53.1 ps (top) at SS,
  against 66.3, 67.9 and 70.1 ps, and sign-off's hold was +4.7, +2.3 and
  +1.6 ps, but the top's setup fell to +8.4 ps and flat timing's to
  +1.0 ps.
* Power grid (runs/power-grid-1g6.rst): M7 over each partition every
  1.232 um, laid out from its middle, M8 moved 1.26 um south and narrower
  memory halos, with M9 as in release 1.2. The top's ``VDD`` drop at 625 ps
  falls from 2.16% to 1.20% (1.08% at 689.6 ps), the sums per rail stay
  under 2% at both clocks, the partitions rise by 0.1 to 0.27 points and
  no rail beside a memory is left without vias (PDN-0257). The branch's top
  read hold at ``vec_credit`` at -10.6 ps, with no window step.

Lane at 625 ps
--------------

Nine trials on layouts of the merge and the top built at 625 ps did not
hold ``vec_credit`` at 689.6 ps (runs/credit-window.rst). The lane, whose
ports all meet registers of the other levels, met both grades in every
trial built at 625 ps, so commit ``abbcf31`` builds the lane at 625 ps and
the merge and the top at 689.6 ps (``LAYOUT_PERIOD_PS_parser_lane``), with
the flow of ``91513ff`` otherwise. Its layout (final DEFs ``ac82ea01...``,
``ec9bc461...`` and ``7f219ec5...``, eight threads) was judged by
sign-off's slack check of every configuration and by flat timing on those
runs' netlists and extraction, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - built at
     - setup at SS, 689.6 ps
     - hold at FF
     - setup at SS, 625 ps
     - worst path at 625 ps
   * - lane
     - 625 ps
     - +4.1
     - +5.3
     - +4.1
     - met
   * - merge
     - 689.6 ps
     - +9.3
     - +1.7
     - -17.8 (5 of 8,851 endpoints)
     - ``u_order.stage_mark[11]`` to ``u_order.head_written[0]``;
       ``vec_credit`` -12.6
   * - top
     - 689.6 ps
     - +16.2
     - +4.6
     - -33.5 (51 of 7,359 endpoints)
     - ``u_tenant_table`` read data to ``u_dispatch.rsp_context[192]``;
       the merge's view gives a minimum period of 649.3 ps
   * - flat
     -
     - +9.6
     - +5.0
     - -37.9
     - ``axi_wvalid`` to ``u_axi_slave.write_data[27]``

Against the layout of ``91513ff``, every 1.6 GHz miss shrank: the lane's
from -49.8 ps to none, the merge's stayed at -17.8 ps, the top's moved from
-18.2 ps (an AXI read path) to -33.5 ps (the tenant table's read into
dispatch), flat timing's from -50.2 ps (the lane's loop) to -37.9 ps. The
rows of signoff/pending carry these figures, and the lane's row left it.

The same commit's hand-off (``02201f3``) writes every level's constraints
of each mode at both grades, and its check reads clk's period in each; a
copy of the hand-off with the merge's ``func_1g6`` constraints at 689.6 ps
failed it (``gives clk a period of 689.6000 ps, not 625.0 ps``).

CI of the lane at 625 ps
~~~~~~~~~~~~~~~~~~~~~~~~

A trial of ``.ci/run`` on a clean clone of commit ``ecafa71`` (the tree of
``02201f3`` with documents), with an empty ``HOME``, passed all 23 steps
in 5,185 s (8.7 GB in its largest process). It did not run alone: whole
sign-off runs of the same layout ran beside it, one or two at a time, and
an earlier attempt beside four such runs was stopped after the machine ran
out of memory and killed sign-off's router in its routing check. The time
is therefore no measure against release 1.1's 3,497 s; the idle trial of
``91513ff`` took 3,422 s. Every final DEF equalled the layout above. Each
step's time, in seconds, beside the idle trial's:

.. list-table::
   :header-rows: 1

   * - step
     - ``ecafa71``, beside other runs
     - ``91513ff``, idle
   * - ci-function
     - 520
     - 362
   * - ci-layout
     - 643
     - 369
   * - check-floorplan, check-routed
     - 16, 33
     - 11, 28
   * - dont-use-check, die-pins-check, spare-report
     - 1, 4, 5
     - 0, 3, 4
   * - ci-early (lane, merge, top)
     - 246, 80, 63
     - 161, 47, 44
   * - ci-signoff (six configurations, two at a time)
     - 3,179
     - 2,185
   * - xcheck, equiv (three levels), ci-equiv-final
     - 5, 21, 16
     - 3, 17, 12
   * - ci-handoff (both grades' constraints now)
     - 57
     - 31
   * - collar-check, scan-shift, mbist-netlist-final, depth0-netlist-final
     - 19, 7, 12, 6
     - 15, 6, 6, 3
   * - ci-flat-timing, ci-flat-timing-1g6
     - 150, 102
     - 59, 56

Whole runs of the lane at 625 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` on the layout of ``02201f3``
(the worktree of ``ecafa71``, 2026-12-26, 17:50 to 19:45 UTC) ran the
partitions' and the top's whole runs at 689.6 ps; its second round, the
partitions at 625 ps, was killed when the machine ran out of memory beside
a CI trial, and those two runs and the top's at 625 ps were then started
one by one with ``--record``. Excerpt in runs/signoff/release-2.0-whole.log.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - what is not passed
   * - parser_lane
     - SIGNOFF PASS, 28 checks
     - +4.1 / +5.3
     -
   * - parser_merge
     - SIGNOFF PASS, 28 checks
     - +9.3 / +1.7
     -
   * - parser
     - SIGNOFF PASS, 29 checks
     - +16.2 / +4.6
     -
   * - parser_lane_1g6
     - SIGNOFF PASS, 28 checks
     - +4.1 / +5.3
     -
   * - parser_merge_1g6
     - SIGNOFF OPEN, 27 passed
     - -17.8 / +1.7
     - slack, listed
   * - parser_1g6
     - SIGNOFF FAIL, 25 passed
     - -33.5 / +4.6
     - slack, listed; power, ir and levels stopped with no partition
       report, since the merge's run at 625 ps had not written its report
       when the top's checks read it. Run again alone
       (``--only power,ir,levels``): power passed, IR failed at the top's
       ``VDD``, 2.157% (15.1 mV over the merge) against 2%, listed, and
       levels is open on the merge's listed slack.

The project's checks at 689.6 ps after the whole runs (``make signoff``):
the SLVT share is 7.20% of the parser's standard cells (lane 7.14%, merge
4.79%, top 12.59%) against 32%; IR drop is 0.757% and 0.695% in the lane,
0.593% and 0.496% in the merge, 1.956% and 0.833% at the top (``VDD`` and
``VSS``), and 2.713% and 2.549% top and partition together, all within
their limits; the clock groups lie within 9.2 ps at SS; the collar rule,
flat timing (+9.6 ps and +5.0 ps), the spare report, the die-pin check and
``test=depth0`` on the final netlists passed. The clock-pin slew step
failed, as on the layout of ``91513ff``: the memories' shared clock
buffers read 65.5 ps in the lane, 67.9 ps in the merge and 71.2 ps at the
top's tenant table at SS. ``make signoff`` therefore ended with ``FAIL``,
with the 1.6 GHz items above.

Power outside the macros of the whole parser at TT on ``test=workload``,
at 689.6 ps (``flow/checks/power_classes.py`` on the three 689.6 ps
runs): 151.94 mW, against release 1.2's 150.12 mW; the lane built at
625 ps takes 1.8 mW more. At 625 ps (the lane's and the merge's whole
runs and the top's power run at 625 ps): 167.69 mW, within the 174 mW of
the 1.6 GHz grade (``power-classes: PASS, 167.694 mW outside the macros``).
The top's ``VDD`` drop at 625 ps is 2.157% on release 1.2's grid, as the
power-grid study foresaw (2.16%).

The merge's reset taken from its pin
------------------------------------

The locked bench gained a reset case with vectors leaving one a cycle: it
checks ``hdr<i>_ready`` and ``vec_valid`` low at the sixth sample of a
reset, since every level takes its reset four ``clk`` edges after ``rst_n``
falls (Specification, section Reset). On the RTL of ``04c3521`` it failed
(``signoff run signoff/parser.toml --only bench``: ``BENCH FAIL vec_valid
not low at the fifth edge of reset (edge 3024)``, 14 of 15 items), because
the merge registered its ``rst_n`` once more and reset every register from
that copy. Commit ``353e537`` takes ``rst_n`` to every merge register
directly and gives the ``CREDIT_LIMIT`` clock gate a registered copy
(``gate_reset``), since no gate enable may start at an input pin; the gated
limit reloads its reset value in the cycle after reset unless written. The
bench passed 15 of 15, ``make ci-function`` passed every level (mutants at
the top included) and ``make xcheck-rtl`` passed both modes.

The merge synthesized 141 cells fewer (16,691), its outline narrowed by
0.324 um to 177.93 um, and the top's vector pins, placed over the merge's,
moved by 0.096 to 0.144 um, which the die-pin check failed on 578 pins in
a CI trial of ``11eceb7``. Since ``ac9c566`` the top's floorplan places all
3,000 die pins from release 1.2's pin list, and the check passes. That
trial also read flat timing at 689.6 ps at -4.1 ps of setup at
``vec_credit`` into the merge's ``credit_pin``, with +16.2 ps of hold at FF
and +15.9 ps at SS at that end in a probe of the same netlists
(report_checks from ``vec_credit`` in flat_timing.tcl's session). The top
of ``ac9c566`` reads -4.2 ps there (below).

Final DEFs, eight threads for the lane and the top and four for the merge:
lane ``ee6e2004...``, merge ``ca37da18...``, top ``df8e6f4f...``. The
lane's inputs are those of ``02201f3``, whose lane DEF was recorded as
``ac82ea01...`` on the machine of the earlier session; this machine's
build gives ``ee6e2004...`` with the same sign-off figures to the digit
(its whole runs below write the same rows to runs/signoff.csv), and two
builds on this machine gave the same DEF.

Whole runs, 2026-12-27, each with ``--record``; the partitions' on the
layout of ``353e537`` and the top's on that of ``ac9c566`` (excerpt in
runs/signoff/release-2.0-reset.log):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - what is not passed
   * - parser_lane
     - SIGNOFF PASS, 28 checks
     - +4.1 / +5.3
     -
   * - parser_merge
     - SIGNOFF PASS, 28 checks
     - +9.1 / +4.4
     -
   * - parser
     - SIGNOFF FAIL, 28 passed
     - +9.5 / +4.1
     - levels: the rebuild of ``ac9c566`` rewrote the partitions' GDS
       files with new dates in their library and structure records (their
       DEFs are unchanged, and two builds of the same DEF here differ only
       in those dates), so no partition run has judged those files
   * - parser_lane_1g6
     - SIGNOFF PASS, 28 checks
     - +4.1 / +5.3
     -
   * - parser_merge_1g6
     - SIGNOFF OPEN, 27 passed
     - -40.9 / +4.4
     - slack, listed (11 of 8,249 endpoints; ``u_east.out_valid`` to
       ``u_credit.allow`` through the release decision; ``vec_credit``
       -13.2)
   * - parser_1g6
     - SIGNOFF FAIL, 26 passed
     - -23.0 / +4.1
     - slack, listed (43 of 6,735 endpoints; ``u_axi_slave.read_addr[5]``
       to ``u_registers.read_data[0]``; the merge's views give a minimum
       period of 677.3 ps); ir, listed (``VDD`` 2.126%, 14.9 mV at the
       vector output buffers over the merge); levels, as at 689.6 ps. Its
       first start was killed for memory in its drc step beside the CI
       trial and started again alone

The merge's hold at ``vec_credit`` is +4.4 ps at FF, where it was +1.7 ps.
The merge's IR drop rose from 0.593% to 0.715% (``VDD``) with the reset's
fanout from the pin. The top's run at 625 ps on the layout of ``353e537``
(before the die pins were fixed) read setup -16.8 ps (53 of 6,735
endpoints, ``u_axi_slave.write_addr[14]`` to ``u_registers.stage[20]``),
the merge's views a minimum period of 677.3 ps, and ``VDD`` drop 2.145%,
all listed, and ended ``SIGNOFF OPEN`` with the partitions' runs on the
same GDS files.

Flat timing on sign-off's netlists and extraction of the layout of
``ac9c566`` (the CI trial below): at 689.6 ps -4.2 ps of setup at SS at
one endpoint, ``vec_credit`` into the merge's ``credit_pin``, where the
merge's own run reads +9.1 ps and the top's +9.5 ps, and +3.4 ps of hold at
FF (``hdr0_data[462]`` into the lane's pin register), shift +608.0 ps and
+2.8 ps; the setup miss is listed in signoff/pending, where the layout of
``02201f3`` read +9.6 ps. At 625 ps -45.0 ps of setup inside the merge
(``u_credit.reserved[1]`` to ``u_credit.allow``; ``axi_wvalid`` into
``u_axi_slave`` -44.1 ps) and +3.4 ps of hold, listed. A flat run of the
same layout that took the flow's own extraction of the lane and the merge
(their whole runs predate the rebuild) read +3.0 ps and +5.0 ps at
689.6 ps; sign-off's extraction is the judge.

The project's checks at 689.6 ps (``make targets-check``): SLVT 7.38% of
the standard cells (lane 7.14%, merge 5.11%, top 15.36%) against 32%; IR
drop 0.757% and 0.695% in the lane, 0.715% and 0.641% in the merge, 1.929%
and 0.842% at the top, 2.686% and 2.643% top and partition together
(``VDD``), all within their limits; the clock groups within 9.7 ps. The
clock-pin slew step fails as before: 65.5 ps in the lane, 67.2 ps in the
merge and 70.4 ps at the top at SS (``clkbuf_delay_8``, a trunk segment),
and now also 61.0 ps at TT at that pin. The die-pin check passes.

Power outside the macros of the whole parser at TT on ``test=workload``
(``flow/checks/power_classes.py``): 151.67 mW at 689.6 ps on the three
689.6 ps runs; 167.39 mW at 625 ps on the three 625 ps runs
(``power-classes: PASS``, at most 174 mW). The merge
holds 7,619 hold and repair cells (6,988 in release 1.2).

CI trial of ``ac9c566``: ``.ci/run`` on a clean clone with an empty
``HOME``, beside this section's whole sign-off runs (one or two at a time),
ran 23 steps in 5,500 s (1 h 31 min 39 s wall, 8.7 GB in its largest
process): 22 passed and ``ci-flat-timing`` failed on the -4.2 ps above,
which signoff/pending now lists; on the trial's own folders the flat
summary with that list reads ``flat-timing: PASS with 2 pending``. Step
times in seconds: ci-function 547, ci-layout 528, check-floorplan 15,
check-routed 33, dont-use-check 1, die-pins-check 3, spare-report 6,
ci-early 209, 83 and 75, ci-signoff 3,598, xcheck 5, equiv 16, 6 and 4,
ci-equiv-final 23, ci-handoff 69, collar-check 24, scan-shift 9,
mbist-netlist-final 14, depth0-netlist-final 4, ci-flat-timing 108,
ci-flat-timing-1g6 120. It is no idle figure against release 1.1's
3,497 s. Every final DEF equalled this section's layout. The earlier trial
of ``11eceb7`` failed the die-pin check and flat timing, as above (its
first start was stopped with the shell that ran it, and it was started
again from a clean clone).

Flat timing and the levels' views
---------------------------------

Flat timing on sign-off's netlists and extraction missed ``vec_credit``
into the merge's ``credit_pin`` by 4.2 ps of setup at SS on the layout of
``ac9c566``, where the merge's own run read +9.3 ps and the top's own run
+9.5 ps there. The top's own run times each partition through its timing
views, so every register at a partition's pin is judged there on the view.

Each die pin and each partition pin was compared between the top's own
timing (the views, sign-off's extraction of the top, signoff's helper for
the reference register) and flat timing (the levels' netlists and
sign-off's extraction), at SS for setup and at FF for hold, on the layout
of ``ac9c566`` (a probe, not a project check). Flat timing less the top's
own, in ps, the worst and the median of each class:

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS
     - hold at FF
   * - ``vec_credit``
     - -13.7
     - +9.0
   * - die inputs into the lanes (``hdr<i>_data``)
     - -13.0 / -7.2
     - -2.2 / +2.5
   * - vector outputs from the merge
     - -48.8 / -47.0
     - -41.3 / -40.4
   * - the lanes' words into the merge
     - -10.0 / -0.4
     - -2.6 / +2.8

Two causes, both outside the timer's handling of a block:

* The views were written from the router's own extraction. The merge's
  view then read ``vec_credit``'s setup 6.2 ps better at SS and its hold
  4.4 ps worse at FF than flat timing, all of it in the merge's clock to
  its credit register (the arcs' tables at the same slews differ by 6.1
  and 4.2 ps). Written from an extraction as sign-off's (OpenRCX on the
  final DEF with the platform's via resistances,
  flow/scripts/extract.tcl), the merge's SPEF equals sign-off's but for
  its date, and its arcs match flat timing's.
* The die's budgets count from the register nearest the mean clock
  arrival: in the top's own timing that is a top register (649.7 ps at
  SS), in flat timing a lane's (660.8 ps). With accurate views the top's
  own timing still reads every die input 11 ps better at SS and 3 ps
  worse at FF than flat timing, and the vector outputs 32 to 45 ps better
  at both corners. A step that moved the top's registers to the
  partitions' mean (by their views' insertion delays) estimated 2.1 ps at
  SS where flat timing read 11 ps, changed nothing and was dropped. The
  top's ECO margins (15 ps of setup, 10 ps of hold) cover the die inputs'
  difference once the ECO reads sign-off's extraction; the flow's own
  timing of the outputs reads them as flat timing does (12.8 ps against
  12.1 ps of hold at FF on the layout of ``d157b79``).

What changed (each layout built at eight threads for the lane and the top
and four for the merge, judged by the flat timing check on OpenRCX
extraction of all three levels, which equals sign-off's):

.. list-table::
   :header-rows: 1

   * - build
     - change
     - flat setup / hold (ps)
     - top's own, 689.6 ps / 625 ps (ps)
   * - e1
     - views from sign-off's extraction; the top's first delay buffer
       half way to the trunk
     - +5.3 (``vec_credit``) / -0.2 (``hdr2_data[74]`` into lane 2)
     - +16.7 / not run
   * - e2
     - and the top's ECO on sign-off's extraction, with the SDC's 8 ps hold
       credit at ``vec_credit`` taken out
     - +3.8 / +4.5
     - +15.1 / -39.4 (into the tenant table, behind two RVT hold buffers)
   * - e4
     - and the window step takes out hold buffers beyond the margin (43)
       or gives them a faster flavour (22)
     - +3.8 / +4.5
     - +15.1 / -20.8
   * - final
     - the merge below, and the top's ECO repairing paths between its own
       registers and macros against 50 ps by sizes and threshold voltages
     - +9.0 / +5.5
     - +21.7 / -14.3

The merge: with the lanes' words credited 8 ps, flat timing read at least
35.4 ps of hold at FF at the pin slots, behind 4,700 hold buffers. The
merge now credits 20 ps (Partition budgets, section Partition ports and
budgets; the lane's own output minimum stays), its ECO reads sign-off's
extraction, repairs the paths between its own registers against 50 ps at
689.6 ps with sizes and threshold voltages alone, and then times
``vec_credit``'s register against the three flavours of its leaf buffer
and the buffer above it (flow/scripts/eco_clock_window.tcl). Its sign-off
slack check read:

.. list-table::
   :header-rows: 1

   * - build
     - 689.6 ps setup / hold
     - 625 ps
     - hold and repair cells
   * - ``ac9c566``
     - +9.1 / +4.4
     - -40.9 (``u_east.out_valid`` to ``u_credit.allow``), ``vec_credit`` -13.2
     - 7,619
   * - internal margin only
     - +10.5 / +4.5
     - -11.6 (``vec_credit``)
     - not counted
   * - and 20 ps credit
     - +4.8 / +6.1
     - -17.7 (``vec_credit``)
     - 5,091
   * - and the clock window, on the router's extraction
     - +7.7 / +6.1
     - -14.8 (``vec_credit``)
     - not counted
   * - and the ECO on sign-off's extraction
     - +10.8 / +6.1
     - -12.6, ``vec_credit`` -11.7
     - 5,089
   * - and a port buffer put back (final)
     - +10.5 / +6.1
     - -12.3, ``vec_credit`` -12.0
     - 5,089

The whole run of the build before the last failed two checks that the
slack check does not make: ``sdc`` (the merge's budget file still declared
8 ps at the lanes' words) and ``electrical`` (``lane0_data[430]`` reached
two pin slots with no buffer: the placement's repair had taken out the
buffer that timing-driven placement put there). The budget file now
declares 20 ps, and the ECO puts a buffer back on any input whose pin
meets logic, ahead of its repairs (the merge got one; the lane and the top
none, and the lane's final DEF is unchanged).

Final DEFs, eight threads for the lane and the top and four for the merge:
lane ``ee6e2004...`` (unchanged), merge ``e50a71c1...``, top
``4bbd6f7f...``. Every final GDS is written again with its dates left at
zero (flow/scripts/gds_dates.py): GDS lane ``3794c578...``, merge
``267638c7...``, top ``f76a07c5...``. The lane rebuilt twice from its route
stage with the final scripts, the top twice from its placement and the
merge in two folders gave the same DEF and GDS bytes, and so did the CI
trial's clean clone below, at every level.

Whole runs, 2026-12-27, each with ``--record``, on these files (excerpt in
runs/signoff/release-2.0-flat.log):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - what is not passed
   * - parser_lane
     - SIGNOFF PASS, 28 checks
     - +4.1 / +5.3
     -
   * - parser_merge
     - SIGNOFF PASS, 28 checks
     - +10.5 / +6.1
     -
   * - parser
     - SIGNOFF PASS, 29 checks
     - +21.7 / +4.1
     -
   * - parser_lane_1g6
     - SIGNOFF PASS, 28 checks
     - +4.1 / +5.3
     -
   * - parser_merge_1g6
     - SIGNOFF OPEN, 27 passed
     - -12.3 / +6.1
     - slack, listed (7 of 8,249 endpoints; ``u_credit.sent_late`` to
       ``u_credit.outstanding[8]``; ``vec_credit`` -12.0)
   * - parser_1g6
     - SIGNOFF OPEN, 26 passed
     - -14.3 / +4.1
     - slack, listed (91 of 6,735 endpoints; the tenant table's read port
       into ``u_dispatch.rsp_context[177]``; the merge's views give a minimum
       period of 637.8 ps); ir, listed (``VDD`` 2.146%, 15 mV over the
       merge); levels, open while the merge's run at 625 ps is

The lane's two runs were made on its GDS before the merge's last three
builds; its files did not change after them. The merge's run at 689.6 ps
reads ``vec_credit`` at +10.5 ps of setup (its worst end) and the top's at
689.6 ps +21.7 ps.

Flat timing on the whole runs' netlists and extraction (``make
flat-timing`` with each level's ``build/signoff/LEVEL`` named): at 689.6 ps
``flat-timing: PASS`` with no pending row, +9.0 ps of setup at SS
(``vec_credit`` into ``credit_pin``; the vector outputs next at +12.9 ps),
+5.5 ps of hold at FF (a scan link inside each lane), shift +585.4 ps and
+5.5 ps. At 625 ps: -16.4 ps of setup at SS (``axi_awvalid`` into
``u_axi_slave.write_addr[13]``; the tenant table's read port into
``u_dispatch`` -14.4 ps), listed (``flat-timing: PASS with 2 pending``;
``ac9c566`` read -45.0 ps), and +5.5 ps of hold.

The project's checks at 689.6 ps (``make targets-check``): SLVT 7.06% of
the standard cells (lane 7.14%, merge 5.29%, top 8.84%) against 32%; IR
drop 0.757% and 0.695% in the lane, 0.580% and 0.666% in the merge, 1.946%
and 0.842% at the top, 2.703% and 2.526% top and partition together
(``VDD``), all within their limits; the clock groups within 6.8 ps. The
clock-pin slew step fails at SS only, at the memories' clock buffers:
65.5 ps in the lane, 66.9 ps in the merge and 69.2 ps at the top
(``clkbuf_memory_u_tenant_table_u_macro``); at TT the worst pin reads
47.6 ps, where ``ac9c566`` read 61.0 ps at the top's trunk. At
625 ps (``make targets-check-1g6``) the top's ``VDD`` drop is 2.146%
(listed; 2.126% on ``ac9c566``, whose top run failed ``levels``, and
2.157% before it), and the top and a lane together 2.982% against 3%; the
slew step reads as at 689.6 ps.

Power outside the macros of the whole parser at TT on ``test=workload``
(``flow/checks/power_classes.py``): 151.71 mW at 689.6 ps on the three
689.6 ps runs (151.67 mW on ``ac9c566``); 167.44 mW at
625 ps on the three 625 ps runs (``power-classes: PASS``, at most
174 mW; 167.39 mW on ``ac9c566``). The check stopped
at first on the merge's restored port buffer, a name it did not know
(``power-classes: 1 instances ... fit no class``); it now classes it with
the port buffers. The merge holds 5,089 hold and repair cells
(``flow/checks/repair_classes.py``: 3,801 hold buffers, 1,273 rebuffers,
10 rebuilt cones, 5 slew buffers), under the 5,583 that release 1.1 aimed
at.

CI trial of ``1909ef3``: ``.ci/run`` on a clean clone with an empty
``HOME``, beside the two top runs above, ran 23 steps in 3,500 s (58 min
20 s wall) and all passed; ``ci-flat-timing`` read ``flat-timing: PASS``
and ``ci-flat-timing-1g6`` ``flat-timing: PASS with 2 pending``. Step times
in seconds, from the step logs: ci-function 454, ci-layout 454,
check-floorplan 11, check-routed 23, dont-use-check 0, die-pins-check 3,
spare-report 4, ci-early 138, 51 and 42, ci-signoff 2,127, xcheck 3,
equiv 8, 3 and 2, ci-equiv-final 10, ci-handoff 35, collar-check 15,
scan-shift 4, mbist-netlist-final 6, depth0-netlist-final 3,
ci-flat-timing 51, ci-flat-timing-1g6 52. It is no idle figure. Its
final DEFs and GDS files equalled this section's at every level.

Open
----

* The merge and the top are built at 689.6 ps, since the credit return's
  window at the die pin is shut at 625 ps (runs/credit-window.rst); at
  625 ps the merge misses by 12.3 ps, the top by 14.3 ps and flat timing by
  16.4 ps, listed in signoff/pending with the top's minimum period
  (637.8 ps from the merge's views); the top's ``VDD`` drop at 625 ps is 2.146% against
  2%, listed, and 0.020 points over the 2.126% that ``ac9c566`` read.
* Clock-pin slew at SS is over 60 ps at the memories' clock buffers at
  every level (69.2 ps at the top), so the target check fails; none is over
  at TT. The clock-tree branch (runs/clock-slew.rst) mends it and is not on
  main.
* The top's own run counts the die's budgets from a top register that the
  tree clocks about 11 ps before flat timing's reference at SS, and reads
  the die inputs that much better than flat timing; the top's ECO margins
  of 15 ps (setup) and 10 ps (hold) cover it on this layout, and flat timing
  is the judge.
* The merge's credit of 20 ps on the lanes' words rests on the lanes'
  layout and the top's wire; the lane's budget promises 16 ps. Flat timing
  checks it on every build.
* The whole parser's power outside the macros at 689.6 ps is 151.71 mW,
  0.04 mW over the 151.67 mW of ``ac9c566``.
* No release run.
