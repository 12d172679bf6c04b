=====================================================
fp6: turned macros at the frozen outline
=====================================================

Release 1.0 is routed at 1,852 um because no arrangement of the upright
macros routed at the 1,703.48 um outline fixed at RTL freeze (run
fp5-frozen-outline). Here the macros may turn: at R90 a macro is 397.5 um
wide, so a row of three leaves 488.3 um of the core for vertical wires
instead of 241.7 um. All runs below are at a 1,702 um die (the frozen
outline on the row grid), on the netlist of run rtl-reset, and are judged at
the trial global route of ``flow/congestion.tcl`` unless the full flow is
named. ``flow/congestion_map.py`` draws each placement with its overflow.

Structures
==========

========= ================================================ ========== ======= ======== ========
Run       Structure                                        Overflow   Short   WL (m)   Placed
                                                           (tracks)   edges            WNS (ns)
========= ================================================ ========== ======= ======== ========
a1        ring with the top and bottom rows turned         25,096     1,771   5.38     -3.263
a2        turned streets: a1 with the west middle macro    49,438     2,564   5.80     -3.190
          turned, so the bottom row's channels run up
          past the middle row, and unit regions
a2n       turned streets without unit regions              13,356     253     5.11     -2.783
a3        south slot open: bottom centre clear, south low  76,257     9,387   6.18     -3.913
          in the middle row, with unit regions
a3n       a3 without unit regions                          28,272     1,214   5.46     -4.619
a4        turned streets with every column 60 um in from   37,979     2,037   5.47     -2.184
          the edges and east high turned
========= ================================================ ========== ======= ======== ========

"Short edges" are gcell edges that lack real tracks, not only the
adjustments' share. The placed WNS is before any timing repair; release
1.0's floorplan placed by the same flow reads -1.701 ns.

a1 was designed from fp5's map: the rows of three macros at the top and
bottom. Turning them moved the overflow to the junctions where the bottom
row's channels meet the middle row: the upright west and east middle macros
narrowed the channels' mouths to 71 and 72 um. a2 turned the west middle
macro, so the west channel runs 153 um wide from the bottom row to the top
row, and overflow fell to 13,356 tracks (a2n). What was left lay in the east
column's gaps (the east pins face an upright macro) and at the mouth of the
top row's east channel.

Unit regions (``flow/regions.tcl``) held each input unit to the tiles
nearest its own macros' pin edges and the allocator, crossbar and counters
to the open middle, at half density, during global placement only. They
made every arrangement worse: a2 against a2n, a3 against a3n. The half
perimeter after legalization grew from 3.33 m to 3.81 m, since the regions
squeezed each unit against its macros and pushed the logic that joins units
apart. Counted by ``flow/units.py``, 45% of the wire length lies inside the
four input units, the allocator and the counters, and only 5% between
units, so regions do not shorten it. The crossing counts by unit pair are in
the specification, section Turned macros at the frozen outline.

a3 kept the south cluster's path clear and put a third macro into the middle
row, which every wire between the halves must then cross; a4 widened the
side bands for the pins at the cost of the streets. Both were worse.

Capacity
========

On a2n the trial route asks for 62% of the tracks that the global route
adjustments leave (met2 75%), against 42.5% for release 1.0's floorplan at
1,852 um. The half perimeter is the same at both outlines (3.33 m against
3.27 m), because the units stand around their own macros at much the same
distances, while the free core falls by 29%. The adjustments were lowered
for the frozen floorplan from met1 0.45, met2 0.35, met3 and met4 0.20 to
0.30, 0.25 and 0.15 (met5 0.10 as before). On the same placements:

========= ================= =================
Run       0.45/0.35/0.20    0.30/0.25/0.15
========= ================= =================
a1        25,096            10,447 (1,014)
a2n       13,356 (253)      2,365 (8)
========= ================= =================

Under the lower adjustments the trial route of three placements of the
turned streets was then compared, each a change that the map or the
reviewer's reading asked for:

========= ================================================ ========== =======
Run       Change from a2n                                  Overflow   Short
                                                                      edges
========= ================================================ ========== =======
a2n       none                                             2,365      8
fr2       60 um south band, for the pins facing south low  7,815      890
t4        cells held to 20% in the bands in front of the   8,654      209
          bottom and top macros
t5        the same at 50%                                  3,066      121
t6        placement density 0.55 in place of 0.60          3,884      0
========= ================================================ ========== =======

The figures move by thousands of tracks with small changes, since every
placement differs, so the full flow decided.

Full flow
=========

``make gds PNR_FLOORPLAN=frozen`` (turned streets, adjustments 0.30, 0.25
and 0.15, placement density 0.55 from fr3 on):

