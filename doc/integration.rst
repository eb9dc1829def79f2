Integration notes
=================

The parser is handed to chip integration as one hard block, ``parser``,
which is placed once in each of the chip's four pipes. A copy contains its
four lanes and the merge as hardened partitions, routes its signals on M1 to
M7 and brings its supply out on an M8 and M9 mesh. The chip connects each
copy to the pipe's ingress arbiters on the south edge, to match-action
stage 0 on the north edge, and to the clock, reset, register fabric and test
controller on the west edge. The behaviour at the ports is given in the
Interface manual. These notes give what the chip must provide around a copy
and how to use the views that ``make handoff`` writes.

The layout figures below were read from the routed layouts of release
1.2: the base built at commit ``7b8981f`` (final DEFs as in eco/base.sha256)
and the lane as its metal-only ECO left it (doc/eco.rst). The ECO changes
no cell, pin, outline or clock tree of the lane, so its abstract and the
figures of every level stand for both. The slack, clock, IR-drop, power,
MBIST and flat-timing figures come from the release run of commit
``a0590eb`` (``make signoff SIGNOFF_FLAGS=--release``), which found every
level's final DEF equal to the base's and rebuilt none.

Against release 1.1 every level carries spare cells (Specification, section
Spare cells), the lanes are 0.432 um wider and 0.54 um taller, the merge is
1.566 um wider, and the die grows to match, so every coordinate moved. The
pin counts, order and layers, the clock gates, the chains of the lanes and
the merge, and the port budgets did not change. Coordinates are in um with
the origin at the die's south-west corner, and they move whenever the
outline changes.

Outline
-------

The die is a 2:1 rectangle whose core lies 2.16 um inside every edge. The
four lanes stand in a row along the south side of the core, 10.584 um apart,
and the merge sits in the north band between the top's own regions
(Specification, section Floorplan). Rows for the buffers of the die pins lie
between the core's south edge and the lanes, and between the merge and the
core's north edge.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 605.448 x 302.67 um
   * - core
     - 601.128 x 298.35 um
   * - lanes ``u_lane0`` to ``u_lane3``
     - 142.344 x 218.43 um each, at x = 2.16, 155.088, 308.016 and 460.944,
       y = 7.56, with ``u_lane2`` and ``u_lane3`` mirrored (MY)
   * - merge ``u_merge``
     - 178.254 x 58.32 um at x = 213.408, y = 236.928
   * - channel between the lane row and the north band
     - 10.80 um
   * - port rows
     - 5.4 um under the lanes (y = 2.16 to 7.56), 5.262 um over the merge
       (y = 295.248 to 300.51)
   * - signal layers
     - M1 to M7 at the top, M1 to M6 inside the partitions
   * - supply layers
     - M8 and M9 mesh, pins on M9

Pin map
-------

Every signal pin is a rectangle 0.5 um deep at the die edge and as wide as a
wire of its layer (0.024 um on M4 and M5, 0.032 um on M6). The floorplan
scripts place the pins by the rules below, so edges, order and layers stay
when the outline changes, while the coordinates follow the partitions.

* Each stream's pins lie straight below its own lane's pins, on the same M5
  track. In lanes 0 and 1 the order from west to east is ``hdr<i>_data[0]``
  to ``[255]``, ``hdr<i>_last``, ``hdr<i>_length[0]`` to ``[13]``,
  ``hdr<i>_ready``, ``hdr<i>_tenant[0]`` to ``[5]``, ``hdr<i>_valid`` and
  ``hdr<i>_data[256]`` to ``[511]``. Lanes 2 and 3 are mirrored, so their
  order runs from east to west.
* The vector port lies straight above the merge's pins on M5, from west to
  east ``vec_data[0]`` to ``[511]``, ``vec_meta[0]`` to ``[63]``,
  ``vec_valid`` and ``vec_credit``.
* ``clk`` stands alone on the west edge on M4, level with the middle of the
  channel between the lane row and the north band, where the clock trunk
  starts.
* The other west pins are sorted by name and bit from south to north and
  spread evenly from the foot of the north band to the core's north edge,
  alternately on M4 and M6.
* The east edge has no pins.

