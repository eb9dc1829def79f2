Clock-pin slew at the slow corner
=================================

The target check reads the slew at every pin of each level's clock network,
on the netlist and parasitics of the level's sign-off run, at SS, TT and FF
in every mode. On the layouts of commit ``41247f5`` it found 22 pins over
the clock tree's 60 ps at SS and one at TT, the same in every mode::

    70.1 ps  parser SS clkbuf_delay_27/A (buffer; func, mbist, shift)
    69.5 ps  parser SS clkbuf_memory_u_tenant_table_u_macro/Y (buffer; func, mbist, shift)
    67.9 ps  parser_merge SS clkbuf_memory_u_order_u_reorder4_u_macro/Y (buffer; func, mbist, shift)
    66.7 ps  parser SS clkbuf_west_1/A (buffer; func, mbist, shift)
    66.3 ps  parser_lane SS clkbuf_memory_u_output_u_vector2_u_macro/Y (buffer; func, mbist, shift)

Sign-off's own clock check passed on the same layouts, because it reads only
the registers' clock pins at TT (31.5 to 35.0 ps).

The fix of this record is in commits ``3839575`` and ``5612a87``, which the
history keeps beside the flow (merge ``1c1e754``). The flow does not take
them yet: the top's setup fell to +8.4 ps and flat timing's to +1.0 ps with
them, and no build with them has passed CI's checks.

Cause
-----

Every 1R1W memory had one BUFx12 for both of its clock pins, 25 fF each. The
buffer stood a few micrometres from the pins and drove 50.9 fF, of which
0.9 fF was wire, and its output read 64.0 to 69.5 ps on all eight vector
buffers of the lane, all nine reorder buffers of the merge and the top's
tenant table, so the load and not the wire set the slew. The tree builder
never saw these buffers, since they are added after the tree, so its own
limit did not apply to them.

In the top, the last trunk repeater at the middle of the die drove the first
repeaters of both branches, 76 um to either side, the merge's delay chain
beside it and the head of the root's delay chain (``clkbuf_delay_27``)
113 um to the west, about 190 um of wire on one BUFx12. The inputs at the
far ends read 57.3, 66.7 and 70.1 ps. The die pin's net was the next
weakest: the constraints drive ``clk`` with a BUFx4, and its 76 um of wire
to the first repeater read 52.6 ps. In a first build with the fix below but
without the repeater at the pin, placement moved that repeater 15 um east,
and the flow's own extraction read 60.1 ps there.

Fix
---

Each memory clock pin now gets a BUFx12 of its own, on the same net that fed
the shared buffer and at the same place, so each drives 25.9 fF
(``cts_post.tcl``). The trunk starts with a repeater at the clock pin, and
each branch and the root start with a buffer of their own at the middle, so
the middle repeater's net stays within a few micrometres
(``cts_trunk.tcl``). The root's branch ends in its tap and has no repeater
at its far end. Segments stay at most 90 um long.

Results
-------

Worst clock-pin slew by level and corner, from ``make clock-slew
targets-check`` on the sign-off runs of the build before (commit
``41247f5``) and after (commit ``5612a87``). Every mode reads the same.

.. list-table::
   :header-rows: 1

   * - level
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
     - pins over 60 ps, before and after
   * - lane
     - 66.3
     - 51.7
     - 45.8
     - 45.2
     - 43.8
     - 43.7
     - 8 at SS, none
   * - merge
     - 67.9
     - 54.2
     - 48.6
     - 45.7
     - 45.0
     - 42.1
     - 9 at SS, none
   * - top
     - 70.1
     - 53.1
     - 60.3
     - 43.2
     - 56.0
     - 39.0
     - 5 at SS and 1 at TT, none

