Layout at 625 ps
================

Every level was built at 625 ps (``CORE_PERIOD_PS=625``) and the same
layouts were judged by sign-off's slack check at 625 ps (``LEVEL_1g6``) and
at 689.6 ps (``LEVEL``). The budgets in the constraints scale with the
period, as in Partition budgets, section 1.6 GHz speed grade. Setup is read
at SS and hold at FF, over the functional, memory-test and shift modes.
``vec_credit`` into the merge has no window at 625 ps until the top
registers it beside its die pin, so its slack is given but not judged here.

Runs
----

Both runs used ``make ci-layout CORE_PERIOD_PS=625 NUM_CORES=4``, the lane
and the merge side by side and then the top, 8 threads at most. Each level
then had ``signoff run signoff/LEVEL_1g6.toml --only slack`` and ``signoff
run signoff/LEVEL.toml --only slack``, one at a time, the partitions first.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - stages run
     - sign-off folders
   * - 1
     - ``4340886``
     - none
     - every level from synthesis to GDS and views, in an empty build folder
     - ``build/so_run1/``
   * - 2
     - ``4779f97``
     - the ECO's hold step, hold kept by the last setup repair, a setup step
       that keeps hold (below)
     - the partitions from detailed routing, the top from synthesis, since
       it reads the partitions' new views
     - ``build/so/``

Every stage converged and the detailed router ended with 0 violations at
every level in both runs.

Results
-------

Setup WNS and TNS and the worst hold are sign-off's, in ps. SLVT is the
share of the routed standard cells without taps, fillers, decaps and spares,
and the cells added are the routed count less the synthesized one.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - setup at 625 ps
     - setup at 689.6 ps
     - hold at FF
     - SLVT
     - cells, added
   * - 1
     - lane
     - +4.1, 0
     - +4.1, 0
     - +5.3
     - 7.14%
     - 59,343, +9,733
   * - 1
     - merge
     - -12.0, -16.3 (``vec_credit`` and ``lane0_meta[22]``)
     - -4.3, -4.3 (``lane0_meta[22]``)
     - +4.2
     - 7.07%
     - 28,348, +11,508
   * - 1
     - top
     - -12.3, -12.3 (``vec_credit``)
     - +10.1, 0
     - +1.3
     - 20.75%
     - 14,994, +9,744
   * - 2
     - lane
     - +6.2, 0
     - +6.2, 0
     - +5.6
     - 7.14%
     - 59,344, +9,734
   * - 2
     - merge
     - -11.9, -11.9 (``vec_credit``)
     - +9.2, 0
     - +4.2
     - 7.11%
     - 28,348, +11,508
   * - 2
     - top
     - -14.8, -14.8 (``vec_credit``)
     - +7.7, 0
     - +1.7
     - 14.54%
     - 14,505, +9,242

The whole parser has 7.52% SLVT cells after run 2 (7.86% after run 1),
against the cap of 32%. Hold at FF is the same at both clocks, as it must
be for one layout. After run 2 every level meets 689.6 ps, and at 625 ps
only ``vec_credit`` misses, by 11.9 ps at the merge and 14.8 ps at the top.
No class misses by more than 5% of the period (31 ps) in either run.

The top was synthesized again in run 2 against the partitions' new views,
so its layout differs from run 1's as a whole. Its die header inputs fell
from +15.0 to +5.1 ps at 625 ps and its tenant-table and collar paths by
about 20 ps, all with room left.

Worst paths by class
--------------------

