Power grid for the 1.6 GHz grade
================================

At 1.45 GHz release 1.2's top read 1.96% of static drop on ``VDD`` against
its 2%, at the merge. The partitions draw about 10% more at 625 ps, and a
build of commit ``bb7004f``, whose grid is release 1.2's, then fails there:

.. code-block:: text

   fail drop/VDD: 2.1573 % (at most 2), 15.1 mV at u_merge (302.535, 265.905)

Release 1.2's 13.69 mV, scaled by the ratio of the clocks, gives the same
15.1 mV.

The top's M9 straps are its supply pins and stay as they are, so the margin
had to come from M8, the M7 straps over the partitions and the vias between
them. The change is in the grid script alone (commit ``75b09a5``).
The history keeps that commit beside the flow (merge ``ad4fd87``), and the
flow does not take it yet: the top's hold at ``vec_credit`` failed on the
branch's build, before and after the change, and no build with it has
passed CI's checks.

Where the drop arises
---------------------

Sign-off draws each partition's current from the middle of each of its M6
pin straps, 13 mA a ``VDD`` strap for the merge at 1.45 GHz. The current
map of release 1.2's whole run (``ir/VDD.current.csv``, resistances from
the same network) gives the path from the M9 strap at x = 301.36 um down to
the middle of the merge's pin at y = 244.305 um, and the top's run at
1.45 GHz of the build with this change gives the same path there. Every
other pin of the merge reads the same to 0.01 mV. In release 1.2 the two
M6 segments on either side of the middle carried the pin's 13 mA::

  M6,301.6040,244.3050,M6,302.5350,244.3050,6.500e-03
  M6,302.5350,244.3050,M6,303.4040,244.3050,6.511e-03

.. list-table::
   :header-rows: 1

   * - segment
     - release 1.2 (mV)
     - this change (mV)
   * - M6 pin, from the V6 array to the middle
     - 7.47 (0.87 um)
     - 0
   * - V6 array
     - 1.37
     - 2.01
   * - M7 strap, from the pin to M8
     - 3.53 (2.0 um)
     - 3.72 (1.0 um)
   * - V7, M8 and V8
     - 1.31
     - 1.84
   * - at the merge
     - 13.69
     - 7.57

The merge's middle (x = 302.535 um) lay halfway between two ``VDD`` M7
straps, 0.93 and 0.87 um away, because the straps were laid out every
1.8 um from the partition's edge. The ``VSS`` strap of the same pattern lay
0.03 um from the middle, so ``VSS`` read only 5.83 mV there. The lanes'
middles lay the same way, but a lane's current is spread over about 40 pins.

The second worst place was the port rows north of the merge, at 12.87 mV
(``output2726`` at 311.8, 300.5 um). Only a ``VSS`` M8 strap crossed those
rows, so their ``VDD`` rails reached M8 along the top's M6 strap at
y = 300.057 um, up to 100 um to either end of the band. The grid step had
said so::

  [WARNING PDN-0178] Remaining channel (209.9840, 297.4800) - (404.9280, 300.5190) on M7 for nets: VDD

Trials
------

The grid was rebuilt on release 1.2's routed top by the flow's grid step
with a changed script, and solved with the sign-off run's own IR setup and
powers at 1.45 GHz. These runs were made outside the project and are
estimates. Drops are in mV, and the port rows are the worst of the top's
own cells.

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - merge ``VDD``
     - merge ``VSS``
     - top's cells ``VDD``
   * - release 1.2
     - M7 0.544 um every 1.8 um over the partitions, M8 at M9's offset
     - 13.69
     - 5.83
     - 12.87
   * - M7 denser
     - M7 every 1.232 um from the partition's edge
     - 8.09
     - 8.68
     - 12.87
   * - M8 doubled
     - M8 0.85 um every 2.7 um for each net
     - 12.39
     - 7.56
     - 6.00
   * - M8 moved
     - M8 1.26 um south of M9's offset
     - 13.22
     - 5.74
     - 5.92
   * - aligned
     - M8 moved, M7 every 1.8 um laid out from the middle
     - 12.42
     - 9.94
     - 5.92
   * - chosen
     - M8 moved, M7 every 1.232 um laid out from the middle
     - 7.59
     - 5.15
     - 5.92
   * - narrower
     - M8 moved, M7 0.416 um every 0.976 um from the middle
     - 8.36
     - 6.28
     - 5.92
   * - narrowest
     - M8 moved, M7 0.288 um every 0.72 um from the middle
     - 12.83
     - 5.29
     - 5.92

