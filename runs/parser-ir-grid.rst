parser: IR drop at the merge
============================

The top's first whole run failed static IR drop at the merge::

  fail drop/VDD: 7.495 % (at most 2), 52.5 mV at u_merge (296.487, 265.137)
  fail drop/VSS: 8.9169 % (at most 2), 62.4 mV at u_merge (296.487, 264.753)
  note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 28 pin shapes on M9

Sign-off's solver draws a partition's whole current from nodes at its
middle: on each of the merge's M6 supply pins at x = 296.49 um, 143 mA for
the merge's 100 mW and 240 mA for each lane's 168 mW. The current map of
that run (``ir/VSS.current.csv``) shows where it went: about 10 mA from
each M6 pin through the one M7 strap beside the middle, then up to M8 and
along M8 for 8 um to the nearest M9 strap at x = 288.7 um. The M8 and M9
straps stood 21.6 um apart, and at 0.401 ohm a square a 1.6 um M8 strap
takes 2 ohm over 8 um. The M7 straps did cross the partitions (17 shapes
and 187 V6 arrays over the merge), so the partitions' grid with via rules
alone was not the cause.

The grid was changed in the solver's own script on the routed top, one
step at a time, before any layout was redone. Each row is the worst node
on VSS.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - merge (mV)
     - worst
   * - first pass
     - M7 every 10.8 um, M8 and M9 every 21.6 um
     - 62.4
     - 8.92%
   * - E1
     - M7 straps every 2.7 um over the partitions
     - 48.1
     - 6.87%
   * - E2
     - E1 and M8 every 5.4 um over the partitions
     - 27.8
     - 3.97%
   * - E3
     - E2 and M9 every 10.8 um over the partitions, taken as supply pins
     - 15.2
     - 2.17%
   * - E4
     - E3 with M7 every 1.8 um over the partitions
     - 12.1
     - 1.75%

E4 went into the grid: M8 every 5.4 um and M9 every 10.8 um over the whole
die (the top routes no signal above M7), and M7 straps every 1.8 um over the
partitions, with V6 and V7 arrays at every crossing. The top's own tenant
table then set the worst node at 12.2 mV, and the merge followed at 12.1 mV.

The first run of the new top with the sign-off command (``--only
slack,electrical,ir``, build of commit ``37ca60d``) read 1.86% on VDD and
0.89% on VSS, but without the partitions' power, which comes from their own
whole runs and was 0 there. The worst node was then a vector output buffer
in the north port rows (13.0 mV). The whole run of the top gives the
figures with every partition's current.
