parser_merge: detailed route at the reorder macros
==================================================

With the memory pins on tracks, the merge routed in 32 s but left
violations on M4 at the pin edges of the reorder macros nearest to the
lane buses::

  Violations left: 530 Metal Spacing on M4, 229 Lef58SpacingEndOfLine on M4,
  158 Lef58EolKeepOut on M4, 107 Corner Spacing on M4, 87 Short on M4
  27 at ( 14.85 18.77 ) - ( 14.92 20.09 ): pins or wires hemmed in by
  obstructions or supply wires

The pins of fakeregfile_128x64 are 0.024 um squares at the macro edge,
0.048 um from the ends of its M4 supply stripes. The extraction at the end
then failed on the same faults (RCX-0577), so no SPEF, GDS or views exist.

One trial kept 70% of M4 and 50% of M5 free in a 3 um band in front of
each memory's pin edge during global routing. It did not help.

=========================  ======  ==========
figure                     first   pin bands
=========================  ======  ==========
edges over adjusted cap    46      129
router violations          1251    1268
=========================  ======  ==========

Almost every marker lay on a net of a reorder macro's own pin (394 of 400
nets), every eighth read-data bit among them, next to the end of a supply
rail. The router entered those pins from M5 by a V4 via, whose M4 pad
reached 0.017 um into the macro, 0.017 um from the rail's end::

  Corner Spacing  srcs: net:_06960_ net:VSS
  bbox = (14.9000, 18.7920) - (14.9170, 18.8160) on Layer M4

The fix blocks M5 and V4 over a strip along each memory's pin edge (0.20 um
inside, 0.06 um outside) before global routing, so that every pin is
entered along its M4 track from outside. Routing the pin nets first and
letting wires leave the tracks were tried on the same database and changed
nothing (1,226 and 1,268 markers).

==========================  ========  ==========  ========
figure                      first     pin bands   pin strip
==========================  ========  ==========  ========
edges over adjusted cap     46        129         104
router violations           1251      1268        0
==========================  ========  ==========  ========

The strip costs two M5 tracks at each pin edge. The lane's memories keep
their access unchanged, since fakeregfile_64x64 starts its rails 0.072 um
from the pins and the lane routed clean.
