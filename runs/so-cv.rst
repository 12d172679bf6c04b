=====================================================
so-cv: the contact length markers and the layouts after
=====================================================

so-pr4k and so-pr4m left two markers of the contact length rule (ct.1_b,
an mcon at most 0.17 um long) at the router's li1-to-met1 via on the
``SET_B`` pin of one replica flop (``sky130_fd_sc_hd__sdfstp_4``).

Cause
=====

A KLayout probe of so-pr4m's GDS listed the shapes at the marker: the
router's contact at x 1,050.60 to 1,050.77 um and a contact of the flop's own
layout at x 1,050.73 to 1,050.90 um, 0.04 um over each other. The platform's
merged cell LEF gives ``SET_B`` of sdfstp_1, _2 and _4 a left li1 shape
(6.64 to 7.065 um by 1.445 to 1.765 um) without the contact inside it, which
the cells' layout has at 6.64 to 6.81 um. The router took that li1 shape for
free ground and dropped its own via on it. The markers moved with the flop
in so-pr4m, and the reading in runs/so-pr4.rst that the partner was not the
flop's own contact was wrong: both moved.

A comparison of every pin's li1 shapes in that LEF with the contacts of the
cells' GDS found 18 pins that leave out a contact: ``SET_B`` of sdfstp_1,
_2, _4 and sdfsbp_1, _2, ``RESET_B`` of dfrtp_1, _2, _4, dfrtn_1, dfrbp_1,
_2, sdfrtp_1, _2, _4, sdfrtn_1, sdfrbp_1, _2, and ``CLK`` of dlclkp_2.

Fix: ``flow/cell_views.py`` writes a run-time copy of the cells' LEF under
``build/pnr/views`` with each such contact added to its pin, and the layout
reads that copy. The three-site move of the flop (``contact_moves``) is gone.

so-cv1 (make signoff on a clean checkout of ffda6d0)
====================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, 32 minutes. The
clean build gave the same netlist and routed DEF byte for byte as the
working build. The contact markers were gone, and three other items failed,
all from the new routing::

  FAIL  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 8 pins over; worst load_slew73333/A 1.528 ns (at most 1), ...
  FAIL  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.031636 ns (at least 0), u_input_local.u_control.replica0[17]$_DFF_PP1_/Q
             to u_output_west.u_credit.replica2[2]$_DFF_PP0_/D; 3 of 17990 endpoints miss
  FAIL  drc          3 of 5 items passed
        fail rule/m4.7: 2 of 'm4.7 : min. m4 holes area : 0.2um2' at (1329.17, 1188.12) ..., (254.76, 537.03) ...
        fail pending/rule/ct.1_b: nothing fails under the pending row mesh_router:drc:rule/ct.1_b: remove the row

Each was read to its cause:

* Slew. The net is a tie-high net: synthesis gave one ``conb_1`` to the
  write masks of the macros and to the first stages of the six reset
  synchronizer flops. Placement split off the macro pins and left the tie
  cell in the north row (y 1,700 um) while the synchronizers stand at the
  south edge (y 11 to 152 um). The slew rounds of the route stage put a
  16x buffer at the tie cell (round 1), and in rounds 2 and 3 found the five
  pins still over with the largest buffer already there, which they skipped
  without a word. Fix: placement runs ``repair_tie_fanout`` for both tie
  outputs ahead of repair, so each tied pin gets a tie cell beside it (64 tie
  cells); the slew rounds now name the drivers that no step reaches.
* Setup. The route stage's repair on extracted wires extracted with the
  platform's nominal rules and kept +0.149 ns where sign-off read
  -0.032 ns, more than its 0.15 ns margin covers. Fix: that repair now
  extracts with the kit's slow-corner rules
  (``rules.openrcx.sky130A.max.calibre``), as the slew rounds already did.
* m4.7. Both markers are holes of 0.16 um2 inside one net's met4 (a via4
  landing pad, two wires and a jog closing a loop). The platform's
  technology LEF gives the smallest enclosed area for met1 and met2 only.
  Fix: ``flow/tech_views.sh`` writes a run-time copy with 0.2 um2 on met3 and
  met4 and 0.14 um2 on met5, the kit deck's m3.7, m4.7 and m5.7 (seen
  failing on a copy of the LEF whose met4 has no ``AREA`` line).

so-cv2q (sign-off groups slack, electrical, clocks and drc on 6498370)
======================================================================

``signoff run signoff/mesh_router.toml --only slack,electrical,drc,clocks
--out build/so-cv2q`` on the working layout of commit 6498370, which
carries the three fixes above::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  drc          3 of 4 items passed
        fail pending/rule/ct.1_b: nothing fails under the pending row mesh_router:drc:rule/ct.1_b: remove the row

