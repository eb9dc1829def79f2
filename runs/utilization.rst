Utilization after the floorplan
===============================

The 63% utilization target holds at the floorplan: each partition's core
is sized from its synthesized cells, with every flop counted as its scan
twin, and its macros. The floorplan check holds the placed layout to it
within 6 points. What the later stages add is counted below by cell kind on
the routed netlists of commit ``c6c2f48`` (instance names of the flow:
``hold*``, ``input*`` and ``output*``, ``clkbuf*``, and the repair's
``rebuffer*``, ``split*`` and ``remap*``), in points of the core area.

.. list-table::
   :header-rows: 1

   * - kind
     - lane (30,355 um² core)
     - merge (9,792 um² core)
   * - macros
     - 30.30
     - 25.82
   * - synthesized logic and scan flops, as sized by the flow
     - 31.43
     - 37.24
   * - hold buffers
     - 2.88 (11,250 cells)
     - 6.49 (7,589 cells)
   * - timing repair
     - 2.13
     - 0.89
   * - port buffers
     - 0.28
     - 2.06
   * - clock tree and gates
     - 0.54
     - 0.62
   * - routed, as sign-off reads it
     - 67.97
     - 74.07

The merge's extra points come from its pins: 2,935 port buffers on its
2,993 pins (a lane has 1,303), and hold buffers on the lanes' vector words,
which take a minimum input delay of 0 because the lanes' clock groups stand
up to 29 ps from the merge's. In the first pass the merge stood at 74.9%,
when it also padded its 578 vector outputs by 15 ps and its configuration
inputs from a minimum of 0 (run timing between levels); with the top's
port rows those two paddings are gone.
