Flat timing across the levels
=============================

The closure build of commit ``c98cdc1`` read ``SIGNOFF PASS`` at every level,
but ``make flat-timing`` on sign-off's extraction missed by 17.9 ps (setup at
``vec_credit`` into the merge, SS) and 2.5 ps (hold at the merge's vector
outputs, FF, in shift). This record gives the cause of each as found in the
paths, the fixes, and the figures of each build on the way. Every figure of
a build below comes from ``signoff run --only slack,electrical`` at each
level and a flat run on those runs' netlists and parasitics
(``make flat-timing`` with ``FLAT_NETLIST_*`` and ``FLAT_SPEF_*`` set to
them); the release run repeats them on a clean checkout
(runs/release-1.0.rst).

The two misses
--------------

``vec_credit`` (SS, func)::

  clock network delay (propagated)            652.28   input external delay 450.00
  input2363/Y (BUFx2_ASAP7_75t_R)              37.15   top's pin buffer
  u_merge/input2930/Y (BUFx6f_ASAP7_75t_SL)    26.36   22.28 fF of wire
  u_merge/remap6428/Y (AND2x6_ASAP7_75t_SL)    65.85   10.18 fF of wire
  u_merge/credit_pin$_DFF_P_/D                  7.48
  capture clock network delay                 572.87   no reconvergence credit
  slack                                       -17.92

The die's input delay counts from a top register's clock, so the flat run
takes the late derate on the whole 652 ps of insertion at the launch and the
early derate at the capture, with no reconvergence credit: about 65 ps of the
window. The merge alone counts from its own registers (230 ps), and met the
pin by 6.1 ps with its budget of 510 ps. The register sat far from its pin.

Vector outputs (FF, shift)::

  u_merge/vec_data_n[384]$_DFF_P_/CLK   333.08   the merge's output register
  ... to vec_data[384]                  389.85   data arrival
  u_lane2/u_window.pool[2].high[390]    397.30   reference register, late, +8 uncertainty, -13.0 credit
  slack                                  -2.45

The flat run's reference register is the register at the mean arrival of
all registers, which the lanes' 68,000 decide. The top's own run times the
same outputs from a top register at the mean of the top's 1,716 registers.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - flat setup, SS (ps)
     - flat hold, FF (ps)
     - top's own setup / hold (ps)
     - what the paths showed
   * - ``c98cdc1``
     - (closure build)
     - -17.9 (``vec_credit``)
     - -1.3, -2.5 in shift (vector outputs)
     - +3.6 / +4.7
     - see above
   * - b
     - merge budget for ``vec_credit`` 540 ps; vector outputs' hold repaired
       against -12 ps in the top's flow; collars kept in synthesis
     - -26.0 (``vec_credit``)
     - -7.3 (``vec_meta[27]``)
     - +0.3 / +4.6
     - The merge's path fell from 99 to 63 ps, but the top's ECO put a
       40 ps hold buffer on ``vec_credit``. Clock arrival in flat timing at
       SS: top registers 644.6 ps, lanes 656.0 to 663.5 ps, merge 652.8 ps.
       The top's own timing counted the die pins from 15 ps earlier than
       flat timing did.
   * - c
     - clock balance trimmed at SS: a group more than 3 ps early gets its
       tap or delay buffers in RVT
     - -7.8 (``vec_credit``)
     - -3.6 (``vec_meta[27]``)
     - +2.9 / +5.8
     - At SS the groups agreed within 5 ps (top 660.0, lanes 656.6 to 661.5,
       merge 659.4), but at FF the top's registers came at 391.0 ps and the
       merge's at 381.9 ps against the lanes' 397.3 to 406.4 ps. The top's
       own timing read ``vec_credit``'s hold 11 ps worse than flat timing
       (+10.9 against +22.3 ps at FF) and padded it with a 30 ps buffer.
   * - e (not taken)
     - c with the vector outputs' window moved 19 ps in the top's flow and
       ``vec_credit``'s hold repaired against +8 ps
     - not run
     - not run
     - ECO: setup +19.9, hold -40.7
     - The new top netlist left the AXI4-Lite write data 172 ps short of
       hold after routing, and the ECO's hold repair stopped at the setup
       margin. Not pursued; build g keeps the vector outputs at -12 ps.
   * - g
     - clock balance trimmed at SS and FF (tap and delay buffers in LVT,
       RVT or SLVT, up to two more delay buffers, chosen for the worst
       corner's gap to the lanes' mean); ``vec_credit``'s hold repaired
       against +8 ps; collar cells kept from global routing on
     - +11.3
     - +2.2 (+3.4 in shift)
     - +26.5 / +0.5
     - ``make flat-timing``: PASS with nothing pending.

The trim of build g at the tree (top's CTS log)::

  cts: round 1, register groups at u_lane0 633.1, u_lane1 633.0, u_lane2 627.7, u_lane3 627.5, u_merge 632.3, top 620.9, spread 12.2 ps
  cts: trim u_merge: tap SL, 0 delay buffers to R and 5 to SL, 1 L and 0 SL added; 1.9 ps from the lanes at SS and -13.3 at FF before, 4.8 and -4.4 after
  cts: trim top: tap R, 0 delay buffers to R and 6 to SL, 1 L and 0 SL added; -9.5 ps from the lanes at SS and -10.9 at FF before, 1.0 and 0.5 after
  cts: after 15 trims, register groups at u_lane0 633.1, u_lane1 633.0, u_lane2 627.7, u_lane3 627.5, u_merge 635.1, top 631.3, spread 7.6 ps
  cts: at FF, register groups at u_lane0 387.8, u_lane1 387.7, u_lane2 382.8, u_lane3 382.6, u_merge 380.8, top 385.8, spread 7.0 ps

A delay chain is all cell delay, while a partition's tree has more wire, so
the groups scale differently from SS to FF: balanced at SS alone, the merge
came 13 ps early at FF. SLVT buffers scale less between the corners than
LVT ones, so the merge's and the top's chains took SLVT buffers and one
more buffer each.

Margins in the top's flow
-------------------------

The top's flow constraints (not sign-off's) repair the vector outputs' hold
against 12 ps below the budget's minimum of 0, and ``vec_credit``'s hold
against 8 ps above it. Both figures come from the difference between the
top's own timing and flat timing measured in builds b and c. The second
leaves ``vec_credit`` 2 ps of the ECO's hold margin of 10 ps: its window is
narrow because flat timing takes the derate on the whole trunk on both
sides of it. The top's own run reads that pin's hold at +0.5 ps at SS and
+1.2 ps at FF, the thinnest figure of the three levels.

What is left
------------

Nothing fails. The top's own hold at ``vec_credit`` (+0.5 ps) and flat hold
at the vector outputs (+2.2 ps) are small. The top's own timing with the
partitions' views and flat timing still differ by several picoseconds at
the die pins, since the views come from the flow's extraction and each
count from a different reference register; the margins above cover the
differences measured on these builds, not any build.
