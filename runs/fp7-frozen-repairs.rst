====================================================
fp7: the frozen outline, growth and order of repairs
====================================================

Runs fr1 to fr9 (fp6-frozen-turned) routed the turned streets at the frozen
outline with no violation, but the repairs after detailed routing rerouted
hundreds of nets a round and left shorts, the trunk repair ripped up whole
trunks in a full layout, and the routed setup slack before repair moved
between -0.3 and -1.7 ns from run to run. These runs keep the turned streets
and change the flow around the route, each from the reports of the one before.
Every run is ``make gds PNR_FLOORPLAN=frozen PNR_DIR=build/frN`` on the
synthesized netlist of release 1.1 (the same file, byte for byte).

The route stage is now two stages. ``5_1_route`` routes and repairs on the
extracted wires and saves its database; ``5_2_limits`` (``flow/limits.tcl``)
mends the limits that are left and checks the trunks, so that it can be run
again on its own.

fr10: trunks first, limits as an ECO
====================================

Changes from fr9, each from fr9's log:

* The global router drops the trunk rule on nets in crowded gcells (GRT-0273
  on 24 trunk nets in the first global route of fr9, and on hundreds in the
  repairs after it). The rule is now given back to every trunk net before
  each detailed route, and the trunk nets that have no wires are routed first
  (``-first_nets``), so the signal nets route round them. The trunk width
  check after the last repair only checks.
* The slew rounds after the routed repair are an ECO. Only added and resized
  cells are placed; every other cell is locked for the call, so that no net
  is routed again merely because a neighbour was pushed aside. Each pin over
  its limit is counted by class: clock trunk, clock leaf, port, macro pin,
  replica flop, data net in a channel (over 300 um of wire) or short data net.
* The routed repair times on the extraction engine of the ECO and finish
  stages, which read setup within 25 ps of sign-off (run eco1), with a setup
  margin of 0.05 ns in place of 0.15 ns on the engine that read 0.12 ns low.
* The slew margin on the global routes is 20% in place of 15%. On fr5 the
  routed slews at the slow corner were 1.22 to 1.26 times those on the global
  routes for the worst 1% of the nets above 0.5 ns (both extractions read
  with the same script: 19,823 nets above 0.3 ns, median ratio 1.00, 99th
  percentile 1.25).
* The SRAM address drivers are sized up on the global routes where their pin
  misses the macro view's 0.15 ns less the margin. None did.

Outcome. Every trunk net was routed first (2,564 nets), and detailed routing
ended with no violation. The routed design before repair read -1.900 ns,
against -0.305 ns in fr9 on the same placement, and the routed repair stopped
at -0.94 ns after 28 rounds, most of them undone because their cells did not
route (1,547 of 1,645 changed cells put back in round 1). Every worst
endpoint was in the west input (``u_input_west.g_vc[*].g_entry[*].u_tag``).

The limits ECO on its database found 204 pins over the slew limit, less 5%:

====================== ======== ========
Class                  round 1  round 2
====================== ======== ========
data net in a channel  160      86
macro pin              24       14
clock trunk            9        9
port                   6        4
short data net         5        9
nets routed again      95       47
====================== ======== ========

Against fr9's rounds, which routed 834 and 1,406 nets again, each round
touched only its own nets. But a 16x buffer put at its driver found no room
near by and was moved up to 630 um by the legalizer, and the detailed route after
round 2 left 4 violations, in the west band at x 104 to 127 um, y 560 to
571 um, through three calls. The run was stopped there.

The 68 nets over the limit after the routed repair were read one by one on
fr10's database (slow corner, kit rules):

* 42 were 466 to 2,816 um long, driven by buffers of up to 12x that the
  repair on global routes had judged within the limit;
* 24 were SRAM address and mask nets of turned macros, 54 to 222 um of wire
  from a 4x driver, at 0.15 to 0.29 ns against the view's 0.15 ns;
* the rest were the clock trunks of the quarters farthest from the clock
  pins, since fr10 was built without the 1,100 um trunk reach (as fr9).

fr11: density caps in the bands
===============================

A read-only study of fr7 to fr9 (``build/h-ana``, not kept in the repository)
found that the spread between fr7 and fr8 lies in the data path, not in the
clock tree: on the same endpoints launch and capture latency differed by less
than 0.08 ns. fr8's worst paths started in the west input, ran to the west
low macro's read mux in the west side band at (33, 216) um and back, 2.6 mm of
path, and a 28 um net there was routed round the crowded band (0.264 pF, an
``inv_2`` taking 1.54 ns). The global route of fr9 was most crowded there (140
to 153% near x 27.6 um, y 400 to 500 um), and before repair it took a 44 um
net (``_01059_``) 876 um round, which gave the -9.86 ns on global routes.

