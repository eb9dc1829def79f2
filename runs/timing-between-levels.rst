Timing between levels
=====================

The first pass left four misses where a path crosses a level's edge. This
record gives the cause of each as found in the reports, the fix, and the
figures before and after.

Vector outputs: flat hold against the top's own run
---------------------------------------------------

Flat timing read hold -22.0 ps at FF at the merge's vector outputs, where
the top's whole run with the merge's views read them as met. Both runs give
the data the same arrival at the die's pin (``vec_data[129]`` at 412.3 ps at
FF, through the view's arc or through the merge's netlist). They differ in
the clock at the output's reference register. The sign-off command's timer
takes that register's early arrival in a hold check on an output with a
reference pin, while the flow's timer, which also runs the flat check, takes
its late arrival with reconvergence credit for the common trunk alone. On
the same netlist, parasitics, constraints and views at FF:

.. list-table::
   :header-rows: 1

   * - timer
     - reference register's clock
     - hold slack at ``vec_data[129]``
   * - sign-off's
     - 389.2 ps (early), no reconvergence credit
     - +15.1 ps
   * - the flow's, with the merge's view
     - 438.6 ps (late), -13.6 ps credit
     - -20.7 ps
   * - the flow's, flat
     - 439.8 ps (late), -13.6 ps credit
     - -22.0 ps

So the views were not wrong: the top's own timing in the flow saw the miss,
but the die pins' nets were ``dont_touch`` and had no rows, so nothing could
repair it. With the port rows the top's ECO repairs hold on those nets
against the flow's stricter reading (run parser port rows).

Configuration inputs of the merge
---------------------------------

The merge missed setup by 9.3 ps at SS on 28 configuration inputs, worst
``cfg_addr[6]`` to ``cfg_addr_pin[6]``. The path was the port buffer, an
HB1xp67, and three ``BUFx4`` hold buffers (123 ps at SS). The capture register
was clocked 30 ps before the reference register, and with a minimum input
delay of 0 the hold repair padded for it. It was the budget. The top launches
these inputs from registers placed at the merge's pins, which take at least
20 ps from their clock to the pin at FF (23.1 ps in flat timing), so their
minimum input delay is now 20 ps in every mode, in the merge and in the lane.
The lanes' vector words and the credits keep 0, because the lanes' clock
groups stand up to 29 ps from the merge's at SS.

``vec_credit`` into the merge
-----------------------------

The first whole run read setup -6.7 ps at SS at ``vec_credit`` and the CI
build hold -14.3 ps. The die's input delay of 0 to 450 ps counts from a top
register, and the merge's capture register is clocked through its own
branch, so the window at the merge's pin loses the 5% derate on about 650 ps
of insertion on both sides. Of the merge's own window (its view's setup arc
-72.4 ps and hold arc +156.7 ps at SS, 585 ps wide) the die's window, the
two derates and the uncertainties left almost nothing. The merge no longer
pads hold at this pin (its minimum is 0), the top buffers the pin and pads
what its own timing asks for, and the trunk now balances with fewer delay
buffers (below).

Clock balance between levels
----------------------------

The top's trunk balanced each partition with the insertion delay that the
partition's tree stage estimated, and flat timing then read the merge's
registers 21 ps before the top's at SS. The balance took 20 ps for every
delay buffer and dropped the remainder, while the buffers took 23 to 42 ps,
so it overshot in its first round and stopped at a spread of 18.4 ps. It now
takes each partition's mean register arrival on its routed and extracted
layout at SS, written with the partition's views, and the nearest whole
number of buffers at their measured delay. The tree stage then reached a
spread of 8.6 ps in one round (commit ``c6c2f48``).

Flat timing of that build reads the mean clock arrival of each register
group, late edge, in ``func``:

.. list-table::
   :header-rows: 1

   * - group
     - SS (ps)
     - FF (ps)
   * - top
     - 640.8
     - 377.8
   * - lane 0, 1
     - 645.4, 645.7
     - 388.5, 388.8
   * - lane 2, 3
     - 632.1, 631.6
     - 378.3, 377.9
   * - merge
     - 643.6
     - 373.5
   * - largest difference between any two groups
     - 14.1
     - 15.3

Every port register pair between levels lies in two of these groups, and
within a group the registers spread by at most 34.4 ps (lane) and 22.7 ps
(merge) at SS. These figures come from flat timing on the flow's own
extraction of commit ``c6c2f48``.

Result
------

With these changes every level reads ``SIGNOFF PASS`` (run signoff
closure), and the top's own run meets ``vec_credit`` (+3.6 ps at SS) and the
vector outputs (+4.7 ps hold at FF). Flat timing on the flow's extraction
meets every mode and corner (setup +2.2 ps at SS, hold +5.5 ps at FF). Flat
timing on the sign-off extraction of every level still reads setup -17.9 ps
at SS at ``vec_credit`` and hold -2.5 ps at FF in shift (-1.3 ps in func) at
the merge's vector outputs, both listed in ``signoff/pending``. The credit's
window loses the derate on both clock branches, which no budget carries;
closing it needs a register for the credit at the top's pin or a budget for
that derate, neither of which was tried.
