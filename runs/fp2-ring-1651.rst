=======================================
fp2-ring-1651: open middle at 1,651 um
=======================================

The second arrangement leaves the middle slot of the grid empty, so the
crossbar, the allocators and the staging logic get one contiguous region in
the middle of the die. The north pair stands in the top row (west and
centre), the west pair in the west column, the south pair in the bottom row
(centre and east) and the east pair in the east column, with its top macro
stepped down under the keep-out (40 um clearance). Bands and pins are as in
fp1.

Results
=======

==================================== ==============
Figure                               Value
==================================== ==============
utilization after placement          46.3%
cells and taps                       506,149 um2
WNS, TNS at placement (ideal clocks) -0.422, -1.30 ns
global route resource, demand        787,603, 587,416 (74.6%)
overflow                             51,397 tracks
gcells above 100%                    19.1% of the die
wire length                          5.32 m
==================================== ==============

Cause
=====

The open middle shortens the wires by 14% against fp1 and timing is close
to met, but the column gaps of the top and bottom rows still overflow over
their whole height, as do both side bands. The tightest spot (285%) lies
under the lower right corner of the top centre macro, where the north pins,
which cannot cross the macro on met4, meet its read data pins and the mouth
of the column gap.

Decision
========

Best of the three arrangements at this size. It is the one carried into the
search for the smallest outline that routes (fp4).
