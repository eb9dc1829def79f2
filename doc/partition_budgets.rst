Partition budgets
=================

The parser is timed as three levels. The top ``parser`` holds the die's pins
and places the lane ``parser_lane`` four times and the merge ``parser_merge``
once as hardened partitions. Each partition is closed on its own with the
input and output delays below, and the top is then timed with the
partitions' timing views. Every port between two levels is registered at
both ends, so a budget splits one register-to-register path between the
levels it crosses.

All delays count from the mean clock arrival at the level's own registers
(``at_mean_arrival`` from the sign-off command's SDC procedures), so the insertion delay of a
partition's clock tree does not enter its port budgets. The constraints are in
ps and fF, and the files are ``flow/sdc/LEVEL_MODE.sdc``.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - applies to
   * - ``clk`` period
     - 689.6 ps (1.45 GHz at SS, 0.63 V, 100 C), or 625 ps for the 1.6 GHz
       speed grade
     - ``func`` and ``mbist`` at every level
   * - ``axi_clk``
     - generated at the output of the AXI clock gate
       (``u_axi_clock.u_axi_gate.u_cell/GCLK``), edges 1, 2 and 5 of ``clk``,
       period 1379.2 ps (1250 ps at 1.6 GHz)
     - top, ``func`` and ``mbist``
   * - shift clock
     - ``clk`` at 10,000 ps
     - ``shift`` at every level
   * - uncertainty
     - 20 ps setup, 8 ps hold
     - every clock and mode
   * - derate
     - 0.95 early and 1.05 late on cells and nets
     - every cell
   * - memory derate
     - 0.90 early and 1.10 late
     - the fakeram and fakeregfile macros, whose views are typical only
   * - port driver
     - ``BUFx4_ASAP7_75t_R``, clock pins included
     - every input

The modes hold the test pins by case analysis.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``mbist``
     - 0
     - 0
     - 1
   * - ``shift``
     - 1
     - 1
     - 0

In ``shift`` the AXI clock gate is held open by ``test_mode``, so no
``axi_clk`` is created and the AXI registers shift on ``clk``.

Splitting a path between levels
-------------------------------

A path from a register in one partition to a register in another has 75% of
the period outside each partition. Of the period, 25% (172.4 ps) lies in the
sending partition for clock-to-output and the wire to its pin, 50% (344.8 ps)
is the top-level wire with its repeaters, and 25% lies in the receiving
partition for the wire from its pin and the setup time. Each partition
therefore sees 517.2 ps of outside delay on these ports, and keeps
152.4 ps once the setup uncertainty is taken off. The same split serves the
paths between a partition and a register of the top.

The reset of a partition is the exception. The top drives each partition's
``rst_n`` from a distribution register of its own, which is placed next to
that partition's pin. The outside part is then only that register's
clock-to-output and a short wire, so 25% of the period is given outside and
the partition's reset fanout gets the remaining 75%.

Ports that run from a die pin to a partition take the top's budget for that
pin plus the top's part of the path. The top places one buffer at each such
pin, in rows of 5.4 um between the die's edge and the partitions, so the
buffer's wire to the partition's pin is at most 5.4 um long. A
``BUFx4_ASAP7_75t_R`` at SS takes 47 ps into 5 fF and 55 ps into 10 fF, so
60 ps covers the buffer and its wire. The top repairs hold on these wires in
its port rows, and the partitions take a minimum delay of 0 there.

Minimum delays are 0 on ports that a level's neighbour drives from a port of
its own or through the top's logic. Where the far end drives a port straight
from a register, the minimum is 20 ps, in functional, memory-test and shift
mode alike. The lane's ``vec_credit`` is the exception: the merge drives it
from a register, but the merge's clock group stands up to 29 ps from the
lanes' at SS, so the lane takes a minimum of 0 there. An ``SDFHx1`` takes
25 ps from its clock to its output at FF with the 5% early derate, so the
far end always brings at least 20 ps. The top's own run checks hold at these
pins with the partitions' views, which carry the hold requirement that the
20 ps leaves. At a minimum of 0 the merge padded its
configuration inputs with three ``BUFx4`` (123 ps at SS) and then missed
setup by 9.3 ps at ``cfg_addr[6]``.

Top
---

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
     - load (fF)
     - derivation
   * - ``hdr<i>_valid``, ``hdr<i>_last``, ``hdr<i>_data``,
       ``hdr<i>_tenant``, ``hdr<i>_length``; ``hdr<i>_ready``
     - ``clk``
     - 300
     - 300
     - 5
     - ingress arbiters outside the die, from the specification
   * - ``vec_valid``, ``vec_data``, ``vec_meta``; ``vec_credit``
     - ``clk``
     - 450
     - 450
     - 10
     - stage 0 across the spine, from the specification
   * - AXI4-Lite (``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``,
       ``axi_r*``)
     - ``axi_clk``
     - 689.6
     - 689.6
     - 5
     - 50% of ``axi_clk``
   * - ``axi_phase``, ``bist_mode``, ``test_mode``, ``scan_en``,
       ``scan_in``; ``bist_done``, ``bist_fail``, ``scan_out``
     - ``clk``
     - 344.8
     - 344.8
     - 5
     - 50% of ``clk``
   * - every pin but ``clk`` and ``rst_n`` in ``shift``
     - ``clk``
     - 5000
     - 5000
     - 5 (``vec_*`` 10)
     - 50% of the shift clock
   * - ``rst_n``
     - none
     - maximum delay 689.6 to its synchronizer, no hold check
     -
     - 
     - asynchronous, one period of ``clk``

From ``vec_*`` the merge's output registers keep 689.6 - 450 - 20 = 219.6 ps to
the die pin, of which the top takes 60 ps and the merge 159.6 ps. The header
streams leave 689.6 - 300 - 20 = 369.6 ps from the die pin to the lane's
first register, of which the top takes 60 ps.

The lanes tie the reserved metadata bits 63:52 of ``vec_meta`` low. A timing
view has no arcs for a constant output, so these merge inputs would count as
unconstrained endpoints at the top, and the top holds the lanes' pins for
them at 0 by case analysis in every mode.

Lane
----

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ps)
     - output delay (ps)
     - inside (ps)
     - derivation
   * - ``hdr_valid``, ``hdr_last``, ``hdr_data``, ``hdr_tenant``,
       ``hdr_length``; ``hdr_ready``
     - 360 (min 0)
     - 360 (min 0)
     - 309.6
     - top's 300 plus 60 for its buffer and wire
   * - ``tenant_rsp_*``, ``cfg_*``, ``bist_valid``, ``bist_write``,
       ``bist_addr``, ``bist_data``, ``bist_clear``
     - 470 (min 20)
     -
     - 199.6
     - registered at the pins, see below
   * - ``vec_credit``
     - 470 (min 0)
     -
     - 199.6
     - registered at the pins; minimum 0, since the merge's clock group
       stands up to 29 ps from the lanes' at SS
   * - ``bist_mode``; ``tenant_req_*``, ``vec_valid``, ``vec_data``,
       ``vec_meta``, ``bist_fail``
     - 517.2
     - 517.2 (min -8 on ``vec_*``, else 0)
     - 152.4
     - 75% outside, between levels; the vector minimum, see the merge
   * - ``test_mode``, ``scan_en``, ``scan_in``; ``scan_out``
     - 517.2
     - 517.2
     - 152.4
     - 75% outside, between levels
   * - ``rst_n``
     - 172.4
     -
     - 497.2
     - 25% outside, reset register at the pin
   * - every pin but ``clk`` in ``shift``
     - 7500 (min 0, or 20 on the inputs of the ``tenant_rsp_*`` row above)
     - 7500
     - 2480
     - 75% of the shift clock outside