The worst 20 endpoints of each run, on the routed parasitics that each run's
last clock balance wrote (replayed on its global route database, within
0.15 ns of the logs' figures):

=============================== ========================== ==========================
Figure                          fr7                        fr8
=============================== ========================== ==========================
slack (ns)                      -0.16 to +0.02             -1.48 to -1.37
start register                  local input control, at    west input control, at
                                (622, 370) um              (519, 1077) um
launch / capture latency (ns)   3.57 / 2.83 to 2.93        3.62 / 2.85 to 2.87
data cell delay (ns)            10.64 to 10.93             11.77 to 11.89
data wire delay (ns)            0.06 to 0.19               0.30 to 0.31
path length (um)                1,267 to 1,720             2,565 to 2,702
=============================== ========================== ==========================

Both end on the output flit registers after the crossbar, and both cross
clock quarters, so no clock path is shared and the derates cost about
0.6 ns on each. The latencies differ by less than 0.08 ns, so the tree is
not the cause.

fr11 held the placement to 50% of the sites in the west and east side bands
and the south band (``side_band_density``, ``south_pin_band_density``) and
used the committed tree with the 1,100 um trunk reach.

Outcome. Timing on the global routes before repair rose from -9.86 to
-1.99 ns, but the crowding moved: the channel between north low and east high
(146% near (1173, 1366) um) and the mouth of the bottom row's east channel
took the cells. After repair, 5,934 tracks stood over 115% of capacity with
44 gcell edges short, against 4,260 and 14 in fr10, and the first detailed
route still had 875 to 1,811 violations after 27 minutes, 490 of them in one
100 um square at (1000, 500) um. The run was stopped. The caps stay as
settings at 100%.

fr12: the west read port into the middle
========================================

The crowding in the west band came from the floorplan itself: west low stood
in R90, with its read port facing the edge, so the west input's read mux and
its buffers stood in the band that the west pins' wires run along. fr12
turns west low to R270, as west high, so that both west macros write from the
pins' side and read into the middle. The pin access count stays 121 of 121
at every macro.

From fr10's classes:

* Nets longer than 800 um are split on the global routes
  (``max_wire_length``). Of fr10's 42 long nets over the limit, none was
  shorter than 466 um, and every one above 880 um failed whatever drove it.
* The address and mask pins of a turned macro get 8x drivers in place of 4x
  at placement. Four of them stand one behind the other beside a row of pins,
  so the reach check allows 25 um at the frozen outline.
* A slew buffer of the limits ECO goes halfway between the driver and its
  loads' centre, at 8x, so that it halves the driver's wire and finds room.

The band caps of fr11 are not used, and the tree is the committed one (trunk
reach 1,100 um).

Outcome, against fr10 on the same flow:

============================================ ============ ============
Figure                                       fr10         fr12
============================================ ============ ============
setup on global routes before repair (ns)    -9.860       -0.944
setup on global routes after repair (ns)     -2.145       -0.471
tracks over 115% after repair                4,260        1,279
gcell edges short of tracks                  14           9
trunk nets routed first                      2,564        2,436
first detailed route                         9 min, 0     6 min, 0
routed before repair: setup / TNS (ns)       -1.900/-184  -0.287/-0.6
routed before repair: hold (ns)              +0.036       +0.056
pins at or over a limit before repair        403          179
============================================ ============ ============

The routed repair of fr12 reached +0.063 ns of setup with no failing
endpoint and +0.079 ns of hold, with 5 pins at a limit. The limits ECO found
31 pins over the slew limit less 5% (10 in channel nets, 10 replica flop
nets, 6 ports, 5 clock trunk pins) and routed 22 nets again, then 2. But 8
trunk nets stood off the trunk rule at the check (up to 184 um), although
each had been routed first: given with timing, the router chooses the
layers and spacing of the first nets by slack. The trunk repair then ripped
them up in the full layout and left 3 shorts, on which the ECO stage's
extraction stopped, as in fr9.

Area recovery on fr12
=====================

The limits stage can give area back after the routed repair
(``area_recovery``, a percentage of the paths with slack). On fr12's routed
database (setup +0.063 ns against the 0.05 ns margin) the repair's recovery
of power and area took back every step it tried, so no cell changed in area,
and it still took the wires off 360 nets, which had to be routed again. The
trial was stopped, and the setting stays at 0.

fr13: trunks routed first without timing
========================================

The trunk nets without wires are routed in a call of their own, first and
without timing, so that they keep their rule and their guides' layers; the
other nets' wires of that call are then taken off again and routed with
timing round the trunks. After the trunk repair, detailed routing goes on
while violations are left. fr13 took fr12's floorplan, placement and tree
unchanged.

================================================ ============= =================
Figure                                           fr12          fr13
================================================ ============= =================
routed before repair: setup / TNS (ns)           -0.287/-0.6   -0.288/-0.5
after the routed repair: setup / hold (ns)       +0.063/+0.079 +0.004/+0.080
pins over the slew limit after the routed repair 31            5
trunk nets off the rule at the check             8             12
trunk nets off the rule after the repair         1             1 (21.0 um of 20)
detailed route violations at the end             3 shorts      0
================================================ ============= =================

The 12 trunk nets off the rule in fr13 were moved by the repairs after the
first route, mostly by a few um over the allowance. The ECO stage timed the
routed design at both corners on the kit's rules, repaired one setup
endpoint (-0.011 ns) and routed 24 nets again. The finish report of fr13:

::

  Slow corner (sky130_fd_sc_hd__ss_100C_1v60.lib, rules.openrcx.sky130A.max.calibre)
    setup  WNS  -0.010 ns  TNS   -0.010 ns
    hold   WNS   0.358 ns  TNS    0.000 ns
    clock core_clk: skew 0.745 ns, insertion 4.240 ns over 7592 registers
    clock cfg_clk: skew 0.350 ns, insertion 3.487 ns over 178 registers
    pins over the slew limit: 5, over the capacitance limit: 0
  core_clk_branch2_1/A                    0.600    0.610   -0.010 (VIOLATED)
  Fast corner (sky130_fd_sc_hd__ff_n40C_1v95.lib, rules.openrcx.sky130A.min.calibre)
    setup  WNS   4.677 ns  TNS    0.000 ns
    hold   WNS   0.100 ns  TNS    0.000 ns

The frozen outline now routes with no violation and meets hold, and setup is
10 ps short on one endpoint. The core clock misses both tree targets. The
latest register sat behind a 1.06 ns delay cell in front of a gate copy:
without it that leaf arrives at 3.18 ns. The balance on the global routes
had sized the delay cells towards the latest leaf, and a delay cell that
overshot made its own leaf the latest, which then drew more delay cells
(1,598 after the tree, 1,956 after the global route balance). The 5 pins
over the slew limit are the inputs of the SE quarter's second inverter
level, 0.606 to 0.610 ns against 0.6 ns.

fr14 and fr15: the balance's reference without delayed leaves
==============================================================

fr14 took the latest arrival of the leaf drivers without a delay cell as
the balance's reference and sized every delay cell again, down as well as
up, on the routed design too. Its tree and global route databases came out
byte for byte as fr13's, so before routing no delayed leaf had set the
reference. On the routed design it sized so many delay cells that the first
routed balance routed 2,575 nets again, 2,115 of them trunk nets. A reviewer
who had no part in the change found eight faults in it (doc/design_review.rst,
C1 to C8); the worst, C1, was that leaves inside the 0.40 ns band were
pulled out of it. fr15 changes only a delayed leaf that arrives after the
latest undelayed leaf, to the delay cell that brings it nearest to 0.20 ns
before that leaf, or to none. The routed balance of fr15 found 1,345 such
leaves: the delay cells sized on the global routes, where their own nets had
no route yet, were too long for the routed wires. fr15 also routed its one
clock leaf net over 0.25 ns at the slow corner again (0.277 ns, then none
over), and the ECO stage routed until its 5 shorts at the corner of south low
were gone (two calls).

====================================== ============= ============= =============
Finish report, slow corner             fr13          fr14          fr15
====================================== ============= ============= =============
setup WNS (ns)                         -0.010        +0.005        -0.011
hold WNS at the fast corner (ns)       +0.100        +0.108        +0.109
core_clk skew (ns)                     0.745         0.609         0.506
core_clk insertion delay (ns)          4.240         3.798         3.799
cfg_clk skew / insertion (ns)          0.350 / 3.487 0.344 / 3.482 0.341 / 3.481
pins over the slew limit               5             5             0
trunk nets off the rule                1             1             0
delay cells (um2)                      20,244        12,235        16,986
cells and taps, share of the free core 54.3%         53.7%         54.1%
====================================== ============= ============= =============

The latest register of fr15 is a refill register of the east input, behind
the NE quarter's full branch, with no delay cell:

::

  0.201    0.201 ^ clk_i (in)
  0.724    0.925 ^ core_clk_pin4/X (sky130_fd_sc_hd__clkbuf_16)       0.367 pF
  0.788    1.712 v core_clk_branch4/Y (sky130_fd_sc_hd__clkinv_16)     0.489 pF
  0.704    2.416 ^ core_clk_branch4_4/Y (sky130_fd_sc_hd__clkinv_16)   0.453 pF
  0.540    2.957 v core_clk_branch4_4_1/Y (sky130_fd_sc_hd__clkinv_16) 0.245 pF
  0.369    3.326 ^ core_clk_branch4_4_1_4/Y (sky130_fd_sc_hd__clkinv_16)
  0.472    3.798 ^ u_input_east.u_refill_gate.u_cell_copy14/GCLK (sky130_fd_sc_hd__sdlclkp_4)

Each of the first three levels drives 0.37 to 0.49 pF of trunk at 0.7 to
0.8 ns. The clock pins stand at x 1,220 to 1,250 um on the south edge, in
front of the bottom row's east channel (review F3), so the NE and NW
quarters are 1.2 to 1.8 mm of trunk away, and the tree's four inverter
levels each span a large part of a quarter. This is the tree's natural
depth at the frozen outline, 0.30 ns over the 3.5 ns target. Shortening it
needs a change to the tree's structure (a root nearer the middle of the
die, or more levels with shorter trunks), which was not made in this
session.