Each of the 2,718 stream, vector and credit pins meets exactly one buffer of
the top, which stands in the port row at the pin, centred on its track, and
whose other side runs to the partition's pin on the same track. The chip
therefore sees a standard cell at each of these pins and never a
partition's pin. The 581 outputs (``hdr<i>_ready``, ``vec_valid``,
``vec_data``, ``vec_meta``) and the 2,137 inputs each meet one buffer of the
top, ``BUFx2`` at 2,704 of them and ``BUFx3`` or ``BUFx4`` at the rest. No
``HB1xp67`` delay cell is left at these pins. ``vec_credit`` alone has more
than one cell in the port row: the hold buffer meets the pin, an SLVT
``BUFx2`` from the ECO's window step follows it, and the input buffer comes
last, all three SLVT. These cells and the tables below were read from the
top's final DEF and the partitions' abstracts of the base.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span
     - spacing within a group
   * - south
     - 2,140
     - M5
     - x = 3.372 to 602.076
     - 0.24 or 0.288 um (5 or 6 M5 tracks), 0.262 um on average
   * - north
     - 578
     - M5
     - x = 214.62 to 390.444
     - 0.288 or 0.336 um (6 or 7 M5 tracks), 0.305 um on average
   * - west
     - 282
     - M4 and M6 alternately, ``clk`` on M4
     - y = 231.372 (``clk``), 236.892 to 300.396
     - 0.18 to 0.276 um, 0.227 um on average
   * - east
     - 0
     -
     -
     -

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - pins
     - span
   * - south
     - stream 0 (``hdr0_*``), controls at 70.428 to 76.236
     - 535
     - x = 3.372 to 143.292
   * - south
     - stream 1 (``hdr1_*``), controls at 223.356 to 229.164
     - 535
     - x = 156.3 to 296.22
   * - south
     - stream 2 (``hdr2_*``), controls at 376.284 to 382.092
     - 535
     - x = 309.228 to 449.148
   * - south
     - stream 3 (``hdr3_*``), controls at 529.212 to 535.02
     - 535
     - x = 462.156 to 602.076
   * - north
     - ``vec_data``, ``vec_meta``, ``vec_valid``, ``vec_credit``
     - 578
     - x = 214.62 to 390.444
   * - west
     - ``clk``
     - 1
     - y = 231.372
   * - west
     - AXI4-Lite (``axi_*``) with ``axi_phase``
     - 115
     - y = 236.892 to 262.764
   * - west
     - ``bist_done``, ``bist_fail``, ``bist_mode``, ``rst_n``, ``scan_en``
     - 5
     - y = 262.992 to 263.888
   * - west
     - ``scan_in[0]`` to ``[79]``
     - 80
     - y = 264.108 to 282.0
   * - west
     - ``scan_out[0]`` to ``[79]``
     - 80
     - y = 282.252 to 300.176
   * - west
     - ``test_mode``
     - 1
     - y = 300.396

Release 2.0 drops into release 1.2's place in the chip's floorplan. The
die outline, every die pin (name, direction, layer, shape, location and
orientation) and the ``VDD`` and ``VSS`` pins on the M9 straps, where the
chip's grid lands, are release 1.2's. views/pins/parser.release-1.2.tsv
lists them, generated by flow/checks/die_pins.py from release 1.2's routed
top (commit ``a0590eb``): 3,000 signal pins and 221 straps of 1.6 um (110
``VDD``, 111 ``VSS``) on a die of 605.448 x 302.67 um. ``make
die-pins-check`` compares the top's final DEF with that list and fails on a
moved, added or missing pin, a changed strap or a changed outline. The
top's floorplan places every die pin from the same list, so the pinout does
not follow the partitions' pins when their outlines change. The
partitions' outlines and pins, the straps on M8 and below and the vias are
not held and may change between releases.

Abutment
--------

The top's abstract obstructs M1 to M9 and the threshold-voltage implant
layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP) over the whole outline, as read
from the abstract itself. No chip wire can therefore cross a copy, and nets
between pipes must run around the copies.

The south edge abuts the pipe's ingress arbiters, whose stream pins must meet
the parser's on the same M5 tracks. The north edge faces stage 0 across the
pipe's spine. The west edge needs room for the wiring of its 282 pins, which
lie within 72 um of the north-west corner. The east edge has no pins, so it
is the only edge at which two copies can abut, one of them mirrored (MY) so
that both west edges stay free. Four copies can thus form two abutted pairs
at most.

