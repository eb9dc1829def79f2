Timing study at 625 ps
======================

The 1.6 GHz speed grade times ``clk`` at 625.0 ps at SS (0.63 V, 100 C),
with hold at FF, 20 ps of setup and 8 ps of hold uncertainty, AXI4-Lite at
1,250 ps and scan shift unchanged. This record builds every level of the
current design at that period, times it from placement to routing, and
sorts the worst paths by class to show what limits each class. It
decides nothing. It gives the options for each class and the figures that
decide between them.

The port budgets that are absolute numbers in flow/sdc/\*_ports.sdc (360,
470, 510 and 540 ps in the partitions, 300 and 450 ps at the die) were used
as written. Each of them leaves 64.6 ps less inside its level than at
689.6 ps, so the port figures say more about the budgets than about the
logic. Where a port class is judged, its slack is also given at the same
share of the period, which adds 9.37% of the budget (44.0 ps at 470 ps).
Figures on paths into or out of a memory macro rest on the macros' typical
views derated by 10% and are estimates.

Build
-----

Every level was built from commit ``4f6c132`` in an empty build folder, one
make call at a time, the lane with 8 threads, the merge with 4 and the top
with 8::

  make place-parser_lane CORE_PERIOD_PS=625
  make place-parser_merge CORE_PERIOD_PS=625
  make cts-parser_merge grt-parser_merge CORE_PERIOD_PS=625
  make cts-parser_lane grt-parser_lane CORE_PERIOD_PS=625
  make views-parser_lane CORE_PERIOD_PS=625
  make views-parser_merge CORE_PERIOD_PS=625
  make place-parser grt-parser CORE_PERIOD_PS=625
  make route-parser CORE_PERIOD_PS=625

Every stage converged. Each stage's SDC holds ``create_clock -period
625.0000``, the detailed router ended with 0 violations at every level, and
the top's tree balanced its six register groups to within 5.3 ps (628.7 ps
at ``u_lane3`` to 634.0 ps at ``u_merge``). The whole build took about 20
minutes. The last call routed the top as well, because the top repairs hold
only in its ECO on the routed database (``HOLD_SLACK_MARGIN`` of -200 ps
before it).

Each stage database was timed by runs/probes/speed_grade_timing.tcl under
the layout flow's own ``run`` target, so that it loaded with the flow's two
corners, the stage's SDC and the flow's parasitics. The lane after global
routing, for example, with ``OPENROAD_EXE`` as tools/tools.mk sets it::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=build/flow/parser_lane/config.mk \
    WORK_HOME=build/parser_lane RESULTS_DIR=build/parser_lane/results \
    OBJECTS_DIR=build/parser_lane/objects LOG_DIR=$OUT REPORTS_DIR=$OUT \
    ASAP7_USE_VT="LVT RVT SLVT" NUM_CORES=4 run \
    RUN_SCRIPT=runs/probes/speed_grade_timing.tcl STUDY_STAGE=5_1_grt \
    STUDY_SDC=5_1_grt.sdc STUDY_RC=global_routing STUDY_CLOCK=propagated \
    STUDY_OUT=$OUT

