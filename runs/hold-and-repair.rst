Hold and repair cells
=====================

In release 1.0 the layout added 20,901 hold and repair cells to a lane's
49,700 synthesized ones, and 9,306 to the merge's 20,900. This record
classifies them by cause, removes the causes, and gives the counts before
and after. The counts are the final netlists' instances by name prefix,
read with ``flow/checks/repair_classes.py``, which also follows every hold
buffer to the pins it serves and dates each added cell by the stage
database in which its name first appears.

Causes
------

Release 1.0's routed lane and merge (commit ``619ea37``) read as follows.

.. list-table::
   :header-rows: 1

   * - class
     - lane
     - merge
     - cause
   * - hold buffers on scan links (register to ``SI``)
     - 8,537
     - 1,691
     - 96% of the lane's links joined registers of two different clock
       gates or a gate and the free clock, with up to 30 ps of skew at FF,
       and 6,715 of the 7,901 scan inputs met hold before repair and were
       padded only for the repair margin
   * - hold buffers from input ports to register ``D``
     - 1,526
     - 5,667
     - the merge credits no minimum delay at the lanes' vector words, and
       every word bit feeds two pin-slot registers
   * - hold buffers into the macros through the collars
     - 1,070
     - 820
     - the macros' typical views are derated 10% early
   * - timing-driven placement's buffers (``rebuffer`` at global placement)
     - 3,628
     - 769
     - the placer keeps the buffers of its trial repairs
   * - placement repair's rebuilt logic (``remap``)
     - 4,099
     - 0
     - setup repair at placement, in a session without the dont-use list
       (run record "Dont-use cells in the final netlists")

Every hold endpoint bound at FF. The repair margin was 10 ps on top of
sign-off's own 8 ps hold uncertainty and 5% derate.

Fixes
-----

#. Scan chains are stitched clock group by clock group within each strip
   (``flow/scripts/scan_stitch.tcl``), so that a link joins two registers
   of one gate's subtree or of the free clock, except at group boundaries.
#. The hold repair margin is 5 ps. In release 1.0 the flow's last worst
   hold was 7.2 ps in the lane and 2.8 ps in the merge against sign-off's
   7.1 and 5.7 ps at FF, so 5 ps covers the gap to sign-off's extraction.
#. Each lane keeps its vector outputs 8 ps after its mean clock arrival
   (output minimum of -8 ps), and the merge credits 8 ps at its vector
   inputs. The lanes' output registers reached their pins 23 to 27 ps
   after that arrival without padding. A credit of 12 ps made the lane pad
   its outputs, and its setup at the vector pins fell to 0.3 ps in the
   flow.
#. The lane's timing-driven placement keeps no trial buffers
   (``GPL_KEEP_OVERFLOW`` = 0). The merge and the top keep them: without,
   the merge's placement repair ended 12 ps short on its vector buses, and
   the top took 1,700 more slew buffers at global routing, filled its port
   rows and left ``vec_credit``'s hold unrepaired.
#. The placement repair takes the dont-use list.

Results
-------

Counts on the final netlists of the layout of commit ``b8f3fb9``, release
1.1:

.. list-table::
   :header-rows: 1

   * - class
     - lane, 1.0
     - lane, 1.1
     - merge, 1.0
     - merge, 1.1
   * - hold
     - 11,231
     - 3,992
     - 8,208
     - 5,803
   * - ``rebuffer``
     - 5,081
     - 850
     - 1,091
     - 1,220
   * - ``remap``
     - 4,518
     - 1,194
     - 2
     - 1
   * - ``load_slew``, ``wire`` and ``max_length``
     - 71
     - 1,296
     - 5
     - 7
   * - hold and repair
     - 20,901
     - 7,332 (-64.9%)
     - 9,306
     - 7,031 (-24.4%)

The lane's scan links now carry 651 hold buffers (497 scan inputs), against
8,537. Its slew repair at placement took 1,286 buffers where the placer's
own had stood. The top, which keeps its own causes, went from 6,189 to
5,814 hold and repair cells (786 hold buffers, 2,298 ``rebuffer``, 30
``remap``, 2,700 ``load_slew`` and ``max_length``). Over the whole parser,
with four lanes, hold and repair cells fell from 99,099 to 42,173. The
top's ECO window step of the final release build (run record "Release
1.1") added one buffer, ``hold_window10603``: 5,815 at the top and 42,174
for the whole parser.

The merge misses the target of 40% fewer. Its remaining hold buffers serve
the lanes' vector words at the pin slots (4,715 buffers on 4,434 register
pins, median -8.2 ps before repair) and the macros' inputs (about 860).
Four further attempts did not reach it:

* a credit of 12 ps at the vector inputs left 6,488 hold and repair cells,
  but made the lanes pad their outputs (lane setup +0.3 ps in the flow);
* the placer without its trial buffers left 7,836 and missed setup by
  8.4 ps;
* one hold buffer behind each vector input's port buffer, ahead of the
  fanout to the two pin-slot registers, left 6,535, since the repair
  still padded each register for its margin;
* moving clock gates up the tree found no gate of the merge late at the
  tree stage (the pin slots' registers stood within 2 ps of the ungated
  ones at FF).

In flat timing of release 1.0 at FF the lanes' words reached the pin slots
with 39 ps of hold slack, 29 ps of it from the merge's own hold buffers,
so the budget between the levels, which counts the uncertainty and the
derate on both sides, is what keeps them.
