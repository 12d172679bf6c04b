==============================================
fp3-brick-1651: centred middle pair at 1,651 um
==============================================

The third arrangement keeps the middle of the west and east edges free, so
that the west and east port pins face no macro. The middle row holds a pair
of macros centred on the die (west low and south high), with a 60 um gap
between them. The bottom row holds three macros, the top row two, and the
east high macro stands under the keep-out. The middle row is lowered so that
its east macro clears the one under the keep-out by a channel.

Results
=======

==================================== ==============
Figure                               Value
==================================== ==============
utilization after placement          47.2%
cells and taps                       515,481 um2
WNS, TNS at placement (ideal clocks) -1.554, -229.7 ns
global route resource, demand        788,539, 660,650 (83.8%)
overflow                             88,263 tracks
gcells above 100%                    39.0% of the die
wire length                          5.94 m
==================================== ==============

Cause
=====

The west and east pins are free, but the centred pair cuts the middle of
the die into a ring of channels, and the lower row gap is only 87 um high.
Every row gap overflows horizontally, and the allocator and error counters
are pulled apart, which costs 1.1 ns against fp2.

Decision
========

Rejected. None of the three arrangements routes at the 44% outline, so the
outline is raised (fp4).