Denser M7 straps laid out from the edge moved the worst case from one
rail to the other, and M8 alone, doubled or moved, left most of the drop in
the merge's pins. Narrower M7 straps did worse than the widest ones. Wider
M8 straps were not tried, since with 1.0 um between them and two nets in
5.4 um M8 has room for 1.7 um at most.

The change
----------

* Over each partition the M7 straps (0.544 um) stand every 1.232 um for
  each net, the closest that M7's 0.072 um spacing allows, and are laid out
  from the partition's middle, with a ``VSS`` and a ``VDD`` strap 0.308 um
  either side of it. The V6 cut pitch stays at 0.078 um.
* M8 stands 1.26 um south of M9's offset (``-offset 3.74``), which puts a
  ``VDD`` strap (y = 300.1 um) and a ``VSS`` strap (y = 297.5 um) over the
  port rows north of the merge, and one of each over the south port rows.
  The warning PDN-0178 is gone. The V8 cut pitch stays at 0.114 um.
* M9 is unchanged. The final DEF's 221 M9 shapes and the two supply pins
  equal release 1.2's in place, layer and width. A scratch comparison of
  the two DEFs found them equal, and reported the one strap that was moved
  by 0.08 um in a copy.

Rails beside the memories
-------------------------

In release 1.2 the grid step warned (PDN-0257) of an M2 ``VSS`` rail without
a via up along each of the lane's banks 1 and 3, its extract and six of its
vector macros, the merge's nine reorder macros and the top's tenant table.
The rows stop 2.16 um from a macro, and the macro grid's halo was the
same, so the core's M5 straps ended on that row's outer rail. The cells on
those rails reached up to 4.27 mV in the lane at 1.45 GHz, next to its
worst cell at 4.38 mV, because they were fed along the rail.

The memory grid's halo is now 1.89 um, one row less, and the core's M5
straps cross that rail. No PDN-0257 is left at any level. The lane's 329
PDN-0110 warnings (no via between M4 and M5 along x = 79.43 um) are the
same as in release 1.2 and were not looked at.

.. list-table::
   :header-rows: 1

   * - rails
     - before (mV)
     - after (mV)
   * - lane, banks 1 and 3, extract and vector macros, 689.6 ps
     - 4.27
     - 0.50
   * - merge, reorder macros, 625 ps
     - 2.31
     - 1.38
   * - top, tenant table, 625 ps
     - 0.62
     - 0.58

Results
-------

"Before" is a build of commit ``bb7004f``, the grid of release 1.2, and
"after" one of ``75b09a5``. Both were built by the two make calls of
``make ci-layout`` (partitions side by side at ``NUM_CORES=4``, the top at
8), each in a build folder of its own, and judged with ``signoff run
CONFIG --only power,ir,lvs`` for each partition and ``--only power,ir`` for
the top, in the folders that the tops' configurations name. The top takes
a partition's power only from a report that lists the partition's GDS
among its inputs, which a run without ``lvs`` or ``drc`` does not. Drops
are in percent of 0.7 V.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - ``VDD`` before
     - ``VDD`` after
     - ``VSS`` before
     - ``VSS`` after
     - limit
   * - top
     - 689.6 ps
     - 1.956
     - 1.083
     - 0.833
     - 0.928
     - 2
   * - lane
     - 689.6 ps
     - 0.538
     - 0.642
     - 0.625
     - 0.725
     - 1
   * - merge
     - 689.6 ps
     - 0.593
     - 0.691
     - 0.496
     - 0.744
     - 1
   * - top and lane
     - 689.6 ps
     - 2.494
     - 1.725
     - 1.458
     - 1.653
     - 3
   * - top and merge
     - 689.6 ps
     - 2.549
     - 1.774
     - 1.329
     - 1.671
     - 3
   * - top
     - 625 ps
     - 2.157
     - 1.195
     - 0.919
     - 1.023
     - 2
   * - lane
     - 625 ps
     - 0.593
     - 0.709
     - 0.690
     - 0.800
     - 1
   * - merge
     - 625 ps
     - 0.654
     - 0.762
     - 0.548
     - 0.821
     - 1
   * - top and lane
     - 625 ps
     - 2.750
     - 1.904
     - 1.609
     - 1.823
     - 3
   * - top and merge
     - 625 ps
     - 2.812
     - 1.957
     - 1.466
     - 1.844
     - 3