========= ========================================================= =========================================
Run       Change                                                    Outcome
========= ========================================================= =========================================
fr1       a2n's floorplan                                           detailed route reached no violation, and
                                                                    the routed repair +0.039 ns of setup; the
                                                                    slew rounds then rerouted 462 nets and
                                                                    left 45 shorts, 21 of them in the south
                                                                    band at x 634 to 675 um, and extraction
                                                                    stopped on them
fr3       density 0.55; detailed routing called again while         stopped: the reviewer found the cause of
          violations are left                                       fr1's 24 shorts at the turned macros (F1)
fr4       review fixes F1 (bar vias), F2 (driver steps) and F3      detailed route left one met1 spacing
          (42.3 um south band)                                      fault at the keep-out's west edge, and
                                                                    the antenna repair could not buffer a
                                                                    replica flop's net, which stopped the
                                                                    stage
fr5       rows 1.38 um short of the keep-out; antenna buffers may   routed with no violation; finish report:
          go on a replica flop's net                                setup -0.416 ns, hold +0.163 ns, core
                                                                    skew 0.907 ns and insertion 4.305 ns,
                                                                    12 pins over the slew limit (9 on clock
                                                                    trunks), 2 macro read pins over their
                                                                    capacitance limit
fr6       fr5 at placement density 0.60                             stopped at placement: a slew buffer
                                                                    21.8 um from a macro pin
fr7       clocks east of the AXI port, in front of the bottom row's stopped in the slew rounds, which tried to
          east channel, read ports of the west turned macros into   resize a macro pin's driver; before that
          the channels, macro driver nets kept from repair          the routed repair reached setup +0.16 ns
                                                                    and hold +0.08 ns with 66 pins at or
                                                                    over a limit
fr8       fr7 with the slew rounds passing over a macro pin's       routed with no violation; setup
          driver, and the tree's first inverters within 1,100 um    -1.728 ns on the routed design before
          of the clock pin (run ct1)                                its repair (fr7: -0.305 ns); stopped
                                                                    for the release
fr9       fr8's flow with fr7's tree (no trunk reach), after the    repeated fr7 up to the routed repair
          release run                                               (+0.166 ns, 117 pins at a limit);
                                                                    three slew rounds rerouted 834 to 1,406
                                                                    nets each and left 83 pins over; the
                                                                    trunk repair left 3 nets off the rule
                                                                    and 12 shorts, on which the ECO's
                                                                    extraction stopped
========= ========================================================= =========================================

In fr5 the clock pins stood in front of the bottom centre macro, so five of
the eight root trunks ran 280 to 390 um along the south band (review F3) and
the far quarter's trunk was long: the tree was 0.8 ns later than at
1,852 um. fr7 moved the clock pins to the east channel.

In fr1 the timing on global routes read -2.31 ns after repair and the
routed design -0.345 ns before its repair, so the global routes' detours
overstate the wires at this density. The tree and repair took the cells from
40.7% of the free core at placement to 54.3% after the repair on global
routes (fr1), and from 40.9% to 53.6% in fr4 (517,234 to 677,198 um2,
``flow/area_origin.py``). Release 1.0 grew by 135,153 um2 from placement to
the routed design, so the smaller outline removes no repair: it adds some.

.. image:: fp6-fr5-layout.png
   :alt: Routed layout of fr5 at 1,702 um: six turned and two upright macros, keep-out at the NE corner

The picture is made by ``make picture`` from fr5's routed layout.

Outcome
=======

The frozen outline routes with turned macros: every full flow from fr4 on
reached a detailed route with no violation, until the repairs after it
rerouted hundreds of nets (fr9). It does not close timing. The
routed setup slack before repair moved between -0.3 and -1.7 ns from one
run to the next with small changes, the repair after routing reached
+0.16 ns in fr7 but stopped there with 66 pins at a limit, and fr5's tree was
0.3 ns over the skew target and 0.8 ns over the insertion target. The
global route of every run overflowed by 7,000 to 13,000 tracks, which
detailed routing absorbed, so the condition for a full sign-off, a global
route without overflow and timing nearly met, was never reached. The limit
is the one measured above: the same wire length in 29% less free core.

Release 1.1 therefore keeps the ring at 1,852 um (``PNR_FLOORPLAN=ring-1852``,
the default), and the frozen floorplan stays buildable with
``PNR_FLOORPLAN=frozen``. die_area_um2 and the utilization stay on the
pending list with these attempts. Not tried: a placement of each unit's
logic between its macros' pin edges by hand, and a floorplan that turns the
macros of the east column as well, which does not fit under the keep-out
with 60 um between macros.