.. image:: fp7-fr15-layout.png
   :alt: Routed layout of fr15 at 1,702 um: cells coloured by unit around six turned and two upright macros, clock trunks in black

The picture is made by ``make picture`` from fr15's routed layout.

Sign-off of fr15
================

fr15's layout went to sign-off on its own output folder, with feed points
written from its DEF (166 points; the straps along the turned macros' bars
are not fed):

::

  PASS  electrical   19 of 19 items passed
  FAIL  slack        44 of 45 items passed
          fail setup/func/ss_100C_1v60: -0.035516 ns (at least 0),
          u_output_west.u_credit.replica1[10]$_DFF_PP0_/Q to u_input_local.u_control.replica1[23]$_DFF_PP0_/D;
          2 of 18097 endpoints miss, by 0.05549 ns in all
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  clocks       16 of 16 items passed
  OPEN  mutants      0 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  goals        3 of 4 items passed
          fail pending/die_area_um2: nothing fails under the pending row mesh_router:goals:die_area_um2: remove the row
  SIGNOFF FAIL mesh_router (not signed off): 25 passed; failed: slack, goals, record; open: mutants

The goals check finds the die area met at this outline, and the record
check fails only because the recorded figures are release 1.1's. The
project's clock report on sign-off's extraction of the slow corner finds
every trunk net on its rule and no triplet closer than 8 um, but it reads
the core clock's tree wider and later than the finish report did:

::

  clock core_clk skew_ns 0.6692 insertion_ns 3.8820 sinks 7592 corner slow
  clock cfg_clk skew_ns 0.3146 insertion_ns 3.3878 sinks 178 corner slow

Skew and insertion delay both miss their targets there, so the frozen
floorplan does not replace the ring in release 1.2, and the die area row
stays on the pending list.

The run of fr13's layout (so-fr13) had passed setup (+0.113 ns) and failed
the clock check on two register clock pins at 155 ps at the typical corner,
behind a leaf net that the router had taken 201 um round; fr15's leaf net
repair cleared that. Sign-off's extraction read fr15's setup 25 ps below the
finish report, where it had read fr13's 0.12 ns above it.

Power sources at the frozen outline
===================================

The feed points of the sign-off configuration are written from the routed
DEF's met5 straps by ``flow/power_sources.py``, and now only at strap ends
that lie on the core's edge, where the top joins them. The straps along a
turned macro's supply bars end in the channels beside it and are fed through
the grid alone. For fr15 that gives 84 points on VPWR and 82 on VGND, where
the ring has 90 and 89. Sign-off's static drop of fr15 (workload activity,
6 mW per macro):

====== ============= ============ ===================================
Rail   Worst (mV)    Average (mV) Worst place
====== ============= ============ ===================================
VPWR   10.9 (0.61%)  4.6          south low's supply pin, (850, 293) um
VGND   11.3 (0.63%)  4.7          south low's ground pin, (850, 293) um
====== ============= ============ ===================================

The worst points are the middles of the turned macros, which the core straps
do not cross, against 6.3 mV (0.35%) on the ring, and well within the 2.5%.

Global route overflow
=====================

The study of fr7 to fr9 (``build/h-ana``) placed the overflow: per gcell the
south band, the side bands and the macro edges carried two and a half to
three times the overflow of the channels, and over the macros the overflow
sat on met4 and met5 between the straps, where the capacity is short, not
the demand. The demand itself was real and fitted: 4.86 m of global route
against 4.90 m drawn by detailed routing, 68% of the adjusted capacity.
Without adjustments the router packed the hot spots harder (5,231 tracks
over 115% against 2,959 with them). The pessimism of the timing on global
routes lay in a few hundred detoured nets: 453 nets were over 200 um longer
on the global route than drawn, and one 2-pin net of 44 um took 876 um and
set the -9.86 ns before repair. With west low turned to R270 (fr12) the
global route had 1,279 tracks over 115% against 4,260, and timing before
repair read -0.944 ns.