The memory buffers' outputs now read at most 38.5 ps in the lane, 40.0 ps in
the merge and 40.9 ps in the top at SS, and the trunk's pins at most 47.2 ps
(the lane taps' inputs). The worst pin of each level is now in a tree that
the tree builder made, within its own limit: ``clkbuf_leaf_4__017147_/A`` in
the lane, ``clkbuf_leaf_3_clk/A`` in the merge and
``clkbuf_leaf_46_clkbuf_tap_top_out/A`` in the top's register tree.

Sign-off's setup slack at SS and hold slack at FF, from ``signoff run
signoff/LEVEL.toml --only slack,clocks,electrical`` at 689.6 ps and
``signoff run signoff/LEVEL_1g6.toml --only slack`` at 625 ps on the same
layouts, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - setup before
     - setup after
     - hold before
     - hold after
     - hold at 625 ps before
     - hold at 625 ps after
   * - lane
     - +13.8
     - +17.6
     - +4.8
     - +4.7
     - +4.8
     - +4.7
   * - merge
     - +9.3
     - +12.9
     - +1.7
     - +2.3
     - +1.7
     - +2.3
   * - top
     - +32.8
     - +8.4
     - -5.8
     - +1.6
     - -5.8
     - +1.6

The lane's worst hold is a register-to-register path in its output stage
(``u_output.vec_data[210]`` to ``vec_data[194]``), which the hold repair
leaves at its margin in both builds. The top's worst setup and hold are both
at ``vec_credit`` into the merge, whose window is narrow (run timing between
levels). Before, the ECO left that pin with its port buffer alone and
sign-off read hold -5.8 ps at FF, so the top failed slack at both clocks.
After, the merge's clock pin came 7.6 ps later at FF against the top's
reference register, the ECO's own timing read hold +2.2 ps there, and its
hold repair and window step put two buffers and a larger port buffer on the
pin. They add 25 ps to the path at SS and 15 ps at FF. Flat timing (``make
flat-timing`` on the same sign-off runs) moved the same way, from setup
+14.4 ps and hold -4.7 ps (failed) to setup +1.0 ps and hold +4.7 ps, its
worst setup also at ``vec_credit``.

The 1R1W memories' clocks come 10 to 14 ps earlier at SS and 5 to 9 ps
earlier at FF, because a buffer with half the load is faster, while the
registers' mean arrival in the lane and the merge moved by about 1 ps. The
single-pin memories (header buffer, banks, extract instructions) moved by at
most 3.3 ps. In a timing session on the same sign-off layouts and
parasitics, the worst setup into a memory is still 17.9 ps in the lane (a
transition bank) and 84.7 ps in the merge, and the worst hold into a memory
17.9 ps in the lane and 14.3 ps in the merge at FF. With both branches built
alike, the four lanes' groups now lie within 1.0 ps of each other at SS,
against 2.6 ps before, and the trunk's balance ended at a spread of 4.5 ps
at SS and 4.2 ps at FF (9.5 and 5.7 ps before), as the tree stage estimates
it.

Final DEFs (sha256): lane ``e3d2c9e2``, merge ``0dc66d02``, top
``8a690738``.

What was not run
----------------

No whole sign-off run was made. The sign-off runs held slack, clocks and
electrical at 689.6 ps and slack alone at 625 ps, so ``targets-check`` fails
its IR items, which need the grid checks. The layouts were built at 689.6 ps
only, and the setup misses at 625 ps on them (lane -46.7 ps, merge -9.5 ps,
top -14.1 ps, each better than before) are not judged here. DRC, LVS,
routing, antenna, equivalence and the benches were not run on these layouts.

The constraints still carry no clock-path slew limit. A session on the
merge's sign-off layout with ``set_max_transition 50 -clock_path
[all_clocks]`` added reported no violation at ``clkbuf_leaf_3_clk/A``
(54.1 ps) in ``report_check_types -max_slew``, which sign-off's electrical
check reads, while the same limit given with ``-data_path`` was reported on
data pins. On the lane of commit ``41247f5``, a limit of 60 ps given the
same way left its 66.6 ps memory buffer output unreported too. So that line
in ``flow/sdc/margins.sdc`` would pass sign-off with these layouts, but the
timer would not judge the clock pins, and the target check stays the only
measure of them.