.. list-table::
   :header-rows: 1

   * - stage in this record
     - database and SDC
     - clock
     - parasitics
   * - placement
     - ``3_6_place_repair_timing``, ``3_place.sdc``
     - ideal
     - placement estimate
   * - tree
     - ``4_cts``, ``4_cts.sdc`` (after the tree's hold repair)
     - propagated
     - placement estimate
   * - global route
     - ``5_1_grt``, ``5_1_grt.sdc``
     - propagated
     - global-route estimate
   * - routed
     - partitions ``6_final``, top ``5_4_eco``, with their SDC
     - propagated
     - the flow's extraction (``6_final.spef``, ``5_4_eco.spef``)

The script takes each endpoint's worst path at SS for setup and at FF for
hold and puts it in a class by its start and end.

.. list-table::
   :header-rows: 1

   * - class
     - paths
   * - ``loop L0`` to ``loop L4``
     - the lane's parse loop, by the stage register that ends the path
   * - ``loop L2 bank address``, ``loop L3 bank read``
     - into and out of the four transition banks
   * - ``extractor funnel``, ``extractor placement``
     - into the field windows, shifts and fields (L1, L2), and into
       ``data4`` and ``mask4`` (L3)
   * - ``extractor vector-buffer write``
     - into the eight vector-buffer macros
   * - ``read`` or ``write`` and a macro
     - other macro reads and writes, by master
   * - ``collar``, ``test fabric``
     - into or out of a collar's registers, and from the registered MBIST
       fabric at the pins
   * - ``in`` or ``out`` and a port group
     - ports by group (``hdr``, ``tenant``, ``cfg``, ``vec``, ``lane``,
       ``free``, ``bist``, ``scan``, ``axi``), and ``reset`` from ``rst_n``
   * - ``from`` or ``to`` a partition
     - the top's paths through a partition's pins, by pin group
   * - ``logic`` and a unit
     - other registers, by their first level of hierarchy
   * - ``scan input``
     - into a scan input

At placement the scan inputs still join D, and the placed SDC lacks the
false path on ``*/SI`` (the scan flops are swapped in after the constraints
are read), so setup into SI is counted apart there and left out of every
total.

Headline figures
----------------

Setup is taken at SS over 19,840 endpoints in the lane, 8,851 in the merge
and 7,359 in the top, and hold is the worst endpoint at FF. The top's hold
before its routed stage comes before its hold repair.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - under 0
     - under -20
     - under -40
     - under -65
     - hold (ps)
   * - lane
     - placement
     - +14.4
     - 0
     - 0
     - 0
     - 0
     - 0
     - +1.7
   * - lane
     - tree
     - -26.1
     - -4,230.6
     - 612
     - 12
     - 0
     - 0
     - -5.7
   * - lane
     - global route
     - -28.0
     - -2,478.3
     - 448
     - 14
     - 0
     - 0
     - -7.8
   * - lane
     - routed
     - -11.0
     - -2,066.2
     - 459
     - 0
     - 0
     - 0
     - -10.8
   * - merge
     - placement
     - -5.4
     - -5.4
     - 1
     - 0
     - 0
     - 0
     - +4.8
   * - merge
     - tree
     - -37.8
     - -21,834.5
     - 1,261
     - 579
     - 0
     - 0
     - -18.6
   * - merge
     - global route
     - -47.2
     - -41,723.3
     - 2,938
     - 675
     - 83
     - 0
     - -17.3
   * - merge
     - routed
     - -64.9
     - -26,994.0
     - 2,382
     - 556
     - 2
     - 0
     - -9.4
   * - top
     - placement
     - +8.3
     - 0
     - 0
     - 0
     - 0
     - 0
     - +10.4
   * - top
     - tree
     - -57.9
     - -16,985.0
     - 981
     - 559
     - 1
     - 0
     - -104.2
   * - top
     - global route
     - -46.2
     - -8,267.4
     - 1,114
     - 2
     - 2
     - 0
     - -113.9
   * - top
     - routed
     - -67.7
     - -21,097.7
     - 585
     - 578
     - 110
     - 1
     - -1.4

Almost all of it is at the ports. After global routing, 385 of the lane's
448 failing endpoints are its vector outputs, 2,334 and 577 of the merge's
2,938 are its lane inputs and vector outputs, and 536 and 577 of the top's
1,114 are the die's header inputs and vector outputs. The classes inside the
levels miss by at most 14.1 ps after global routing (the lane's L1) and by
at most 5.1 ps after routing.

Cells and threshold voltage
---------------------------

Standard cells are counted as the SLVT target counts them, without taps,
fillers, decaps and spares. The whole parser has four lanes.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placement
     - tree
     - global route
     - routed
   * - lane
     - 49,449 (5.11%)
     - 53,628 (16.77%)
     - 58,047 (8.03%)
     - 59,329 (10.62%)
     - 59,331 (10.57%)
   * - merge
     - 16,871 (1.77%)
     - 21,935 (17.73%)
     - 25,610 (14.91%)
     - 26,668 (14.91%)
     - 26,725 (14.68%)
   * - top
     - 5,275 (1.19%)
     - 11,045 (8.50%)
     - 11,161 (10.12%)
     - 13,205 (18.33%)
     - 13,940 (17.39%)
   * - whole parser
     - 219,942 (4.76%)
     - 247,492 (16.48%)
     - 268,959 (8.77%)
     - 277,189 (11.40%)
     - 277,989 (11.31%)

The layout added 9,882 cells to the lane (4,573 hold buffers, 1,871
``rebuffer``, 1,103 ``load_slew``, 866 tree cells, 1,244 port buffers, 124
``remap``), 9,854 to the merge (4,380 hold buffers, 2,940 port buffers,
1,404 ``rebuffer``, 349 tree cells) and 8,665 to the top (2,484
``load_slew``, 2,941 port buffers, 2,197 ``rebuffer``, 732 hold buffers).
Placement and its repair added 4,179 cells to the lane, 5,064 to the merge
and 5,770 to the top, the tree and its hold repair 4,419, 3,675 and 116,
and global routing 1,282, 1,058 and 2,044.

The SLVT share falls at the tree because the repair there sizes the whole
level, not only the failing paths. In the lane it resized 29,807 cells, 24,922
of them to another threshold voltage, removed 1,955 buffers and inserted
1,060 (logs/4_1_cts.log of the lane).

After routing the whole parser has 31,427 SLVT cells, where the 32% cap
allows 88,956. Every level has room (lane 12,716 cells, merge 4,629, top
2,037).

Lane
----

Setup at SS and hold at FF per class inside the lane, in ps. The number in
brackets counts failing endpoints after global routing.

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - tree
     - global route
     - routed
     - hold, tree
     - hold, routed
   * - loop L0
     - +41.0
     - -13.0
     - +4.3
     - +22.1
     - +23.4
     - +21.9
   * - loop L1
     - +23.4
     - -3.6
     - -14.1 (1)
     - -5.1
     - +18.3
     - +20.9
   * - loop L2
     - +97.6
     - +18.2
     - +1.9
     - +30.7
     - +18.8
     - +19.7
   * - loop L2 bank address
     - +25.1
     - +13.6
     - +0.5
     - +22.3
     - +30.9
     - +31.4
   * - loop L3 bank read
     - +42.3
     - -4.6
     - -0.9 (3)
     - +14.3
     - –
     - –
   * - loop L3, other
     - +363.5
     - +320.7
     - +326.8
     - +328.8
     - +18.4
     - +19.5
   * - loop L4
     - +41.1
     - +18.7
     - +21.1
     - +28.1
     - +14.3
     - +16.0
   * - extractor funnel
     - +31.4
     - +10.7
     - -10.6 (2)
     - +16.2
     - +28.0
     - +22.4
   * - extractor placement
     - +58.0
     - +49.2
     - +17.3
     - +61.3
     - +46.4
     - +42.9
   * - extractor vector-buffer write
     - +79.5
     - +79.8
     - +0.3
     - +24.8
     - +19.7
     - +21.6
   * - write ``fakeram7_64x256`` (header buffer)
     - +73.5
     - 0.0
     - +5.0
     - +28.9
     - +20.6
     - +18.9
   * - read ``fakeram7_64x256``
     - +117.0
     - +94.6
     - +90.3
     - +84.5
     - –
     - –
   * - write ``fakeram_256x128`` (extract instructions)
     - +64.8
     - +43.7
     - +2.8
     - +29.3
     - +14.2
     - +23.1
   * - read ``fakeram_256x128``
     - +290.0
     - +267.6
     - +286.2
     - +267.5
     - +166.1
     - +158.6
   * - read ``fakeregfile_64x64`` (vector buffer)
     - +303.7
     - +263.7
     - +240.0
     - +250.0
     - +177.0
     - +175.8
   * - collar
     - +27.6
     - -10.4
     - +9.6
     - +16.1
     - +15.5
     - +14.6
   * - logic ``u_window``
     - +57.7
     - +26.3
     - +11.7
     - +26.3
     - +16.4
     - +24.7
   * - logic ``u_loader``
     - +22.0
     - +6.9
     - +26.9
     - +29.7
     - +26.6
     - +26.5
   * - logic ``u_context``, ``u_stream``, ``u_output``, ``u_config``
     - +66.1
     - +19.0
     - +37.2
     - +43.1
     - +14.2
     - +19.7
   * - scan input
     - –
     - –
     - –
     - –
     - +1.4
     - +5.0

**L1, key and length funnels.** The worst path after global routing runs
from the key's shift amount to the key, through the 544-to-16 funnel. It
has 14 cells, 12 of them SLVT, and 580.5 ps of data. The shift amount's
decode drives 21, 10 and 37 loads before the funnel's muxes, and two cells
near the end are not SLVT::

                  44.3    3.8  353.4 ^ u_loop.key_shift1[8]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
       7    7.3   31.9   58.1  411.5 ^ u_loop.key_shift1[8]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      21   15.5   86.4   54.9  467.1 ^ _054376_/Y (AND2x2_ASAP7_75t_SL)
      10   12.1   71.3   51.5  522.5 ^ _054377_/Y (AND2x2_ASAP7_75t_SL)
      37   27.5   58.7   29.3  557.1 v _054378_/Y (INVx6_ASAP7_75t_SL)
       2    1.3   32.6   64.7  792.8 v _055023_/Y (OA332x1_ASAP7_75t_R)
       1    6.1   69.1   84.2  917.7 v _055025_/Y (OA332x1_ASAP7_75t_L)
                         30.3  938.3   clock reconvergence pessimism
                               -14.1   slack (VIOLATED)

Logic depth and fanout limit it, and the Vt is mostly SLVT already. After
routing the worst L1 path is the length field (``header1[24]`` to
``length_field2[0]``, -5.1 ps). The registers that feed L1 have room in L0,
where ``key_shift1`` is reached with +35.1 ps and ``length_shift1`` with
+146.8 ps after global routing.

**Extractor funnel.** The worst path runs from an extract instruction's
offset bit to a field window. The instruction register drives 23 loads
with 116.6 ps of slew, and the offset decode fans out to 40 and 23 loads,
so 263.2 ps of the 584.4 ps pass before the first mux. Three cells are LVT
and two RVT::

                  43.5    1.9  351.5 ^ u_loop.instruction1[46]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
      23   19.5  116.6  105.4  456.9 ^ u_loop.instruction1[46]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
      40   33.7   80.0   38.4  496.5 v _056819_/Y (INVx6_ASAP7_75t_SL)
      12   10.8   50.4   54.2  554.9 v _056827_/Y (AND2x2_ASAP7_75t_SL)
      23   20.3  114.3   59.3  614.7 ^ _056828_/Y (INVx2_ASAP7_75t_SL)
       1    1.0   27.4   79.2  699.3 ^ _056925_/Y (OA332x1_ASAP7_75t_R)
                               -10.6   slack (VIOLATED)

Fanout of the instruction bits limits it, then Vt. The instruction comes
from the extract macro with +286.2 ps to spare at ``instruction1``, so the
offsets could be decoded before that register.

**L3 bank read.** Macro access is 239.8 ps of the 527.9 ps, and every
logic cell on the path is SLVT. The way-select output then drives 20.3 fF
to the entry register (74.2 ps, 117.5 ps of slew, 13.4 ps of wire)::

                  30.5    5.1  349.5 ^ u_loop.u_bank1.u_macro/clk (fakeram_256x64)
       3    4.3    8.7  239.8  589.3 v u_loop.u_bank1.u_macro/rd_out[16] (fakeram_256x64)
      35   20.2   43.9   35.6  756.3 ^ _052590_/Y (AND2x6_ASAP7_75t_SL)
       1   20.3  117.5   74.2  834.3 ^ _052646_/Y (AO32x2_ASAP7_75t_SL)
                 122.2   13.4  847.7 ^ _052647_/C (AO221x1_ASAP7_75t_SL)
                                -0.9   slack (VIOLATED)

Macro access time and the wire from the banks to ``entry4`` limit it. The
access time is an estimate.

**L2 bank address** (+0.5 ps) has 17 cells, 16 of them SLVT, and the macro's
setup of 50 ps, so logic depth limits it with no Vt left. **L0** (+4.3 ps)
and **L2** (+1.9 ps) carry 8 and 7 LVT cells on their worst paths (the
truncation compare and the header-length adder), so Vt limits them.
**Vector-buffer writes** (+0.3 ps) carry 45.9 ps of wire from ``writes4``
to the eight macros along the north edge and 5 RVT cells. The header buffer
and extract-instruction writes (+5.0 and +2.8 ps) and the collars (+9.6 ps)
close after routing with 16 to 29 ps. The collars' worst path runs from the
header buffer's read data into its collar's compare, so macro access
limits it.

Merge
-----

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - tree
     - global route
     - routed
     - hold, tree
     - hold, routed
   * - logic ``u_credit``
     - +52.7
     - -36.1
     - +8.2
     - +14.5
     - +34.2
     - +34.5
   * - logic ``u_east``
     - +36.9
     - +29.0
     - +8.9
     - +38.8
     - +26.6
     - +27.6
   * - logic ``u_west``
     - +73.6
     - +29.8
     - +34.6
     - +35.9
     - +23.3
     - +25.1
   * - logic ``u_order``
     - +22.9
     - +18.1
     - +18.2
     - +28.9
     - +11.7
     - +25.8
   * - logic ``u_buffer0`` to ``u_buffer3``
     - +92.8
     - +109.6
     - +102.5
     - +93.4
     - +29.1
     - +29.5
   * - logic of the merge's own level
     - +92.1
     - +57.6
     - +56.1
     - +60.8
     - +26.3
     - +26.9
   * - write ``fakeregfile_128x64`` (reorder buffer)
     - +86.5
     - +62.2
     - +7.8
     - +51.6
     - +19.8
     - +21.4
   * - read ``fakeregfile_128x64``
     - +207.1
     - +189.7
     - +184.7
     - +168.5
     - –
     - –
   * - collar
     - +60.9
     - +27.5
     - +25.7
     - +27.3
     - +16.7
     - +20.8
   * - test fabric
     - +78.6
     - +64.9
     - +47.1
     - +73.5
     - +26.7
     - +25.1
   * - scan input
     - –
     - –
     - –
     - –
     - +1.6
     - +2.5

The merge's logic and macros close at 625 ps from global routing on. The
credit logic missed by 36.1 ps at the tree (``reserved`` to ``allow``, 12
cells, 4 LVT and 6 RVT), and the repair at global routing recovered it, so
Vt limits it. The reorder-buffer write (+7.8 ps) runs from
``u_credit.allow`` to the read enables of the nine macros across the merge,
through a ``NOR2x1`` and a ``BUFx2`` that drive 6 and 11 loads with 157.0
and 131.1 ps of slew, so fanout and Vt (4 RVT cells) limit it.

Top
---

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - tree
     - global route
     - routed
     - hold, routed
   * - logic ``u_registers``
     - +45.5
     - -28.9
     - +2.8
     - +25.7
     - +31.7
   * - logic ``u_dispatch``
     - +53.4
     - -8.9
     - +24.2
     - +56.8
     - +25.7
   * - logic ``u_axi_slave``, ``u_mbist``, ``u_reset``, ``u_axi_clock``
     - +59.5
     - +35.8
     - +59.2
     - +72.6
     - +13.7
   * - write ``fakeregfile_64x64`` (tenant table)
     - +41.8
     - +6.1
     - +22.4
     - +72.2
     - +12.0
   * - read ``fakeregfile_64x64``
     - +49.1
     - +7.5
     - +44.6
     - +59.3
     - –
   * - collar
     - +18.3
     - -8.2
     - +89.9
     - +87.2
     - +11.9
   * - from the lanes' ``vec_*`` to the merge
     - +133.8
     - +78.6
     - +85.0
     - +117.3
     - +20.0
   * - from the lanes' ``tenant_*`` and ``bist_*``
     - +69.9
     - +80.1
     - +45.4
     - +70.8
     - +10.8
   * - from the merge (credits, ``cfg_*``, ``free_*``, ``bist_*``)
     - +297.0
     - +230.7
     - +269.1
     - +265.7
     - +25.1
   * - to the partitions (``tenant_*``, ``cfg_*``, ``bist_*``, ``rst_n``)
     - +66.6
     - +22.1
     - +59.3
     - +69.1
     - +12.2
   * - scan input
     - –
     - –
     - –
     - –
     - +10.2

The top's own logic, its macro and the wires between the partitions close.
The register file's read path (``u_registers``, 11 cells, 10 of them SLVT)
is the tightest after global routing at +2.8 ps, and logic depth limits it.

Ports
-----

Setup at SS and hold at FF per port class, in ps, with the budget as
written at 625 ps and the routed setup at the same share of the period.
A budget given as a share of the period (``0.75 * period`` and the like) is
already the same share, so its last column repeats the routed setup.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - budget
     - setup, global route
     - hold, global route
     - setup, routed
     - hold, routed
     - setup, routed, same share
   * - lane
     - in ``hdr_*``
     - 360
     - -1.6
     - +11.0
     - +5.5
     - +8.3
     - +39.2
   * - lane
     - in ``tenant_rsp_*``
     - 470
     - -18.3
     - +0.5
     - -2.0
     - +2.3
     - +42.0
   * - lane
     - in ``cfg_*``
     - 470
     - -3.4
     - +2.4
     - +3.9
     - +2.8
     - +47.9
   * - lane
     - in ``bist_*``
     - 470
     - -25.4
     - +0.7
     - -5.1
     - +0.6
     - +38.9
   * - lane
     - in ``vec_credit``
     - 470
     - -5.3
     - -7.8
     - +3.7
     - -10.8
     - +47.7
   * - lane
     - in ``rst_n``
     - 25%
     - +63.8
     - +28.0
     - +76.7
     - +29.0
     - +76.7
   * - lane
     - out ``hdr_ready``
     - 360
     - +17.6
     - +66.2
     - +24.9
     - +66.4
     - +58.6
   * - lane
     - out ``tenant_req_*``
     - 75%
     - -4.4
     - +24.9
     - -2.7
     - +26.0
     - -2.7
   * - lane
     - out ``vec_*``
     - 75%
     - -28.0
     - +12.0
     - -11.0
     - +14.2
     - -11.0
   * - lane
     - out ``bist_fail``
     - 75%
     - -7.5
     - +26.0
     - -6.9
     - +26.4
     - -6.9
   * - merge
     - in ``lane*_*``
     - 470
     - -38.5
     - +0.5
     - -33.8
     - +1.6
     - +10.2
   * - merge
     - in ``vec_credit``
     - 540
     - -44.0
     - -17.3
     - -49.4
     - -9.4
     - +1.2
   * - merge
     - in ``cfg_*``
     - 470
     - -0.4
     - +5.6
     - +2.1
     - +7.3
     - +46.1
   * - merge
     - in ``bist_*``
     - 470
     - +0.8
     - +8.0
     - +2.9
     - +9.7
     - +46.9
   * - merge
     - in ``rst_n``
     - 25%
     - +229.7
     - +34.8
     - +231.2
     - +36.4
     - +231.2
   * - merge
     - out ``vec_*``
     - 510
     - -47.2
     - +20.8
     - -64.9 (-30.2 without ``vec_data[138]``)
     - +15.4
     - -17.1 (+17.6)
   * - merge
     - out ``cfg_outstanding``
     - 75%
     - -21.8
     - +33.7
     - -20.7
     - +33.9
     - -20.7
   * - merge
     - out ``lane*_credit``
     - 75%
     - -14.8
     - +32.7
     - -3.6
     - +26.6
     - -3.6
   * - merge
     - out ``free_*``
     - 75%
     - -5.5
     - +31.4
     - -6.6
     - +32.3
     - -6.6
   * - merge
     - out ``bist_fail``
     - 75%
     - -10.5
     - +29.9
     - -7.3
     - +30.2
     - -7.3
   * - top
     - in ``hdr*``
     - 300
     - -19.3
     - -2.6
     - -3.0
     - -1.4
     - +25.1
   * - top
     - in ``vec_credit``
     - 450
     - -46.2
     - -3.3
     - -45.3
     - -0.4
     - -3.1
   * - top
     - in ``axi_*``
     - 50% of ``axi_clk``
     - +110.7
     - -113.9
     - +21.0
     - +12.8
     - +21.0
   * - top
     - out ``hdr*_ready``
     - 300
     - +19.0
     - +61.9
     - +18.5
     - +70.3
     - +46.6
   * - top
     - out ``vec_*``
     - 450
     - -41.4
     - -10.1
     - -67.7 (-46.4 without ``vec_data[138]``)
     - +11.5
     - -25.5 (-4.2)
   * - top
     - out ``axi_*``
     - 50% of ``axi_clk``
     - +295.1
     - +79.1
     - +315.0
     - +70.0
     - +315.0
   * - top
     - out ``bist_*``
     - 50%
     - +67.8
     - +79.1
     - +81.9
     - +72.8
     - +81.9

The top's hold at global routing comes before its hold repair. Its routed
figures are read on ``5_4_eco.odb`` with the ECO's extraction, which was
written before the top's window step. That step then put ``vec_credit`` at
hold +1.83 ps and setup -49.66 ps in its own timing, and the die's header
inputs at hold +0.83 ps and more. The routed columns of the top's ``hdr*``
and ``vec_credit`` rows do not include that step.

Two effects set every port class beside the budget. The port budgets count
from the mean clock arrival of the level's registers, which the constraints
take from one reference register. The capturing or launching register sits
on another branch of the tree, so the 5% derate applies to both insertions,
with no reconvergence credit at the inputs and little at the outputs. The
reference register's clock arrives at 336.5 ps (late, SS) and 174.6 ps
(early, FF) in the lane after global routing, at 270.1 and 132.3 ps in the
merge, and at 634.6 and 336.6 ps in the routed top. The lane's input registers are then clocked 40
to 53 ps before the reference at SS and 23 to 32 ps after it at FF, which
takes from setup and hold at once. In the merge the figures are 19 to 36 ps
and 23 to 36 ps. At the lane's vector outputs the launching register is
8.1 ps later than the reference at the same derate, the derate puts the
reference capture 46.5 ps earlier, and 12.1 ps come back as reconvergence
credit::

                  44.6    2.3  344.6 ^ u_output.vec_data[92]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
       2    2.4   19.8   49.0  393.6 v u_output.vec_data[92]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
       1   18.9  106.7   52.8  454.5 ^ output1395/Y (BUFx2_ASAP7_75t_SL)
                 110.7   11.9  466.4 ^ vec_data[92] (out)
                  33.8    1.4  915.0 ^ u_stream.skid[1].data[259]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         12.1  907.1   clock reconvergence pessimism
                       -468.8  438.4   output external delay
                               -28.0   slack (VIOLATED)

The other effect is the port buffer. The tree stage marks every port buffer
``dont_touch`` (flow/scripts/cts_pre.tcl), so it keeps the size placement
gave it. At the lane's vector outputs that is a ``BUFx2`` driving 18.9 fF
in 52.8 ps.

At the merge's lane inputs three hold buffers (100.9 ps at SS) stand
between the pin and the slot register, and hold keeps +1.6 ps::

                        470.0  717.9 v input external delay
       1    1.0   15.8    2.0  719.9 v lane0_meta[4] (in)
       1    0.6   15.1   41.0  761.0 v hold8253/Y (BUFx4_ASAP7_75t_R)
       1    0.8   11.7   30.6  791.6 v hold8254/Y (BUFx2_ASAP7_75t_R)
       2    1.5   11.3   19.9  811.6 v input1185/Y (BUFx2_ASAP7_75t_SL)
       1    0.9   11.9   29.3  841.1 v hold13100/Y (BUFx2_ASAP7_75t_R)
                               -33.8   slack (VIOLATED)

The merge's ``vec_data[138]`` lost 35.5 ps in the ECO. Its setup was
-29.4 ps after global routing, and the ECO's hold step then moved its
output register from SLVT to RVT for the hold of the scan link it drives::

  eco: vec_data_n\[138\]$_DFF_P_ SDFHx4_ASAP7_75t_SL to SDFHx4_ASAP7_75t_L, hold at u_order.written[2][12]$_DFFE_PP_/SI 4.7 ps
  eco: vec_data_n\[138\]$_DFF_P_ SDFHx4_ASAP7_75t_L to SDFHx4_ASAP7_75t_R, hold at u_order.written[2][12]$_DFFE_PP_/SI 11.9 ps

Its clock to output went to 84.0 ps. The step checks setup only at the
endpoint of the hold path, a scan input whose setup is not timed, and not
at the other loads of the cell it swaps (flow/scripts/eco_hold_vt.tcl).
The top's ``vec_data[138]`` reads the same register through the merge's
view.

The credit return
-----------------

``vec_credit`` reaches the merge's credit register (``credit_pin``) through
one hold buffer and one gate. After global routing::

                  44.1    1.2  270.1 ^ u_buffer2.slot1_word[361]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        540.0  810.1 ^ input external delay
       1    7.4   37.8   14.9  824.9 ^ vec_credit (in)
       1    0.6   11.4   34.5  862.1 ^ hold12991/Y (BUFx2_ASAP7_75t_R)
       1    0.8   16.4   17.5  879.7 ^ _23297_/Y (AND2x2_ASAP7_75t_SL)
                  16.4    0.1  879.8 ^ credit_pin$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
                  53.9    6.4  876.6 ^ credit_pin$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                        -20.8  835.8   library setup time
                               -44.0   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - credit register's clock against the reference, SS and FF
   * - placement (ideal clock)
     - -5.4
     - +16.8
     - 0, 0
   * - tree
     - -22.0
     - -18.6
     - –
   * - global route
     - -44.0
     - -17.3
     - 18.5 ps earlier, 35.6 ps later
   * - routed
     - -49.4
     - -9.4
     - 29.6 ps earlier, 25.0 ps later
   * - routed, merge pin at 497.9 ps
     - -7.3
     - -9.4
     -
   * - routed, top after its window step
     - -49.66
     - +1.83
     -

The path's cells are the hold buffer ``hold12991`` (``BUFx2_ASAP7_75t_R``,
34.5 ps at SS and 15.1 ps at FF), ``_23297_`` (``AND2x2_ASAP7_75t_SL``) and
``credit_pin$_DFF_P_`` (``SDFHx2_ASAP7_75t_L``, 20.8 ps of setup at SS and
6.3 ps of hold at FF). The reference register sits behind the pin-slot
clock gate ``u_buffer2.u_gate1``, and the credit register on an ungated
leaf.

With the budget as written, the period alone takes 64.6 ps from this
setup. The die budget at the same share (65.26%, 407.9 ps) with the top's
90 ps kept puts the merge pin at 497.9 ps, which takes 22.5 ps instead and
leaves setup at -7.3 ps after routing. Hold is short by 9.4 ps in the merge.
The hold repair at the tree and at global routing padded the path, found
that setup repair could not win back the setup it took, and undid it
(logs/4_1_cts.log and logs/5_1_grt.log of the merge).

Setup and hold together are -58.8 ps with the budget as written and
-16.7 ps with the merge pin at 497.9 ps. No delay on the data path can
close both, since a buffer that gives 9.4 ps at FF takes about 21 ps at
SS (``hold12991`` takes 34.5 ps at SS for 15.1 ps at FF). The clock takes
the window, since the credit register moves from 29.6 ps before the
reference at SS to 25.0 ps after it at FF. At 1.45 GHz
this path kept +1.7 ps of hold on SLVT cells, and here the flow has left
an RVT hold buffer and an LVT register on it. The lane's own ``vec_credit``
input has setup +3.7 ps and hold -10.8 ps after routing, with the same
cause.

Classes that miss by more than 31 ps
------------------------------------

With the budgets as written, five classes miss by more than 5% of the
period after routing, and all are port classes.

.. list-table::
   :header-rows: 1

   * - class
     - global route
     - routed
     - routed, same share
   * - merge, in ``lane*_*``
     - -38.5
     - -33.8
     - +10.2
   * - merge, in ``vec_credit``
     - -44.0
     - -49.4
     - +1.2 (hold -9.4)
   * - merge, out ``vec_*``
     - -47.2
     - -64.9 (-30.2 without ``vec_data[138]``)
     - -17.1 (+17.6)
   * - top, in ``vec_credit``
     - -46.2
     - -45.3
     - -3.1
   * - top, out ``vec_*``
     - -41.4
     - -67.7 (-46.4)
     - -25.5 (-4.2)

At the same share none misses by more than 31 ps. The largest misses left
are ``vec_data[138]`` at the top (-25.5 ps) and the merge's
``cfg_outstanding`` (-20.7 ps), whose budget is a share already. No class
inside a level misses by more than 31 ps after global routing. At the tree
only the merge's credit logic does (-36.1 ps), and global routing recovered
it.

The flow at 625 ps
------------------

The flow ran through at 625 ps without a change, and this build showed the
following behaviour.

* The ECO's hold step swapped ``vec_data_n[138]`` in the merge to RVT for
  a scan link's hold and cost its output 35.5 ps of setup, because it
  checks setup only at the hold path's own endpoint.
* The tree stage freezes every port buffer at its placed size, which
  leaves ``BUFx2`` cells on the lane's and the merge's vector outputs.
* The repair at the tree sizes the whole level. The lane's SLVT share went
  from 16.77% to 8.03% there while its setup got worse.
* The hold repair at the tree and at global routing leaves ``vec_credit``
  short at both partitions once its setup fails, and the top's window step
  then keeps hold (+1.83 ps) and gives up setup (-49.66 ps).
* The placed SDC has no false path on ``*/SI``, since the scan flops come
  in after the constraints are read.
* The scan stitch writes the chain lists into the checkout
  (views/scan/\*.chains.tsv), so a build at another period changes
  committed files. They were restored after this build.

Options
-------

The figures that decide between the options are in the tables above. The
cap leaves room for about 57,500 more SLVT cells, but SLVT also lowers
hold, and hold at FF is within 3 ps at the lane's registered inputs and the
merge's lane inputs already.

.. list-table::
   :header-rows: 1

   * - class
     - what limits it
     - options, with the figures that decide
   * - lane L1 (-14.1, -5.1 routed)
     - logic depth, the shift decode's fanout, Vt mostly SLVT
     - RTL, a shift amount decoded in L0, where ``key_shift1`` has
       +35.1 ps and ``length_shift1`` +146.8 ps. Sizing or copies of the
       decode, which drives 21, 10 and 37 loads. Vt on the two cells left
       (149 ps together).
   * - lane extractor funnel (-10.6, +16.2 routed)
     - fanout of the instruction bits, then Vt (3 LVT, 2 RVT)
     - RTL, the offsets decoded before ``instruction1``, which the macro
       reaches with +286.2 ps. Register copies or sizing on the 23-load
       output (105.4 ps clock to output). Vt.
   * - lane L3 bank read (-0.9, +14.3 routed)
     - macro access (239.8 ps, an estimate), the wire to ``entry4``, Vt
       all SLVT
     - placement of ``entry4`` against the banks' read pins, or a stronger
       way-select driver (74.2 ps into 20.3 fF). The access time needs the
       macro's own slow view before it is trusted.
   * - lane L2 bank address (+0.5), L0 (+4.3), L2 (+1.9)
     - depth with SLVT (bank address), Vt (8 and 7 LVT cells)
     - Vt within the cap for L0 and L2. For the bank address only RTL
       (the hash or the collar's mux) or the macro's setup remain.
   * - lane vector-buffer writes (+0.3), header and instruction writes
     - wire to eight macros (45.9 ps), 5 RVT cells
     - Vt, a copy of ``writes4`` per macro pair
   * - merge credit logic (-36.1 at the tree, +8.2), reorder writes (+7.8)
     - Vt (4 LVT and 6 RVT at the tree), fanout to nine macros
     - Vt. The repair at global routing closed both.
   * - top ``u_registers`` (+2.8)
     - logic depth, 10 of 11 cells SLVT
     - RTL or placement, since Vt is used up on this path
   * - output ports at 75% of the period (lane ``vec_*`` -11.0, merge
       ``cfg_outstanding`` -20.7, ``bist_fail``, ``free_*``,
       ``lane*_credit``, ``tenant_req_*``)
     - output registers clocked late against the reference, the derate on
       both insertions, ``BUFx2`` port buffers that the tree stage freezes
     - clock, output registers moved to an early leaf (the merge does this
       for ``vec_credit`` today). Sizing, port buffers left free to size
       after the tree. Budget, a share that counts the derate on the
       insertion (34.4 ps net at the lane's vector outputs).
   * - input ports at 470 ps (lane ``tenant_rsp_*``, ``bist_*``,
       ``cfg_*``, merge ``lane*_*``, ``cfg_*``, ``bist_*``)
     - the budget, then capture registers clocked before the reference
       and hold buffers (up to 100.9 ps in the merge)
     - budget, the same share closes all of them (+10.2 ps worst). The
       hold buffers go with the minimum delays (8 ps credited at the
       merge's lane inputs, 20 ps at the registered inputs).
   * - ``vec_credit`` (merge -49.4 and -9.4, top -49.66 and +1.83)
     - the budget, and a window that the clock takes between SS and FF
     - budget, which only moves the window between the levels. The
       merge's side has -16.7 ps of setup and hold together with its pin
       at 497.9 ps, and the top's side -7.5 ps of setup with +1.83 ps of
       hold at the same share, so no split closes both. RTL, a register
       on the credit in the top region before the merge, which costs one
       cycle of credit return and one entry of stage 0's buffer. Clock, a
       credit register on the reference's branch so that the derate
       cancels.
   * - die ``hdr*`` and ``vec_*`` at the top
     - the die budgets as written, the top's insertion of 634.6 ps at SS
       with no reconvergence credit
     - the specification's shares at 625 ps (271.9 ps and 407.9 ps) close
       ``hdr*`` (+25.1) and leave ``vec_*`` at -4.2 ps without
       ``vec_data[138]`` and ``vec_credit`` at -3.1 ps. A shorter
       insertion lowers the derate on every die port, and the trunk takes
       405.2 ps of it (late, at SS) to ``u_lane0``'s clock pin.
   * - ``vec_data[138]`` (-64.9 merge, -67.7 top)
     - the ECO's hold step moved its register to RVT
     - the flow, a hold step that checks setup at every load of the cell
       it swaps, or hold fixed on the scan link's side

What was not run
----------------

No sign-off was run at 625 ps, so the figures are the flow's own, on its
estimates and its extraction, not sign-off's extraction. Flat timing across
the hierarchy, the memory-test and shift modes as sign-off runs them, the TT
corner and the top's final stage (GDS, views) were not run. The flow times
the functional and memory-test modes together. No build at 689.6 ps was
made for this record, so the comparisons with 1.45 GHz use release 1.2's
recorded figures. The partitions' port budgets were used as written, and
the same-share figures are arithmetic on the slack, not a run. The top's
routed figures were read before its window step (see Ports). The global
router's first pass left an overflow of 906 in the merge (494 on M6 and
270 on M4) and 127 in the lane, which the detailed router cleared, and
these were not compared with a 1.45 GHz build.

The script fails when a stage's database is missing (read on
``5_9_missing.odb``, exit 2) and when nothing is timed (the merge's
``5_1_grt`` with an SDC that has no clock, exit 2).