Run 2, setup at SS at 625 and 689.6 ps and hold at FF, in ps, from the
endpoint slacks that sign-off writes for each mode and corner
(``timing/MODE/CORNER/sta.tsv``). A class is taken from a path's start and
end as in the timing study at 625 ps. Paths
through a memory macro rest on its typical view derated by 10% and are
estimates.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - 625 ps
     - 689.6 ps
     - hold
     - worst path at 625 ps
   * - lane
     - in ``tenant_rsp_*``
     - +6.2
     - +6.2
     - +13.2
     - ``tenant_rsp_context[23]`` to ``response_context[23]``
   * - lane
     - loop L3 bank read
     - +9.7
     - +74.3
     - –
     - ``u_bank1`` read data to ``entry4[12]``
   * - lane
     - in ``cfg_*``, ``bist_*``
     - +10.2, +13.1
     - +10.2, +13.1
     - +16.4, +21.9
     - ``cfg_addr[14]``, ``bist_addr[6]``
   * - lane
     - loop L0, L1, L2, L2 bank address
     - +15.3 to +17.3
     - +79.9 to +81.9
     - +21.8 or more
     - ``key2[13]`` to the ``u_bank3`` address
   * - lane
     - extractor funnel
     - +16.5
     - +81.1
     - +22.2
     - ``header1[158]`` to ``field_window2[294]``
   * - lane
     - in ``hdr_*``
     - +20.9
     - +57.4
     - +6.1
     - ``hdr_data[104]`` to ``pin_data[104]``
   * - lane
     - scan inputs
     - –
     - –
     - +5.6
     - ``vec_data[77]`` to ``vec_data[10]``/SI
   * - merge
     - in ``vec_credit``
     - -11.9
     - +10.6
     - +5.5
     - ``vec_credit`` to ``credit_pin``
   * - merge
     - in ``lane*_*``
     - +9.2
     - +9.2
     - +4.2
     - ``lane0_data[278]`` to ``u_buffer0.slot1_word[278]``
   * - merge
     - collar, reorder writes
     - +16.3, +27.5
     - +80.9, +92.1
     - +11.8, +12.2
     - ``u_reorder3`` read data to its collar
   * - merge
     - out ``vec_*``, ``lane*_credit``
     - +28.7, +28.4
     - +51.1, +44.5
     - +34.4, +37.3
     - ``vec_data_n[261]`` to ``vec_data[261]``
   * - top
     - in ``vec_credit``
     - -14.8
     - +7.7
     - +5.5
     - ``vec_credit`` to ``u_merge/vec_credit``
   * - top
     - in ``hdr*``
     - +5.1
     - +41.7
     - +3.7
     - ``hdr3_data[27]`` to ``u_lane3/hdr_data[27]``
   * - top
     - collar, tenant table read
     - +22.1, +23.5
     - +86.7, +88.1
     - +13.5
     - ``u_tenant_table`` read data to ``rsp_context[170]``
   * - top
     - in ``axi_*``
     - +26.6
     - +58.9
     - +7.6
     - ``axi_phase`` to ``u_axi_clock.phase``
   * - top
     - from ``u_merge`` ``cfg_*``
     - +395.6
     - +460.2
     - +1.7
     - ``u_merge/cfg_outstanding[5]`` to ``u_registers.outstanding[5]``

