==================================================
fp5: arrangements at the frozen outline, and below
==================================================

The routed layout stood at 1,931 um against the 1,703.48 um outline that
the RTL freeze fixed at 44%. We placed three arrangements at the frozen
outline (1,702 um die on the row grid) and routed each globally with
``flow/congestion.tcl`` (layer adjustments of the route stage: met1 0.45,
met2 0.35, met3 0.20, met4 0.20, met5 0.10). All runs use the netlist of
the reset change (run rtl-reset, 40,732 cells). ``flow/congestion_map.py``
draws each placement with its overflow.

Changes common to all runs
==========================

* Replica stripes are an inclusive region: replica *r*'s flops may stand
  only in stripe *r*, but other cells may use the stripe rows too. The
  spacing rule binds only the replicas of one triplet, and the three gap
  rows between stripes still keep them 8.16 um apart.
* The placer's timing iterations no longer keep their trial buffers
  (``-keep_resize_below_overflow 0``). At the frozen outline they had left
  8,125 ``rebuffer`` cells, 45,945 um2 or 8.3% of the placed area (a1).
* Channels and side bands take no density cap.

Runs at 1,702 um
================

========= ============================================ ========== ============ ======= ========
Run       Arrangement                                  Overflow   Gcells over  WL (m)  WNS (ns)
========= ============================================ ========== ============ ======= ========
a1        south slot open: centre column top and       40,381     10.4%        5.54    -0.393
          middle, south cluster packed around S
a2        ring (open middle, as pr3)                   28,116     13.9%        5.26    -0.013
r1703     ring, placer keeps no trial buffers          39,029     15.7%        5.53    -0.327
t1703     r1703 with the middle macros 60 um in, the   32,441     10.9%        5.42    -0.896
          bottom centre macro 20 um east and the
          local port west of S
========= ============================================ ========== ============ ======= ========

Overflow is in tracks after the router's own rip-up rounds, "gcells over"
the share of the die above 100%, WL the global route's wire length and WNS
the placed slack at the slow corner.

a1 is the arrangement that keeps the vertical path of the south edge, which
carries the most pins, clear. It moves the overflow into the middle row,
which now holds three macros: both column channels overflow over their whole
height (4,398 and 5,324 tracks lacking), and the west and east bands beside
the middle macros too. a2 moves it back to the top and bottom rows. The
placement of r1703 and t1703 differs from a2's, and their overflow is of the
same size, in the same places.

Cause
=====

The SRAM LEF obstructs met1 to met4 over the whole macro, so only met5, which
runs horizontally, crosses a macro. Any horizontal line through a row of
three macros leaves 1,681 - 3 x 479.8 = 241.7 um of the core for vertical
wires, about 550 tracks on met2 and met4 after the adjustments, before the
cells in those channels take their own share. Eight macros of 397.5 um height
in a 1,681 um core make such a row unavoidable: the west and east columns
hold three macros each (1,192.5 um of 1,681), so at least 700 um of height
has macros in both, and the centre column must then be clear there, which
leaves no room for its two macros.

Counted on the placement of t1703, the nets that cross a row of three
macros are:

================================ ====================== =================
Line                             Nets crossing           Tracks, about
================================ ====================== =================
middle of the bottom row         558                     550
top of the bottom row            656                     550
bottom of the top row (y 1,211)  1,014                   550
================================ ====================== =================

The south edge alone has 470 pins (S 158, local 158, AXI 112, test 42).
Since the cells fill 43% of the free core, logic stands on both sides of
every macro row, and the crossings exceed the tracks by a wide margin in all
three arrangements. The frozen outline does not route with these macros,
and die_area_um2 stays open.

Smallest outline that routes
============================

The ring was then placed and routed globally at larger outlines, and each
step followed the congestion map:

========= ================================================= ========= ============ =======
Run       Change                                            Overflow  Gcells over  WNS
========= ================================================= ========= ============ =======
r1771     ring, as a2                                       15,775    4.3%         -1.000
r1811                                                       9,458     1.8%         0.072
r1851                                                       2,026     0.1%         0.207
r1891                                                       3,002     1.4%         -0.030
r1931                                                       490       0.0%         0.306
s1811     local port moved west of S, so that it takes the  5,266     1.4%         0.255
          bottom row's west channel and the south input
          unit keeps the east one
s1851                                                       2,248     0.4%         0.318
t1771     s with the middle-row macros 60 um in from the    7,405     1.5%         0.169
          side bands, for the west and east port wires
t1811                                                       7,507     1.3%         -0.115
t1851                                                       1,399     0.0%         0.096
u1771     t with a 90 um south band                         15,395    3.5%         -0.627
u1811                                                       3,897     1.0%         0.250
========= ================================================= ========= ============ =======

At 1,851 um, r1851's overflow lay in the bottom row's east channel
(south low | south high, 1,052 tracks lacking), where the local port and the
south input unit met. Moving the local port west of S spread that over both
channels (s1851). Insetting the middle macros took the west band from 946
tracks lacking to none (t1851). What remains at t1851 is 1,399 tracks in the
two bottom-row channels and the south band, with no gcell edge short of real
tracks. t1851 is the layout's floorplan: its full flow routed with no
violation (runs pr4-ring-1851). Below 1,851 um the bottom-row channels
overflow over their whole height, as at the frozen outline.

Not run: an arrangement with macros rotated by 90 degrees, which the
floorplan check's orientation rule does not allow (pins on met4 would face
sideways), and placement regions that hold units to their macros, which the
flat netlist's unnamed gates cannot be assigned to.
