==========================================
so-pr4: full sign-off runs on pr4-ring-1851
==========================================

Each run is ``signoff run signoff/mesh_router.toml --record`` in a clean
clone of the commit named, with the synthesized netlist and the routed
layout of that commit copied in.

so-pr4 (layout flow8)
=====================

25 checks passed, among them DRC, LVS, routing, antenna, grid, IR (0.34%),
power (132.1 mW), gate-level runs (22 items), equivalence and crossings::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 219.82 ps (at most 150), ...; 1133 of 7770 pins over
  FAIL  goals        2 of 3 items passed
        fail die_area_um2: 3.4299e+06 (at most 2.902e+06)
  OPEN  mutants      0 of 2 items passed

* The clock pin slew came from clock gates and leaf buffers loaded past what
  reaches 150 ps at tt; the tree now bounds their loads
  (runs/pr4-ring-1851.rst, Clock pin slew at the typical corner).
* The die area goal failed although the miss is listed: the pending row had
  the project's own key, and the command needs ``mesh_router:goals:die_area_um2``.

so-pr4f (layout flow12, commit 50940ef)
=======================================

The clock pin slew passed (16 of 16 clock items), as did DRC, LVS, routing,
timing at every corner in both modes and the gate-level runs. One net failed
the slew limit::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 17 pins over; worst ANTENNA_114/DIODE 1.036 ns (at most 1)

The net runs 325 um from an ``and3_2`` to a replica flop and carries 13
antenna diodes. The router's extraction gave it 0.847 ns, under the 0.85 ns
that the slew rounds of the route stage aimed at. Their margin went to 25%,
which touched 1,357 pins, routed 6,046 nets again and left worse slews
(so-pr4g: 1.728 ns on a net into a buffer that legalization had moved away
from its driver) and three trunk nets partly off the trunk rule. At 20% the
rounds are back to a few hundred pins.

so-pr4k (make signoff on a clean checkout of 7012597)
=====================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone rebuilt the same
netlist and the same routed DEF byte for byte as the working layout (flow16)
and took 29 minutes. 25 checks passed, among them slack (setup +0.221 ns,
hold +0.125 ns), electrical, clocks (clock pin slew 118.46 ps at tt, skew
0.489 ns and latency 2.862 ns by the command's measure), LVS, routing,
antenna, IR (6.3 mV, 0.35%), power (140.0 mW) and the gate-level runs::

  FAIL  drc          3 of 4 items passed
        fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (1051.21, 948.17) ...
  OPEN  mutants      0 of 2 items passed
  OPEN  goals        2 of 3 items passed
  SIGNOFF FAIL mesh_router (not signed off): 25 passed; failed: drc; open: mutants, goals

The two markers lie at one pin: the router dropped an L1M1 via on the
``SET_B`` pin of a replica flop (``u_switch_alloc.g_output[4].u_grant_hold``,
net ``net64624`` of the core reset) beside the cell's own contact, and the two
merge into one longer contact. The row is in signoff/pending until it is
repaired. The own steps passed: feed points, hand-off views, scan shift,
four-state, triplets, floorplan (OPEN on the listed utilization) and the
clock report. The figures are in runs/signoff.csv.

so-pr4m (make signoff on a clean checkout of e88ad50)
=====================================================

e88ad50 moves the flop of the two markers by three sites (1.38 um) and routes
its eight nets again; its via landed 0.46 um west. ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone rebuilt the same layout byte for
byte, took 30 minutes, and gave::

  OPEN  drc          3 of 4 items passed
        fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (1050.75, 948.17) ...
  SIGNOFF OPEN mesh_router (not signed off): 25 passed; open: mutants, drc, goals

with all eight make signoff steps passing (feed points, sign-off run, views,
scan shift, four-state, triplets, floorplan with the listed utilization,
clock report: core 0.471 / 3.223 ns, cfg 0.392 / 3.116 ns). The markers
moved with the via and not with the cell, so the shape that merges with the
via's contact is not the flop's own contact, and the diagnosis above was
wrong. The figures are in runs/signoff.csv.

That reading was wrong as well: the flop's own contact, which the platform's
cell LEF leaves out of the pin, is the partner, and it moved with the flop
(runs/so-cv.rst).