The credit path at the merge after run 2 takes 68 ps from the pin to the
register, on SLVT cells. The clock takes the window, since the credit register is clocked 32 ps before
the reference register, which sits behind a pin-slot clock gate::

                    0.0406    0.0014    0.2443 ^ u_buffer2.slot0_word[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.4979    0.7422 ^ input external delay
     1    2.0692    0.0151    0.0263    0.8097 ^ remap7026/Y (AND2x4_ASAP7_75t_SL)
                    0.0290    0.0009    0.8369 ^ credit_pin$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                       -0.0119   slack (VIOLATED)

The ECO's hold step
-------------------

In run 1 the step swapped a register of the lane's vector outputs to LVT
for the hold of the scan link that it drives, and checked setup only at the
link's own end::

  eco: u_output.vec_data\[289\]$_DFF_P_ SDFHx4_ASAP7_75t_SL to SDFHx4_ASAP7_75t_L, hold at u_output.vec_data[353]$_DFF_P_/SI 9.1 ps

The step now takes a slower threshold voltage only while every path through
the cell keeps the setup margin, and a scan link that is short of hold
takes a buffer at its scan input, where only the link is delayed, since
setup into SI is timed in shift alone. In run 2 the same end took the
buffer::

  eco: u_output.vec_data[353]$_DFF_P_/SI takes hold_scan33687, hold 18.7 ps

On the merge's routed layout of run 1 at 625 ps, with the hold margin
raised to 10 ps to give the step work, the old step swapped 50 output
registers for scan links and took the vector outputs from +7.4 to
-24.6 ps in the ECO's own timing. The new one put 45 buffers on scan
inputs, swapped 2 cells and left the outputs at +7.4 ps.

Hold after the last setup repair
--------------------------------

The ECO keeps its order: power recovery, hold repair, the hold step, setup
repair. Before the setup repair it now records each cell's master and the
hold of the ends under the margin. Afterwards a cell that the repair
changed on a path that ends under the hold margin, or under its own hold
before if that was lower, takes its former master back, from the end of
the path towards its start. In run 2 the repair took no hold below its
margin at any level (``0 cells back to their masters for hold``). The step
was shown at work on the merge's routed layout, with every R and L cell on
one hold path swapped to SLVT in place of the repair::

  trial: u_order.u_reorder3.u_collar.op_addr[4]$_DFF_P_/SI hold 5.8 before
  trial: u_order.u_reorder3.u_collar.op_addr[4]$_DFF_P_/SI hold -7.6 after the stand-in
  eco: u_order.u_reorder3.u_collar.op_addr\[6\]$_DFF_P_ back from SDFHx1_ASAP7_75t_SL to SDFHx1_ASAP7_75t_R for hold at u_order.u_reorder3.u_collar.op_addr[4]$_DFF_P_/SI
  trial: u_order.u_reorder3.u_collar.op_addr[4]$_DFF_P_/SI hold 5.8 after the guard

The merge's lane inputs
-----------------------

Run 1 missed the 1.45 GHz sign-off at the merge's ``lane0_meta[22]`` by
4.3 ps at both clocks, with 45.1 ps of hold at FF on the same end. Two hold
buffers and a port buffer driving 22 fF stood between the pin and the slot
register::

     1    0.8323    0.0124    0.0268    0.6786 ^ hold12929/Y (BUFx2_ASAP7_75t_R)
     2   22.0112    0.0869    0.0355    0.7140 ^ input1155/Y (BUFx3_ASAP7_75t_SL)
     1    0.5918    0.0149    0.0733    0.7874 ^ hold8286/Y (BUFx2_ASAP7_75t_R)
                                       -0.0043   slack (VIOLATED)

The setup repair goes by the worst end and stopped at ``vec_credit``,
which it cannot mend, so no end behind it was repaired: every step of the
merge's ECO setup repair in run 1 was taken back. The ECO now ends with a
step that takes each path still under the setup margin through the next
faster threshold voltage of its own cells, one step at a time, while hold
through each cell keeps its margin. In run 2 it changed 7 cells in the
lane, 58 in the merge and 49 in the top::

  eco: hold12929 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, setup at u_buffer0.slot1_word[534]$_DFF_P_/D 4.3 ps, hold through it 21.4 ps
  eco: hold8286 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, setup at u_buffer0.slot1_word[534]$_DFF_P_/D 19.1 ps, hold through it 34.7 ps

Sign-off then read ``lane0_meta[22]`` at +21.6 ps and the merge's lane
inputs at +9.2 ps, with hold unchanged at +4.2 ps.

The repair at the tree
----------------------

The lane's SLVT share fell at the tree stage of run 1 (run 2 reused that
stage), from 19.01% after placement and scan to 8.15%. The repair is the call
``repair_timing_helper -max_buffer_percent 40`` in flow/scripts/cts_post.tcl,
which the flow expands to ``repair_timing -setup_margin 0 -hold_margin 5
-repair_tns 100 -max_buffer_percent 40``. Before detailed routing the
router sizes all cells together, for slack and area::

  [INFO RSZ-0051] Resized 25386 instances: 1992 up, 0 up match, 2187 down, 21207 VT
  [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends fail: most of these are on paths that met.

The worst ends are the lane's vector outputs, whose port buffers the tree
stage holds at their placed size (flow/scripts/cts_pre.tcl). The repair
cannot mend them, goes by them and gives the slack of the other paths down
to theirs for area, so 568 ends were left failing. The tree stage of run
1's lane was repeated on a copy of its placed database with changed copies
of the tree's scripts, in the flow's own timing at 625 ps:

.. list-table::
   :header-rows: 1

   * - tree stage of the lane
     - WNS (ps)
     - TNS (ps)
     - ends failing
     - hold (ps)
     - SLVT
   * - as built
     - -23.9
     - -4,848.4
     - 568
     - +3.4
     - 8.15%
   * - the repair limited to the failing paths (``-few_cells``)
     - -110.6
     - -12,407.0
     - 729
     - +3.6
     - 17.71%
   * - the repair closes the ends within reach (``set_opt_config -close_reachable 1``)
     - -25.0
     - -3,229.5
     - 448
     - +5.7
     - 10.22%
   * - port buffers free to size and kept by ``set_opt_config -keep_port_buffers 1``
     - -11.1
     - -558.4
     - 130
     - +5.1
     - 7.72%
   * - both of the last two
     - -11.0
     - -256.1
     - 41
     - +5.5
     - 8.71%
   * - port buffers kept by ``set_dont_touch`` on the ports' own nets
     - -11.4
     - -532.3
     - –
     - -60.2
     - 8.53%

Limiting the repair to the failing paths leaves it doing nothing, since
the worst end cannot be mended. The port buffers set the worst end. Once
they may be sized, the lane's vector outputs improve from -23.9 to -11.1 ps
and the failing ends fall from 568 to 130, and closing the ends within
reach takes them to 41. Holding the ports' nets instead of their buffers
keeps the hold repair from padding the scan inputs, which have no port
buffer. Both settings are the router's own options, so they belong with the
tools rather than in the tree's scripts, and neither is in run 2. The SLVT
share still falls to about 8% in every variant. Routing and the ECO give
most of the share back where timing needs it, and the lane meets both
clocks.

Not run
-------

Only the slack check of sign-off was run, not whole sign-off runs. The
electrical, clock, routing, power, IR-drop, DRC and LVS checks, equivalence
of the final netlists, the scan chain list check and shift simulation, flat
timing across the hierarchy and CI were not run on these layouts. The ECO
steps change cells and add buffers on scan inputs, so the final netlists'
equivalence proofs and the chain lists are still to be checked. The scan
stitch rewrote views/scan/\*.chains.tsv during both runs, and the committed
lists were restored afterwards. The tree-stage variants above were timed
by the flow at the tree stage only and were not routed or signed off.