The inside figure is the period less the outside delay and the setup
uncertainty, and holds the setup time of the receiving register.

Merge
-----

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ps)
     - output delay (ps)
     - inside (ps)
     - derivation
   * - ``vec_valid``, ``vec_data``, ``vec_meta``
     -
     - 510 (min 0)
     - 159.6
     - top's 450 plus 60 for its buffer and wire
   * - ``vec_credit``
     - 540 (min 0)
     -
     - 129.6
     - top's 450 plus 90 for its buffer, its wire and the derate on the
       top's trunk, see below
   * - ``lane<i>_valid``
     - 320
     -
     - 349.6
     - enables of the pin slots' clock gates, see below
   * - ``lane<i>_data``, ``lane<i>_meta``
     - 470 (min 20)
     -
     - 199.6
     - registered at the pins, see below
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``, ``bist_valid``,
       ``bist_write``, ``bist_addr``, ``bist_data``, ``bist_clear``
     - 470 (min 20)
     -
     - 199.6
     - registered at the pins, see below
   * - ``bist_mode``; ``lane<i>_credit``, ``free_valid``, ``free_port``,
       ``cfg_outstanding``, ``bist_fail``
     - 517.2
     - 517.2
     - 152.4
     - 75% outside, between levels
   * - ``test_mode``, ``scan_en``, ``scan_in``; ``scan_out``
     - 517.2
     - 517.2
     - 152.4
     - 75% outside, between levels
   * - ``rst_n``
     - 172.4
     -
     - 497.2
     - 25% outside, reset register at the pin
   * - every pin but ``clk`` in ``shift``
     - 7500 (min 0, or 20 on the registered inputs above)
     - 7500
     - 2480
     - 75% of the shift clock outside

