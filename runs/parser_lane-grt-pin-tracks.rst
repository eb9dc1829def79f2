parser_lane: memory pins off the routing tracks
===============================================

The first global route of the lane and the merge stopped in pin access::

  [ERROR DRT-0073] ... 1865 pins of blocks lie on no track of their layer

The macros stood on whole rows (0.27 um), and their M4 pins then fell
between the M4 tracks (0.048 um). macros.tcl now moves each memory by
whole rows, at most seven, until its first M4 pin lies on a track.

The same floorplan run also thins the cells to 50% in a band 10.8 um wide
along the pin edges of both header macros, where the trial route had
reached 111% beside u_header_high. The band is a soft blockage, because a
hard one failed detailed placement on the end caps (DPL-0033).

=======================  =========  =========
figure                   before     after
=======================  =========  =========
pins without access      1865       0
placed WNS, ps           +25.8      +20.5
edges over adjusted cap  100 trial  67
router violations        n/a        0
antenna violations       n/a        0
=======================  =========  =========

The tightest spot after the fix is still 111% (1.5% of the die above
100%), but every edge over the adjusted capacity has free tracks, and the
route closed with no violation. The GDS was written at 10:43.
