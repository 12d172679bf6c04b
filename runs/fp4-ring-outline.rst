=====================================================
fp4-ring-outline: smallest outline for the open middle
=====================================================

None of fp1 to fp3 routes at the 44% outline of 1,651 um, so the open
middle arrangement of fp2 was placed and routed globally at larger
outlines. Bands, pins and macro order are those of fp2. The trial route is
``flow/congestion.tcl`` on the placed design, with the layer adjustments
of the route stage (met1 0.45, met2 0.35, met3 0.20, met4 0.20, met5 0.10).

Results
=======

====== ============ ============== ========= ============ ===============
Die um Utilization  Demand / cap.  Overflow  Over 100%    WNS placed (ns)
====== ============ ============== ========= ============ ===============
1,651  46.3%        74.6%          51,397    19.1%        -0.422
1,771  33.8%        49.9%          9,525     2.5%         0.288
1,851  28.5%        43.8%          5,181     2.0%         0.527
1,891  26.2%        40.0%          2,899     0.3%         0.544
1,931  24.4%        32.6%          511       0.0%         0.506
1,971  22.7%        34.1%          781       0.1%         0.147
2,011  21.5%        31.9%          803       0.1%         0.661
====== ============ ============== ========= ============ ===============

Overflow is in tracks, over 100% is the share of gcells above their
capacity, and utilization is as the specification defines it, at
placement.

Cause
=====

Up to 1,891 um the column gaps of the top and bottom rows overflow over
their whole height, because the macros block met4 and every vertical wire
has to pass a gap or a side band. From 1,931 um on the rest is local and
does not shrink with the die: the west and east bands beside the middle
macros, which face the west and east port pins, and the south band where
the south and local port pins meet the bottom centre macro. At 2,011 um::

  west band    vertical    114 gcells   191 tracks
  east band    vertical     54 gcells   122 tracks
  south band   horizontal   56 gcells    91 tracks

A variant with the middle row macros 120 um in from the west and east
edges and 100 um bands at the north and south edges (fp4-ring-inset in
the table of runs) freed the side bands but moved the overflow into the
column gap of the bottom row: 9,995, 2,072 and 1,307 tracks at 1,851,
1,891 and 1,931 um.

Decision
========

The die is set to 1,931 um, the smallest outline at which no gcell lies
above its capacity in the trial route and the overflow is at its lowest.
Its utilization is 24.4% at placement against the specification's 44%,
which the eight macros cannot reach. The overflow left at 1,931 um is
followed into the route stage.

The outline derivation first assumed 10% growth of the synthesized cells
for the tree and repair. The placed runs measured 506,000 to 515,000 um2 of
cells and taps against 441,600 um2 at the floorplan, so the derivation now
assumes 20%, which gives a 44% outline of 1,682 um for the final netlist
(37,908 cells).