Partition outputs drive 10 fF, which stands for the top's first repeater and
its wire.

The lanes' vector words reach the merge's pin slots from the lanes' output
registers. Each lane's budget keeps them 8 ps after its mean clock arrival
at its pins (an output minimum of -8 ps, which the hold uncertainty raises
to 16 ps); its output registers reach the pins 23 to 27 ps after that
arrival without padding, the top's wire from a lane's pin to the merge's
adds its own delay, and the top balances the partitions' clock groups to
within 7 ps. The merge credits a minimum of 20 ps. This rests on the
lanes' layout and the top's wire, not on the lane's budget alone, so flat
timing, which joins the levels' netlists, checks it on every build: with
8 ps credited it read at least 35.4 ps of hold at FF at these pin slots,
behind 4,700 hold buffers, and with 20 ps the merge takes 3,801 hold
buffers in all. Without a credit the pin slots took 5,667. The lanes'
output minimum stays at -8 ps: at 12 ps the lanes padded their outputs
and lost their setup margin at those pins (run record "Hold and repair
cells").

Registers that capture a port directly may be clocked up to 5% of the
period from the mean arrival that the budgets count from (34.5 ps at
689.6 ps), the spread that sign-off allows at port registers. In the first
routed runs, the lane's tenant response, configuration and test-fabric
registers and the merge's pin slots missed setup by up to 37 ps at the slow
corner while they met hold by only a few picoseconds. These ports are
driven from registers at the other end, so the receiving side takes
199.6 ps (input delay 470 ps). The driving level keeps 470 ps for its clock
to output and the top's wire, and the wire from a lane's vector pins to the
merge keeps 317.6 ps.

The die's stream and vector pins reach the partitions' pins through the
top's port buffers. Before the top had port rows, these were bare wires that
the top could not repair, and the lane and the merge timed hold at these pins
against minimum delays of -25 ps and -15 ps. The merge's hold buffers on its
vector outputs then cost their setup, and the top missed setup at the die's
vector pins by 6.9 ps. Both minimums are now 0, and the top pads what its own
timing with the partitions' views asks for.

``vec_credit`` is timed at the die from a top register's clock, so flat
timing takes the 5% derate of both sides on the whole insertion delay
(about 650 ps at SS), with no reconvergence credit, where the merge alone
counts it on its own 230 ps. With 510 ps the merge met the pin by 6.1 ps
and flat timing missed it by 17.9 ps at SS (run timing between levels). The
merge now keeps 30 ps more of the window for the top.

In the functional and memory-test modes the scan inputs of the registers
are not selected, so setup from ``scan_in``, to ``scan_out`` and to the
registers' scan inputs is not timed there. Those paths are timed in
``shift``, and their hold in every mode. The timing views keep the scan
ports' arcs, so that the top times its scan wiring in ``shift``.

``lane<i>_valid`` enables the clock gates of the merge's two pin slots for
lane ``i``. Each gate drives 576 registers, so the tree builder puts it at
the root of their subtree, and it is clocked about 150 ps before them
(record parser_merge: clock gate copies). At three quarters outside, the
enable kept 152.4 - 150 - 62 (the gate's setup) ps and the merge missed by
145 ps after its tree. The lane drives ``vec_valid`` from its output
register, so its side of the link keeps the 152.4 ps of every port between
levels; the merge takes 349.6 ps (input delay 320 ps), and the top's wire
from the lane's pin to the merge's pin is left 689.6 - 20 - 152.4 - 349.6 =
167.6 ps, which the top's own timing checks with both views.

1.6 GHz speed grade
-------------------

The 1.6 GHz speed grade times the same layout with ``clk`` at 625 ps and
``axi_clk`` at 1250 ps, at the same corners, derates and uncertainties. The
shift clock stays at 10 ns. The constraints read the period from
``CORE_PERIOD_PS`` (689.6 ps when it is not set), and every budget in the
port constraints is an expression of the period that gives exactly the
1.45 GHz figure at 689.6 ps.

Each budget is split into delays that take the same time at any period and
a share of the cycle. The fixed parts are these:

.. list-table::
   :header-rows: 1

   * - fixed delay
     - value (ps)
     - budgets
   * - the top's port buffer and its wire to the partition's pin
     - 60
     - lane stream, merge vector out and credit
   * - the 5% derate on the top's clock trunk in flat timing
     - 30
     - merge ``vec_credit``
   * - a receiving register at the pin: port buffer, setup and a capture
       clock off the mean arrival
     - 199.6 inside, after the setup uncertainty
     - lane tenant response, configuration, credit and test fabric, merge
       pin slots, configuration and test fabric
   * - the pin slots' clock gates, clocked about 150 ps early, with a 62 ps
       setup
     - 349.6 inside, after the setup uncertainty
     - merge ``lane<i>_valid``
   * - setup uncertainty
     - 20
     - every path
   * - minimum delays (clock to output at FF, hold uncertainty)
     - 0, 8, 20 and -8
     - every port, in every mode

The shares are those of the specification: 43.51% of the period for the
header streams, 65.26% for the vector and the credit, 50% for the AXI4-Lite
and test pins, and between levels 25% for each partition and 50% for the
top. At 689.6 ps these shares give 300.05 ps and 450.03 ps, so the stream and
vector budgets are the share held to at most 300 ps and 450 ps, the figures
of the 1.45 GHz specification. A path through logic between a partition's
pin and its register gets a share of the period. A port that goes straight
into a register keeps a fixed inside time, because the period does not
shorten a port buffer or a register. In the release run of release 1.2
these registers met setup by only 9.3 to 11.4 ps at SS, while the top's
paths to them had more than 110 ps. The top's wire between two partitions
takes what is left, and both ends of every such port stay registered. Hold
does not depend on the period, so both grades check the same minimum
delays at FF.

The tables give the outside delay and the inside time, which is the period
less the outside delay and the setup uncertainty.

.. list-table:: Top
   :header-rows: 1

   * - ports
     - outside
     - outside at 689.6 / 625 (ps)
     - inside at 689.6 / 625 (ps)
   * - header streams, in and out
     - 43.51% of the period, at most 300 ps
     - 300 / 271.9
     - 369.6 / 333.1, of which the top takes 60
   * - vector out, ``vec_credit``
     - 65.26% of the period, at most 450 ps
     - 450 / 407.9
     - 219.6 / 197.1, of which the top takes 60
   * - AXI4-Lite
     - 50% of ``axi_clk``
     - 689.6 / 625
     - 669.6 / 605
   * - ``axi_phase``, test pins
     - 50% of ``clk``
     - 344.8 / 312.5
     - 324.8 / 292.5
   * - every pin in ``shift``
     - 50% of 10 ns
     - 5000 / 5000
     - 4980 / 4980
   * - ``rst_n``
     - maximum delay of one period
     - 689.6 / 625
     -

.. list-table:: Lane
   :header-rows: 1

   * - ports
     - outside
     - outside at 689.6 / 625 (ps)
     - inside at 689.6 / 625 (ps)
   * - ``hdr_*``, in and out
     - the top's stream budget and 60 ps
     - 360 / 331.9
     - 309.6 / 273.1
   * - ``tenant_rsp_*``, ``cfg_*``, ``vec_credit``, test fabric
     - the period less 20 ps and 199.6 ps
     - 470 / 405.4
     - 199.6 / 199.6
   * - ports between levels, scan pins
     - 75% of the period
     - 517.2 / 468.75
     - 152.4 / 136.25
   * - ``rst_n``
     - 25% of the period
     - 172.4 / 156.25
     - 497.2 / 448.75
   * - every pin in ``shift``
     - 75% of 10 ns
     - 7500 / 7500
     - 2480 / 2480

.. list-table:: Merge
   :header-rows: 1

   * - ports
     - outside
     - outside at 689.6 / 625 (ps)
     - inside at 689.6 / 625 (ps)
   * - ``vec_valid``, ``vec_data``, ``vec_meta``
     - the top's vector budget and 60 ps
     - 510 / 467.9
     - 159.6 / 137.1
   * - ``vec_credit``
     - the top's vector budget and 90 ps
     - 540 / 497.9
     - 129.6 / 107.1
   * - ``lane<i>_valid``
     - the period less 20 ps and 349.6 ps
     - 320 / 255.4
     - 349.6 / 349.6
   * - ``lane<i>_data``, ``lane<i>_meta``, ``cfg_*``, test fabric
     - the period less 20 ps and 199.6 ps
     - 470 / 405.4
     - 199.6 / 199.6
   * - ports between levels, scan pins
     - 75% of the period
     - 517.2 / 468.75
     - 152.4 / 136.25
   * - ``rst_n``
     - 25% of the period
     - 172.4 / 156.25
     - 497.2 / 448.75
   * - every pin in ``shift``
     - 75% of 10 ns
     - 7500 / 7500
     - 2480 / 2480

The top's wires between the partitions follow from these budgets.

.. list-table::
   :header-rows: 1

   * - path
     - at 689.6 / 625 (ps)
   * - a lane's vector words to the merge's pin slots, the merge's credits
       to a lane
     - 317.6 / 269.15
   * - a lane's ``vec_valid`` to the merge's clock gates
     - 167.6 / 119.15
   * - a top register at a partition's pin, clock to output and wire
     - 470 / 405.4

Margins at 1.6 GHz
~~~~~~~~~~~~~~~~~~

Release 1.2's netlist was placed and routed at 625 ps with the budgets then
still written for 689.6 ps (runs/speed-grade.rst). Its routed figures at the
same share as the budgets above are the following, from the flow's own
extraction.

.. list-table::
   :header-rows: 1

   * - level
     - paths
     - setup at SS, at the share (ps)
   * - merge
     - ``lane<i>_*`` to the pin slots
     - +10.2
   * - merge
     - ``vec_credit`` to ``credit_pin``
     - +1.2, with hold at FF -9.4
   * - merge
     - output registers to ``vec_*``
     - +17.6 (-17.1 at ``vec_data[138]``, whose register the ECO's hold
       step had moved to RVT)
   * - top
     - die ``hdr<i>_*`` to a lane's pin
     - +25.1
   * - top
     - die ``vec_credit`` to the merge's pin
     - -3.1
   * - top
     - output ``vec_*`` at the die
     - -4.2 (-25.5 at ``vec_data[138]``)
   * - lane, merge
     - paths inside the partition, routed
     - -5.1 (the lane's L1), +7.8

The credit return does not scale. Of its 625 ps, 407.9 ps are outside the
die, and the top's buffer and wire, the derate on the top's clock insertion
(634.6 ps at SS) and the setup uncertainty are fixed. In the merge the
credit register sits on an ungated leaf, 29.6 ps before the reference at SS
and 25.0 ps after it at FF, since the reference lies behind the pin-slot
clock gates, so setup and hold together are -16.7 ps at the merge's pin. A
register in the top beside the die pin was probed on the same layout: it
reads +37.9 ps of setup at SS and -27.2 ps of hold at FF, and the hold
buffers that close it cost about 49 ps at SS, which leaves setup near
-11 ps (Specification, section Speed grade).

Sign-off allows 31.25 ps of spread at port registers at 625 ps, against
34.5 ps at 689.6 ps.

Timing views
------------

The partitions' timing views for the top are written from
``flow/sdc/LEVEL_views.sdc``. It equals the functional constraints without
the input drivers, because the timing model would count a driver's delay into
every arc.
