Metal-only ECO
==============

From release 1.2 every level carries spare cells (Specification, section
Spare cells), so that a logic change found after the base layers are fixed
is made in metal alone. The base layout stays as make rebuilds it from the
checkout, and the change is a scripted stage on the routed base database
with its own sign-off configuration. Release 1.2 made one such change in
the lane (Specification, section Depth-limit rule).

Release 2.0 is a full-layer respin that takes the change into the RTL, so
the machinery below (the patches, the change's configurations, the SHA-256
guard and their make targets) builds at release 1.2's commit, tag
``release-1.2``, and is no longer in this checkout. The spare cells and the
change's stage (``flow/scripts/eco_spares.tcl``) stay. At release, a new
eco/base.sha256 records release 2.0's final DEFs, so that the next
metal-only change starts from that base. The sections below describe the
method and release 1.2's change as they were built there.

Spare inventory
---------------

``make spare-report`` reads each level's final DEF and lists its spare
groups, the masters of each and whether each spare is free, used or a tie
cell, with the spare area and the largest distance from a standard cell to
a group. With ``SPARE_INVENTORY=1`` it writes views/spares/LEVEL.tsv, one
line a spare cell, and with ``SPARE_SINCE=STAGE`` it checks that every
spare's master, place and connections are as at that stage. A spare is free
while each of its inputs is on its group's tie net and its output drives
nothing.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - spare area
     - farthest cell from a group
   * - lane
     - 87 whole groups
     - 1,566
     - 147.1 um², 1.37% of the cells
     - 19.1 um
   * - merge
     - 32 whole groups
     - 576
     - 54.1 um², 1.20%
     - 23.4 um
   * - top
     - 2 whole, 48 smaller
     - 420
     - 30.0 um², 1.78%
     - 26.4 um

The figures come from the base of release 1.2, built at commit ``7b8981f``
(runs/release-1.2.rst).

Making a change
---------------

1. The RTL, model and bench changes go into patches in eco/, which make
   applies to a copy in build/eco/src. rtl/ and tb/ stay as they are. The
   bench's patch alone is applied to a second copy, on which a new test is
   seen to fail with the base's RTL.
2. The patch is computed against the base netlist at the changed
   registers' inputs, as new = f(old, registers), because a fresh synthesis
   of the patched RTL names and shapes its gates freely. It is mapped onto
   the spare masters alone.
3. A stage of the flow (flow/scripts/eco_spares.tcl for the lane's change)
   loads the base's final database, finds the registers and nets by query,
   takes the nearest free spares, moves their inputs off the tie nets and
   wires the patch. Only the rewired nets are routed again, their global
   routes limited to M2 to M4, while every other net is held as a special
   wire. No cell is added, moved, resized or removed, and every tie cell
   stays. The stage stops if the changed paths miss the ECO's margins
   (10 ps of setup, 5 ps of hold) or if the router leaves a violation
   that the base did not have.
4. The flow's final report, GDS and views follow in a variant folder of
   their own (build/LEVEL_eco). The build stops unless the rebuilt base
   DEF of each level has the SHA-256 recorded in eco/base.sha256.
5. The change's sign-off configuration includes the level's limits and
   common settings, points at the patched design files, takes the patched
   RTL's synthesis as the equivalence reference, and holds the base in a
   ``[frozen]`` table: ports, base layers, pins and their order, outline,
   clock tree, and the wires and vias of M5, M6, V4 and V5. Its goals
   allow no added, removed, resized or moved cell.
6. A changed partition is judged again at the top in a configuration of its
   own, with the changed views and a GDS whose partition cell comes from
   the change (``make eco-parser``), and flat timing, the target checks
   and the collar rule run again with the changed netlist
   (``make flat-timing-eco``, ``make targets-check-eco``,
   ``make collar-check-eco``). The top's own layout is the base's, so that
   configuration has no frozen table.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - ``make eco-guard``
     - each level's rebuilt base DEF against its recorded SHA-256
   * - sign-off ``frozen`` and goals
     - no cell changed, M5, M6, V4 and V5 unchanged, nets rerouted counted
   * - sign-off ``equiv``
     - the changed netlist against the patched RTL's synthesis
   * - ``make equiv-final-parser_lane_eco``
     - the changed netlist against the patched RTL, used spares in the proof
   * - ``make depth0-netlist-eco``
     - the new test on the changed lane's final netlist, beside the top's and
       merge's final netlists
   * - ``make spare-report``
     - spares free, used and left at each level

The lane's change of release 1.2
--------------------------------

The change maps new = old AND (depth != 0 OR step > 16) at the D input of
``u_loop.depth_error1`` onto eleven spares of groups 70, 71 and 78, which
lie beside the loop registers. The inputs are the QN outputs of the depth
bits ``context0[57:53]`` and the step bits ``context0[106:102]``, and the
old compare's output, which exists in true polarity only, hence the
inverter.

.. list-table::
   :header-rows: 1

   * - net
     - spare
     - function
   * - ``eco_depth_any_01``
     - ``spare_g070_nand2_3``
     - depth bit 0 or 1
   * - ``eco_depth_any_23``
     - ``spare_g078_nand2_3``
     - depth bit 2 or 3
   * - ``eco_depth_none_03``
     - ``spare_g070_nor2_3``
     - depth bits 3 to 0 all zero
   * - ``eco_depth_nonzero``
     - ``spare_g071_nand2_1``
     - depth limit not 0
   * - ``eco_step_any_01``
     - ``spare_g071_nand2_0``
     - step bit 0 or 1
   * - ``eco_step_any_23``
     - ``spare_g071_nand2_3``
     - step bit 2 or 3
   * - ``eco_step_none_03``
     - ``spare_g071_nor2_2``
     - step bits 3 to 0 all zero
   * - ``eco_step_over_16``
     - ``spare_g071_nor2_3``
     - step above 16
   * - ``eco_limit_off``
     - ``spare_g071_nor2_1``
     - neither term holds
   * - ``eco_error_old_n``
     - ``spare_g071_inv_0``
     - the old compare, inverted
   * - ``eco_depth_error``
     - ``spare_g071_nor2_0``
     - the new compare, at ``depth_error1``'s D input

The lane keeps 1,381 free spare gates: 347 INV, 343 NAND2, 343 NOR2, 87
AOI21, 87 XOR2, 87 BUFx2 and 87 SDFHx1 (less the tie cells). The figures
of the change, its timing and its sign-off are in runs/release-1.2.rst.
