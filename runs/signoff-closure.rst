Whole sign-off runs of the closure build
========================================

Each level ran whole, one at a time, with ``--record``, on the build of
commit ``c98cdc1`` (logs in runs/signoff/, figures in runs/signoff.csv). The
partitions' layouts are those of commit ``c6c2f48``, whose DEF files the
later build reproduced byte for byte; the lane and the merge ran again on
the later build, since their GDS had been written again.

::

  SIGNOFF PASS parser_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS parser_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS parser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst setup and hold slack in ps, SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - level
     - func and mbist, setup
     - func and mbist, hold
     - shift, hold
   * - parser_lane
     - +3.7, +63.5, +80.1
     - +15.1, +12.9, +7.0
     - +15.1, +12.9, +7.0
   * - parser_merge
     - +3.8, +44.8, +65.3
     - +11.0, +11.1, +5.6
     - +11.0, +11.1, +5.6
   * - parser
     - +3.6, +58.0, +87.6
     - +14.7, +15.6, +4.7
     - +20.5, +15.6, +9.0

.. list-table::
   :header-rows: 1

   * - level
     - IR drop VDD, VSS
     - die (um²)
     - routed utilization
     - power at the workload
   * - parser_lane
     - 0.63%, 0.65%
     - 31,131
     - 68.0%
     - 168.0 mW
   * - parser_merge
     - 0.69%, 0.73%
     - 10,295
     - 74.1%
     - 100.0 mW
   * - parser
     - 1.77%, 1.59%
     - 183,251
     - 76.4% (the partitions counted as macros)
     - 788.6 mW, all levels

Routing, DRC (the deck's sampled windows) and LVS passed at every level;
coverage reads 98.5% and 96.5% of lines and branches in the lane, 100% in the
merge and 99.4% and 98.4% at the top, and the mutant runs catch 93.3% at
every level. ``make targets-check`` passes: SLVT 7.9% over the die, IR drop
at most 2.46% top and partition together, register groups within 8.6 ps at
the tree.

Three earlier whole runs of the top on this path failed and were fixed
before this one: the lane inside the top's GDS was not drawn as in its own
GDS (the merge of the partitions' GDS had added their copies of standard and
via cells to the top's cells), 124 M6.AUX.3 markers where the partitions'
M7 straps ended on the lane's northmost M6 pin, and hold -0.2 ps at FF at
seven header pins, after which the top's ECO hold margin is 10 ps.

Flat timing of all levels on the sign-off extraction (``make flat-timing``
after these runs) still misses: setup -17.9 ps at SS at ``vec_credit`` into
the merge, and hold -1.3 ps at FF in func and -2.5 ps in shift at the
merge's vector outputs to the die pins. On the flow's own extraction the
same flat run meets both (+2.2 ps and +5.5 ps). Both misses are listed in
``signoff/pending``; their cause is in run timing between levels and review
row FP-2.