The supply straps of the top stop 2.151 um inside the south and north edges.
The outermost strap is VSS on both sides, with its edge 6.36 um from the west
edge and 3.488 um from the east edge. Two copies abutted at their east edges
therefore put VSS beside VSS, 6.976 um apart, and the 5.4 um strap pitch does
not continue across the joint.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - provided by the chip
     - inside the parser
   * - ``clk``
     - 689.6 ps (1.45 GHz at SS, 0.63 V, 100 C) in ``func`` and ``mbist``,
       10 ns in ``shift``
     - every register of every level, 20 ps setup and 8 ps hold uncertainty
   * - AXI4-Lite master clock
     - ``clk`` divided by two in the chip's clock controller, with its phase
       on ``axi_phase``
     - ``axi_clk``, a clock gate in the top generated from ``clk`` (edges 1,
       2 and 5, 1379.2 ps)

From release 2.0 the parser comes in two speed grades sorted at test, on one
layout: ``clk`` at 689.6 ps (1.45 GHz) and at 625 ps (1.6 GHz), both at SS,
0.63 V and 100 C, with ``axi_clk`` at twice the period and ``shift`` at
10 ns in both. At 625 ps the header streams keep 43.51% of the period
outside the die (271.9 ps), the vector out and the credit return 65.26%
(407.9 ps), and the AXI4-Lite and test pins 50%, the same shares as at
689.6 ps (Partition budgets, section 1.6 GHz speed grade). The hand-off
gives each level's constraints of every mode at both grades:
``LEVEL_MODE.sdc`` at 689.6 ps and ``LEVEL_MODE_1g6.sdc`` at 625 ps, as the
timer resolved them on the routed layout, and ``make handoff-check`` reads
clk's period in each. Release 2.0 is not signed off yet: the lane meets
625 ps, but the merge and the top are built at 689.6 ps, since the credit
return has no window at 625 ps at the die pin, and they miss 625 ps by
12.3 ps and 14.3 ps on the layout of commit ``1909ef3`` (Specification,
section Speed grade).

``axi_phase`` is high in each ``clk`` cycle that ends on a rising edge of the
master's divided clock, and it must alternate in every cycle, reset
included. The parser registers it and opens its clock gate on exactly those
edges, so ``axi_clk`` rises together with the master's clock after any reset
(Specification, section Clocks). The master's clock must come from the same
source as ``clk`` and be timed with it, since the parser has no asynchronous
crossing. In ``shift``, ``test_mode`` holds the gate open and ``axi_clk``
equals ``clk``.

The top's clock trunk runs from the ``clk`` pin along the channel and taps
each partition's clock pin. Each partition's mean clock arrival at its own
registers, on its routed and extracted layout, is written beside its views
(``LEVEL.CORNER.latency``, below from the base build and equal for the lane
after its ECO), and the trunk is balanced against the SS and FF figures, so that the registers of every level meet the clock together.
Clock gates (``ICGx1``) drive parts of the trees inside the levels: 73 in
each lane, 11 in the merge and the ``axi_clk`` gate in the top, as counted
in the final netlists. The figures below include them.

.. list-table::
   :header-rows: 1

   * - level
     - SS
     - TT
     - FF
   * - lane, from its clock pin
     - 276.0 ps
     - 205.7 ps
     - 165.6 ps
   * - merge, from its clock pin
     - 215.2 ps
     - 158.1 ps
     - 125.6 ps

Every port delay of the parser counts from the mean clock arrival at its own
registers, not from the ``clk`` pin (Partition budgets). In the top's run of
the release run of commit ``a0590eb`` these arrivals, counted from the
``clk`` pin in ``func``, were as follows.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 608.6 ps
     - 455.6 ps
     - 367.4 ps
   * - ``axi_clk``
     - 746.2 ps
     - 557.2 ps
     - 448.1 ps

The same run read a spread of at most 2.5 ps between the ``clk`` port
registers and their mean at SS (34.5 ps allowed), 1.7 ps for ``axi_clk``
(69.0 ps allowed), and a clock slew of at most 31.8 ps at TT (60 ps
allowed). In ``shift`` the mean arrival at SS is 617.5 ps.