The sums are those of ``make targets-check`` and ``make targets-check-1g6``,
the top's worst drop on a rail plus the partition's. Their IR split passed
in both builds. The rest of those checks failed for want of clock figures,
which runs of these checks alone do not give. After the change the
top's ``VDD`` worst is still the merge (8.36 mV at 625 ps), the north port
rows read 0.71 mV (14.55 before), and ``VSS`` is worst at the tenant table
(7.16 mV, 6.27 before), which the moved M8 straps serve from farther away.

The partitions' grids changed only beside the memories, yet their worst
drops rose by up to 0.27 points. In both the worst cell is a 44 uW clock
buffer of a memory (``BUFx12``) that the placer put at the end of a row
beside a macro's halo, up to 2.3 um from the nearest M5 strap of its net.
In the lane it stands at the north-east corner beside ``u_vector7``, where
M5 and M6 are the same as before, and in the merge beside ``u_reorder1``.

Routing
-------

Every level routed with no router violation. The top's wire grew from
420,820 um to 429,504 um (M7 from 17,412 um to 19,102 um), because the M7
straps in the partitions' halos now leave no signal track. ``make
check-routed`` passed at every level, and sign-off's routing and grid
checks passed at the top::

  PASS  grid         7 of 7 items passed, 210 s
  PASS  routing      6 of 6 items passed, 484 s
  figures: wire_length_um=4.302e+05

The same checks passed at the lane (routing 6 of 6, grid 7 of 7, 645,740
um of wire) and at the merge (295,100 um).

Timing
------

The grid moves the placement and the trees, and with them the top's hold
at ``vec_credit``, which had no room to begin with (review finding SG-5).
``signoff run signoff/parser.toml --only slack`` read, at 689.6 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold at FF, ``vec_credit`` to ``u_merge/vec_credit``
     - -5.8 ps
     - -10.6 ps
   * - hold at SS
     - -1.8 ps
     - met
   * - worst setup at SS (``u_reset.u_sync.first``)
     - +32.8 ps
     - +24.2 ps

Of the 4.8 ps lost at FF, 4.5 ps is the merge's own hold time at the pin
(109.3 to 113.8 ps, from the merge's new layout). The top's clock came
3.1 ps earlier to the register that the input delay refers to and 3.4 ps
earlier to the merge, which nearly cancel. The flow's own timing read
-4.8 ps there after its repair, against +3.5 ps before. The hold at ``vec_credit`` fails before and
after this change and is left to the decision that review finding SG-5
asks for.

Not run
-------

No whole sign-off run was made. DRC was not run on the new grid, so the
deck's own rules on M7, V6, V7 and V8 are unchecked beyond the router's,
and the antenna, slack and electrical checks of the partitions were not
run on the new layouts. The 1.6 GHz partition runs took their port budgets
from an uncommitted copy of the 1.45 GHz timing table, since the 1.6 GHz
one had not landed. The rebuilt layouts give other scan chain lists than
the committed ones, at the lane and the top already in the build of
``bb7004f``, and those lists were left as they are. The integration notes
(section Supply and power, and section Abutment, where the top's M8 now
ends 1.77 um inside the north edge) and the specification's section Power
grid still describe release 1.2's M7 and M8.