Setup slack +0.410 ns and hold +0.131 ns, clock pin slew 119.4 ps at tt, no
DRC marker. The route stage's repair on the slow rules kept +0.162 ns of
setup slack. A KLayout probe of the GDS found no merged or close contact and
no met3 or met4 hole. The pending row was removed (ed2e546).

so-cv2 (make signoff on a clean checkout of ed2e546)
====================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, 28 minutes, rebuilt
the working layout byte for byte. The command's verdict::

  OPEN  mutants      0 of 2 items passed
  OPEN  goals        2 of 3 items passed
  SIGNOFF OPEN mesh_router (not signed off): 26 passed; open: mutants, goals

Every check of the command other than the listed mutant bars and die area
passed, DRC among them (no marker). Setup slack +0.410 ns, hold +0.131 ns,
clock pin slew 119.4 ps at tt, IR drop 0.35% (6.3 mV), power 138.9 mW, 13 of
30 and 13 of 20 mutants. Of the eight make signoff steps seven passed, and
the clock report failed::

  * trunk core_clk_pin4_net: 23 um off met3/met4

The trunk from the north-east quarter's pin buffer to its first inverter ran
21.6 um at default width (taper) on met3 and met4 at x 1,107 to 1,124 um,
y 38 to 44 um, in the south band, far from both pins; the check allows
10 um per pin (20 um). The router writes a trunk net's wire as taper where
it cannot keep the double width and spacing. The trunk's main run lies at
y 44.0 um, 0.9 um below the bottom-centre macro (y 44.9 um), and jogs down
to y 38.5 um where the macro's address pins (``addr1[5]`` to ``addr1[7]``)
are reached from their drivers in front of them.

Attempt 1 (cv3, not committed): the detailed router took the trunk nets
first, through an argument that the trunks hook gave it. The layout's
``core_clk_pin4_net`` came out identical byte for byte, and the clock report
failed as before; the change was taken back. The row stands in
signoff/pending as ``clock_trunk_width``.

Attempt 2 (cv4, not committed): the global router got 60% less met3
capacity in a strip of one routing cell (6.9 um) in front of the top and
bottom edge of every macro, where the macros' pins are reached. Global
overflow against the adjusted capacity rose from 7,510 to 8,425 tracks (all
with free tracks), ``core_clk_pin4_net`` passed, and two other trunks
failed: ``core_clk_pin1_net`` with 22 um (tapers in the channel between the
bottom-left and bottom-centre macros) and ``core_clk_pin2_net`` with 34 um
(up the channel west of the bottom-centre macro and along its top edge). The
tapers follow crowding wherever the trunk meets it, so the strips were taken
back.

Attempt 3 (cv5, commits fa6d872 and 1025831): the route stage measures each
trunk net's wire off met3 and met4 or at default width, as the clock report
does, after the last repair, and routes each net over 10 um per pin again on
its own, first and without timing, while the other nets give way (up to two
rounds). On the rebuilt layout round 1 found ``core_clk_pin4_net`` at
23.4 um (the clock report's 23 um), and after its route no trunk net was
over. The clock report passes: ``core_clk_pin4_net`` has 2 um off the rule
and runs 144 um longer on met4; core skew 0.496 ns and insertion 3.305 ns,
cfg 0.391 / 3.108 ns.

so-cv5q (sign-off groups slack, electrical, clocks and drc on 1025831)
======================================================================

On the working layout of the trunk repair: slack, electrical, clocks and DRC
pass. Setup slack +0.288 ns (so-cv2: +0.410 ns; the north-east trunk is
144 um longer), hold +0.131 ns, clock pin slew 119.4 ps at tt, no DRC
marker.

so-cv6 (make signoff on a clean checkout of ad9db2f)
====================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, 32 minutes, rebuilt
the working layout byte for byte::

  PASS  drc          3 of 3 items passed
  OPEN  goals        2 of 3 items passed
  SIGNOFF OPEN mesh_router (not signed off): 26 passed; open: mutants, goals
  ...
  8 passed, 0 failed

All eight make signoff steps pass: feed points, the sign-off run (OPEN on
the listed mutant bars and die area only), hand-off views, scan shift,
four-state, triplets, floorplan (OPEN on the listed utilization) and the
clock report (core skew 0.496 ns, insertion 3.305 ns; cfg 0.391 /
3.108 ns). Setup slack +0.288 ns and hold +0.131 ns at every corner in both
modes, IR drop 0.35% (6.3 mV), power 138.9 mW, 13 of 30 and 13 of 20
mutants. The slow model of the hand-off views gives a minimum period of
12.535 ns on ``clk_i`` and 11.380 ns on ``clk_cfg_i``. The figures are in
runs/signoff.csv.