The budgets below hold only when the chip's registers on the other side of a
port (arbiters, stage 0, the AXI4-Lite master, the test controller) are
clocked at the same arrival. Any skew between the two comes out of the
outside budget.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max and min
     - driver or load
   * - ``hdr<i>_valid``, ``_last``, ``_data``, ``_tenant``, ``_length``
     - ``clk``
     - 300 ps, 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``hdr<i>_ready``
     - ``clk``
     - 300 ps, 0
     - 5 fF
   * - ``vec_valid``, ``vec_data``, ``vec_meta``
     - ``clk``
     - 450 ps, 0
     - 10 fF
   * - ``vec_credit``
     - ``clk``
     - 450 ps, 0
     - ``BUFx4_ASAP7_75t_R``
   * - AXI4-Lite inputs and outputs
     - ``axi_clk``
     - 689.6 ps, 0
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``axi_phase``, ``bist_mode``, ``test_mode``, ``scan_en``,
       ``scan_in``, and ``bist_done``, ``bist_fail``, ``scan_out``
     - ``clk``
     - 344.8 ps, 0
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - every pin but ``rst_n``, in ``shift``
     - ``clk`` at 10 ns
     - 5 ns, 0
     - ``BUFx4_ASAP7_75t_R``, 5 fF (10 fF on the vector)
   * - ``rst_n``
     - none
     - at most 689.6 ps from the pin to the synchronizer, no hold check
     - ``BUFx4_ASAP7_75t_R``

Inside the die, the top keeps 60 ps of each stream and vector budget for its
port buffer and wire, and the partitions take the rest (Partition budgets,
section Top).

Reset
-----

``rst_n`` is asynchronous and active low. The top synchronizes it and sends a
registered synchronous reset to every level, so the whole parser enters and
leaves reset on one cycle, four ``clk`` edges after ``rst_n`` changes, or five
when the change falls close to an edge. The chip resets a copy as follows.

#. Keep ``clk`` running and ``axi_phase`` alternating for the whole reset,
   because the registers are reset synchronously and those of the AXI4-Lite
   slave only on ``axi_clk`` edges.
#. Hold ``rst_n`` low for at least 16 ``clk`` cycles (eight ``axi_clk``
   cycles). ``bist_mode`` may change only in reset.
#. Release ``rst_n``. The parser accepts no transfer before the fourth rising
   edge of ``clk`` after ``rst_n`` rises. ``hdr<i>_ready`` (in functional
   mode), ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high by the
   tenth, whether or not a transfer is offered.
#. Write ``CREDIT_LIMIT``, the length rules and the widths again before
   traffic, because a reset returns them to zero. The tenant table, the
   transition banks and the extract instructions keep their contents, except
   after a march.

While the parser is in reset, ``hdr<i>_ready``, ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and
``vec_valid`` are low, and ``vec_credit`` is ignored. Packets in flight are
lost without a vector (Specification, section Reset in traffic). The parser
keeps no packet boundary or credit count across its reset, so its neighbours
must not keep theirs either.

.. list-table::
   :header-rows: 1

   * - neighbour
     - during and after the parser's reset
   * - ingress arbiters
     - Reset together with the parser, and send no beat before every one of
       them and the parser has left reset. The parser takes the next beat on
       each stream as the first beat of a packet, so an arbiter must restart
       at a packet boundary.
   * - match-action stage 0
     - Its vector buffer and credit logic are reset together with the parser.
       It returns no credit for a vector received before the reset, because
       the parser's outstanding count restarts at zero.
   * - AXI4-Lite master
     - Holds no transaction to the parser open across its reset, or is reset
       with it. A transaction open when reset starts gets no response.

Credits with stage 0
~~~~~~~~~~~~~~~~~~~~

The vector port has no ready. Stage 0 must take a vector in every cycle in
which ``vec_valid`` is high, and it returns one credit in each cycle in which
it drives ``vec_credit`` high. The parser counts the vectors sent minus the
credits returned and sends only while that count is below ``CREDIT_LIMIT``,
which software sets to stage 0's buffer depth (at most 255).

* ``CREDIT_LIMIT`` is 0 after reset, so no vector leaves until it is
  written. A stream then stalls once its 32 reorder entries are taken and
  its lane's buffers are full.
* A credit returned with nothing outstanding is ignored. A credit in a
  cycle in which a vector is sent counts for that vector.
