parser_merge: detailed route at the reorder macros (failed)
===========================================================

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

The cause is not settled. Still to be tried: approach the pins from M5
only, or set the macros off the lane buses.
