=============================================
fp1-grid-1651: three by three grid at 1,651 um
=============================================

The first floorplan run places the eight macros in the grid of the
specification (Floorplan, Outline), scaled to the 44% outline of the
``NUM_VCS`` = 2 netlist. The outline derivation of ``flow/floorplan.tcl``
gave a die of 1,651 um with 10% growth for the tree and repair (it now
assumes 20%, see fp4). At that size three columns of 479.78 um leave 65 um
column gaps with 30 um side bands, and three rows leave 159 um row gaps with
60 um bands at the north and south edges. The top east slot is given to the
keep-out and the middle centre slot holds a macro. North and south pins are
on met4.

Global placement, scan stitching, stripes and repair ran as in
``flow/place.tcl``, followed by the trial global route of
``flow/congestion.tcl``.

Results
=======

==================================== ==============
Figure                               Value
==================================== ==============
utilization after placement          46.8%
cells and taps                       511,687 um2
WNS, TNS at placement (ideal clocks) -1.483, -206.0 ns
global route resource, demand        787,706, 686,869 (87.2%)
overflow                             121,514 tracks
gcells above 100%                    52.2% of the die
wire length                          6.16 m
==================================== ==============

By layer, met2 asks for 102% of its resource (204,993 against 200,131
gcell tracks), met1 for 89% and met3 for 88%. The tightest spot, at
(1,035, 1,173) um under the lower right corner of the top centre macro,
asks for nearly eight times what detailed routing can fill.

Cause
=====

Every column gap and both side bands overflow vertically over their whole
height, and both row gaps overflow horizontally. The macro LEF obstructs met4
from x 7.1 to 472.7 um of the macro, so no vertical wire crosses a macro and
met5 is the only horizontal layer over one. All vertical traffic is squeezed
into two 65 um column gaps and two 40 um bands. Demand exceeds the routing
resource of the die as a whole (87% used, met2 above 100%), so no local
change rescues the grid at this size.

Decision
========

Rejected. The arrangement splits the free area into thin channels, which
lengthens the wires (6.16 m against 5.32 m for fp2).