* From the eighth ``clk`` cycle after the write response of
  ``CREDIT_LIMIT``, ``vec_valid`` follows the new limit. With more vectors
  outstanding than the new limit, sending stops until enough credits have
  returned.
* A read of ``CREDIT_OUTSTANDING`` returns the count of vectors and credits
  seen at the ports up to two ``clk`` cycles before its read address is
  accepted.

The register addresses and fields are in Interface, section Register map,
and the port rules in Interface, section Vector out.

Supply and power
----------------

The supply pins are the top's M9 straps, which run north to south over the
core. Each VDD strap lies 2.6 um east of a VSS strap. The straps below were
read from the top's final DEF of the base.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - centres
     - extent
   * - ``VDD``
     - 110
     - 1.6 um
     - x = 9.76 to 598.36, every 5.4 um
     - y = 2.151 to 300.519
   * - ``VSS``
     - 111
     - 1.6 um
     - x = 7.16 to 601.16, every 5.4 um
     - y = 2.151 to 300.519

Below them the top's M8 straps, also 1.6 um wide and 5.4 um apart for each
net, run east to west over the whole core (VDD at y = 9.76 to 295.96, VSS at
y = 7.16 to 298.76), with one strap of 0.4 um for each net over the south
port row (VDD at y = 3.556, VSS at y = 4.036). Over the partitions, M7 straps of 0.544 um every 1.8 um
meet every M6 pin strap of the partition below.

The static IR-drop target is 3% a rail, measured from ideal supplies at the
M9 straps. The specification gives all of it to the parser's own levels, 2%
to the top's grid and 1% to each partition's grid, since their drops add
(Specification, section Power and IR drop). No part of the 3% is left for the
chip's grid, so any drop between the chip's supply and the M9 straps comes
on top of the parser's and must be budgeted by the chip. Each partition's run
feeds the partition from its own M6 pin straps, and the top's run feeds the
die from the M9 straps.

.. list-table::
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - limit
   * - lane
     - 0.61% (4.25 mV)
     - 0.74% (5.19 mV)
     - 1%
   * - merge
     - 0.59% (4.15 mV)
     - 0.50% (3.47 mV)
     - 1%
   * - top
     - 1.96% (13.7 mV, over ``u_merge`` at (302.54, 265.91))
     - 0.83% (5.8 mV, over ``u_merge`` at (302.54, 265.52))
     - 2%

Every level meets its share, but the top's ``VDD`` keeps only 0.04 points
of its 2%. The top's run takes in the partitions' currents from their own
runs. Added
worst to worst, the top and a partition come to at most 2.56% on ``VDD``
and 1.58% on ``VSS``, both with a lane, against the 3% of a rail. The
project's own target check (``make targets-check``), which adds each
partition's drop to the top's, passes on the release run, with the base lane
and with the lane after its ECO.

The parser takes 599.4 mW at TT (0.70 V, 25 C), with the activity of the
bench's sustained workload (``test=workload``, four streams saturated, 1.000
packets a cycle) in a run of 3,591 ns. The figures below are the sums over
the instances of each level's run in the release run of commit ``a0590eb``,
as flow/checks/power_classes.py adds them from the run's power report. The
total that the sign-off command prints (771.4 mW for the top's run) counts
the standard cells twice and is not used. The 7,260 spare cells of the
parser take 0.64 uW, all of it leakage. The runs of the lane after its ECO
and of the top with that lane give the same figures to within 0.01 mW.

.. list-table::
   :header-rows: 1

   * - part
     - power
   * - lane, from its own run
     - 125.7 mW each, 502.6 mW for four
   * - merge, from its own run
     - 82.3 mW
   * - top logic and tenant table, from the top's run
     - 14.4 mW
   * - parser
     - 599.4 mW
   * - parser outside the macros
     - 150.1 mW

The activity comes from a simulation without cell delays, so glitch power is
left out. The macros' power comes from the kit's Liberty and the
specification's figure for each macro, so the power and the IR drop are
estimates.

Test
----

The test pins are listed in Interface, section Test and MBIST. The chip's
test controller sets the mode with three pins, of which ``bist_mode`` is
static.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
   * - ``func``
     - 689.6 ps
     - 0
     - 0
     - 0
   * - ``mbist``
     - 689.6 ps
     - 0
     - 0
     - 1
   * - ``shift``
     - 10 ns (100 MHz)
     - 1
     - 1
     - 0

MBIST
~~~~~

One controller in the top runs March C- on all 70 macros in parallel at the
core clock. The MBIST list, views/mbist/mbist_list.tsv in the repository
(also in the top's hand-off folder), gives for each macro its instance,
partition, macro type, words, bits and size, its collar, its fail bit, and
the register, address and bit at which that fail bit is read. ``make
mbist-list`` writes it from the final netlists. The march is run as follows.

#. Reset the parser as under Reset, with ``bist_mode`` at 1 and
   ``test_mode`` and ``scan_en`` at 0.
#. Release ``rst_n``. The march starts in the first cycle after reset. In
   this mode ``hdr<i>_ready`` and ``vec_valid`` stay low, and the AXI4-Lite
   slave works.
#. Wait for ``bist_done``, or poll ``STATUS`` (0x0008) until bit 1 reads 1.
   The march took 2,599 ``clk`` cycles from the release of ``rst_n`` to
   ``bist_done`` on the RTL (bench ``test=mbist``) in every level's run of
   the release run of commit ``a0590eb``, against the specification's limit
   of 20,000. At 1.45 GHz that is 1.79 us. Each level's run, the lane's after
   its ECO included, passed ``test=mbist`` on that level's synthesized and
   final netlists.
#. Read ``bist_fail`` while ``bist_done`` is high, or ``STATUS`` bit 2. The
   fail bit of each macro is in ``BIST_FAIL0`` (0x0024), ``BIST_FAIL1``
   (0x0028) and ``BIST_FAIL2`` (0x002C), numbered as in Interface, section
   Test and MBIST, and listed in the MBIST list.
#. To run the march again, write 1 to ``BIST_CTRL`` (0x0020). This clears
   the fail bits and lowers ``bist_done``.
#. Return to functional mode through a reset with ``bist_mode`` at 0, and
   write every table again, because the macros keep the march's last data.

``test_mode`` must stay low during a march, since the collars hold every
macro's enables low while it is high.

Scan
~~~~

Every level is full scan. Each of the 80 chains stays inside its own level
and has its own ``scan_in`` and ``scan_out`` pin. ``scan_in``, ``scan_out``
and ``scan_en`` are not registered in the top. Two kinds of list describe the
chains, both in views/scan/ of the repository and in the hand-off folders.
The chain list of each level, LEVEL.chains.tsv, gives every flop's chain,
position and inversion, and ends each chain with its ``scan_out`` port. The
chain list of the die, chains.tsv, gives one line for each of the 80 chains:
its partition and instance, its number within the level, its ``scan_in`` and
``scan_out`` pins, its length, whether ``scan_out`` is inverted, and its first
and last flop. ``make scan-list`` writes it from the final netlists and the
chain lists of the levels, and ``make scan-list-check`` traces every chain
through the final netlists.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops a chain
     - chains with an inverted ``scan_out``
   * - lane *i*
     - 16
     - 16\ *i* to 16\ *i* + 15
     - 1,067 or 1,068
     - 4
   * - merge
     - 8
     - 64 to 71
     - 940 or 941
     - 5
   * - top
     - 8
     - 72 to 79
     - 214 or 215
     - 4

A lane's chain *c* is on bit 16\ *i* + *c* in each of the four copies. The
chains are stitched from each flop's inverted output to the next scan input,
so data inverts at every stage. Within a chain, the flops of one clock gate,
or of the ungated clock, follow one another, so a chain passes from one gated
subtree to another only where such a group ends. A chain with an odd number
of flops delivers its data inverted at ``scan_out``, and the inversion column
of the chain list gives the same for every flop. The spare flip-flops (87 in
each lane, 32 in the merge and 2 in the top) stand outside every chain until
an ECO uses one, and the chain list of the die counts them apart. The lane's
ECO of release 1.2 took no spare flip-flop, and the chain lists hold on its
final netlist as on the base's.

Shifting is done with ``test_mode`` and ``scan_en`` at 1, ``bist_mode`` at 0
and ``clk`` at 100 MHz. A full load takes 1,068 shift cycles, 10.68 us. The
collars hold the macros' enables low, so the macros take no part in the
chains and keep their contents. ``make scan-shift`` shifts every chain of the
three final netlists at 100 MHz from a random start state with ``rst_n``
held high. The constraints time shift only, and no mode covers a capture
cycle (``test_mode`` at 1, ``scan_en`` at 0), so capture timing was not
checked.

Hand-off views
--------------

``make handoff`` writes the views of every level to build/handoff/LEVEL/,
for ``parser_lane``, ``parser_merge`` and ``parser``. ``make
handoff-parser`` writes one level. Each target first brings that level's
views up to date, so a level whose layout is out of date is rebuilt through
the layout flow before its views are written. ``make handoff-check`` checks
that every file below is present and matches the manifest, that the abstract
and the Liberty models have exactly the netlist's ports, that the proven
netlist is the final one, and that the parasitics, constraints and GDS belong
to the level.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - LEVEL.gds
     - final layout, in the top's case with the partitions' layouts
   * - LEVEL.lef
     - abstract with outline and pins, obstructed over the whole outline on
       M1 to M6 in a partition and M1 to M9 at the top, and on the
       threshold-voltage implant layers
   * - LEVEL.slow.lib, LEVEL.typical.lib, LEVEL.fast.lib
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), in ``func``
   * - LEVEL.v
     - final netlist with scan chains
   * - LEVEL.equiv.v
     - the final netlist as the equivalence proof read it, with ``scan_out``
       taken off the ports and without fill and tap cells
   * - LEVEL.spef
     - parasitics extracted from the final layout, for every corner, since
       the kit's extraction rules hold a single model
   * - LEVEL_func.sdc, LEVEL_mbist.sdc, LEVEL_shift.sdc
     - constraints of each mode, written out by the timer with propagated
       clocks
   * - LEVEL_ports.sdc
     - the level's port budgets as written, before the timer resolves them
   * - partition_budgets.rst
     - the Partition budgets manual
   * - LEVEL.chains.tsv
     - the level's chain list
   * - mbist_list.tsv, chains.tsv
     - at the top only, the MBIST list and the chain list of the die
   * - MANIFEST.sha256
     - checksum of every file above

In release 1.2 the lane's folder holds the lane as its metal-only ECO left
it (layout, netlist, parasitics, abstract and models), and the top's GDS
holds that lane's layout. The merge's folder and the rest of the top's are
the base's. The folders of the release build were written after the last
layout of every level, and ``make handoff-check`` passes on them. The chain
lists in views/scan/ come from the final stitch of every level.

The kit's memory macros have no layout, so every GDS holds them as empty
cells under their own names. The top's netlist and parasitics stop at the
partitions' pins, and a flat timing run reads the partitions' own netlists
and parasitics beside them.

Timing models
~~~~~~~~~~~~~

The models are written from the routed layout with propagated clocks and
no source latency. They are meant for timing the chip in ``func``, and they
leave the following out or treat it as noted.

* Clock latency is inside the model. Every clock-to-output arc and every
  setup and hold table counts from the ``clk`` pin and includes the level's
  own clock tree, whose minimum and maximum insertion delays are given as
  clock-tree arcs of ``clk``. The chip must not add that delay again as a
  latency on the pin, and balances its own tree at the pin against those
  arcs. For a rising ``clk`` with an input transition of 0, the top's slow
  model gives 545 ps as the minimum and 717 ps as the maximum.
* The models hold no input driver, so the chip's drivers and loads are
  added by the chip's timer as for any cell.
* The models were written with the 5% OCV derate of cells and nets in force.
  It is contained in the setup and hold tables of the inputs, but not in the
  clock-to-output arcs or the clock-tree arcs. The chip's own cell-delay
  derate must therefore be applied to the models as to any cell, and no
  derate to their checks.
* The memory macros have typical views only. Every level's constraints
  derate them by 10% (0.90 early, 1.10 late) at SS and FF in place of slow
  and fast views. The ports are registered inside the parser, so the paths
  through the macros lie inside the levels, where each level closed them
  against the derated views. Those results are estimates.
* The constraints that the models are written from leave out the functional
  mode's exclusion of setup on scan paths (from ``scan_in``, to ``scan_out``
  and into the registers' scan inputs). The models therefore time those
  paths at 689.6 ps. The top's slow model states a minimum period of
  802.8 ps on ``clk`` (typical 547.3 ps, fast 498.7 ps). The partitions' slow
  models state 680.2 ps (lane) and 649.3 ps (merge), below the period. The
  chip must exclude setup on the parser's scan paths in ``func`` as the
  parser's own constraints do, and must not read the slow model's minimum
  period as a limit on ``clk``.
* Only ``func`` is modelled (``test_mode``, ``scan_en`` and ``bist_mode`` at
  0). ``mbist`` and ``shift`` are timed from the netlists, the parasitics and
  the constraints of those modes in the hand-off.

Sign-off results
----------------

The release run of commit ``a0590eb`` (``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone) read ``SIGNOFF PASS`` with the
release bars at every level: 29 checks passed for the lane and the merge,
and 30 for the top. The lane after its ECO (signoff/parser_lane_eco.toml)
passed 30 checks in the same run, its frozen check among them, and so did
the top with that lane (signoff/parser_eco.toml), with exactly the base
top's slack and IR drop. Each level was timed with extracted parasitics and
the 5% derate in every mode at SS, TT and FF, the top with the partitions'
timing views in place of their netlists. The table gives the worst slack of each level, register and port
checks together, in ps.

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - lane, ``func`` and ``mbist``
     - 11.4
     - 18.1
     - 73.4
     - 10.0
     - 91.6
     - 5.0
   * - lane, ``shift``
     - 2,046.8
     - 18.1
     - 2,174.7
     - 10.0
     - 2,236.1
     - 5.0
   * - merge, ``func`` and ``mbist``
     - 9.3
     - 5.8
     - 44.6
     - 6.5
     - 65.2
     - 1.7
   * - merge, ``shift``
     - 2,162.3
     - 5.8
     - 2,253.3
     - 6.5
     - 2,305.7
     - 1.7
   * - lane after its ECO, ``func`` and ``mbist``
     - 11.3
     - 18.1
     - 73.8
     - 10.0
     - 91.6
     - 5.0
   * - lane after its ECO, ``shift``
     - 2,046.8
     - 18.1
     - 2,173.6
     - 10.0
     - 2,236.3
     - 5.0
   * - top, ``func`` and ``mbist``
     - 16.0
     - 12.5
     - 68.8
     - 8.0
     - 100.7
     - 1.7
   * - top, ``shift``
     - 596.2
     - 17.2
     - 628.7
     - 13.5
     - 644.2
     - 6.7

The worst setup and hold paths of the top in ``func`` and ``mbist`` run
from the ``vec_credit`` pin to the merge's ``vec_credit`` pin at every
corner, and the merge's own worst hold at FF continues that path into its
``credit_pin`` register.

Flat timing across the levels (``make flat-timing``) read the release run's
netlists and extraction of every level and passed, with the base lane and
with the lane after its ECO. Its worst paths in ``func`` and ``mbist`` also
run from ``vec_credit`` into the merge's ``credit_pin`` register. Worst
slack in ps:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - with the lane after its ECO
     - the top's own
   * - setup, ``func`` and ``mbist``, SS
     - 10.2
     - 9.0
     - 16.0
   * - hold, ``func`` and ``mbist``, FF
     - 3.1
     - 4.1
     - 1.7
   * - setup and hold, ``shift``, SS and FF
     - 596.3, 3.9
     - 596.3, 3.2
     - 596.2, 6.7

Open items
----------

Every level, the lane after its ECO and the top with that lane pass their
runs in the release run of commit ``a0590eb`` with the release bars. The
collar rule (``make collar-check``), the target checks and flat timing pass
on that run, for the base and with the lane after its ECO, and
``test=depth0`` passes on the ECO lane's final netlist beside the merge's
and the top's. None of the items below fails sign-off, but each is a thin
margin.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - hold at ``vec_credit``
     - +1.7 ps at FF in the merge (into ``credit_pin``) and in the top (at
       the merge's pin), the thinnest figures of the three levels
   * - the top's ``VDD`` drop
     - 1.96% over the merge against 2%
   * - die area
     - 183,251 um², 1,749 um² under the top's goal of 185,000 um² (Design
       review, case FP-6, accepted)

The hold at ``vec_credit`` lies at a die pin, so the chip must keep the
budget's minimum input delay of 0 there exactly. The top's own run leaves
only 12.5 ps at SS, 8.0 ps at TT and 1.7 ps at FF beyond it.
