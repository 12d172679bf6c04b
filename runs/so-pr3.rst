=======================================================
so-pr3: full sign-off run on pr3-ring-1931, round 4
=======================================================

``signoff run signoff/mesh_router.toml -j 10 --record`` on the routed layout
of pr3-ring-1931 round 4, in a clean checkout of commit 6986627 with the
synthesized netlist and the layout copied in. The lock check could not
compare anything in that checkout (N/A) and is judged in CI. The two commits
after it that touch the design change only assertions (the synthesized
netlist is the same byte for byte) and add the hand-off views.

Verdict lines, notes left out::

  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    7 of 7 items passed, 72 s
  PASS  bench        15 of 15 items passed, 105 s
  PASS  grid         7 of 7 items passed, 124 s
  PASS  coverage     3 of 3 items passed, 192 s
  PASS  crossings    4 of 4 items passed, 234 s
  PASS  antenna      1 of 1 items passed, 298 s
  PASS  macros       7 of 7 items passed, 348 s
  PASS  equiv        6 of 6 items passed, 370 s
  PASS  placement    4 of 4 items passed, 391 s
  PASS  parasitics   3 of 3 items passed, 419 s
  PASS  electrical   19 of 19 items passed, 420 s
  PASS  slack        45 of 45 items passed, 432 s
  PASS  corners      12 of 12 items passed, 455 s
  PASS  gatesim      22 of 22 items passed, 716 s
  PASS  power        4 of 4 items passed, 843 s
  PASS  routing      6 of 6 items passed, 900 s
  OPEN  mutants      0 of 2 items passed, 919 s
          fail all: 40 % (at least 85), 12 of 30 caught (0 others proved equivalent)
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
  PASS  ir           2 of 2 items passed, 944 s
  PASS  rtl          7 of 7 items passed, 970 s
  PASS  lvs          10 of 10 items passed, 1680 s
  PASS  exceptions   3 of 3 items passed, 2621 s
  PASS  clocks       16 of 16 items passed, 2622 s
  PASS  constrained  19 of 19 items passed, 2622 s
  PASS  sdc          23 of 23 items passed, 2623 s
  PASS  drc          3 of 3 items passed, 2658 s
  SIGNOFF OPEN mesh_router (not signed off): 27 passed; open: mutants

Against so-pr2, the clocks and gatesim checks now pass. The clock item that
failed there reads::

  slew/func/tt_025C_1v80: 114.49 ps (at most 150),
      u_switch_alloc.g_output[0].u_grant_hold.replica1[0]$_DFF_PP0_/CLK; 0 of 7731 pins over

Notes worth keeping:

* ``rtl`` passes, but 1,244 of 24,085 compare points (the error counters'
  event registers behind the kept traversal decoders) rest on 20,000 random
  cycles and not on a proof. The equivalence check (``equiv``) of the same
  netlist is a full proof.
* ``drc`` did not check density, and neither ``drc`` nor ``lvs`` looks
  inside the SRAM macros.
* ``ir`` fed the grid over all 93 met5 pin shapes: 1.04 mV, 0.06%. See the
  last section for the drop with realistic feed points.
* The mutant rows stay open as ``tool:`` rows (signoff/pending). Every
  survivor is a fault in one replica of a triplet, or the flit register
  gate, and the voters mask it before any pin.

Figures written to ``runs/signoff.csv``: setup slack +0.238 ns and hold
slack +0.124 ns (worst over modes and corners), power 122.6 mW on the
workload (SRAM power from the specification's 6 mW per macro, an estimate),
40,199 cells after synthesis (without the macros), 589,226 um2 of cell area
without taps, fill or decap, and 3.90 m of signal wire.

Worst setup paths
=================

From ``timing/func/ss_100C_1v60/setup.rpt`` of this run:

======== ====================================================== ==========================================================
Slack ns Start                                                  End
======== ====================================================== ==========================================================
0.238    ``u_input_local.u_control.replica0[2]``                ``u_error_counters.g_decoded[4].u_corrected.replica1``
0.246    ``u_input_local.u_control.replica0[2]``                ``u_error_counters.g_decoded[4].u_corrected.replica0``
0.348    ``u_input_south.g_vc[0].g_entry[1].u_tag.replica2[2]`` ``u_input_east.u_control.replica1[1]``
0.399    ``u_input_south.u_control.replica0[4]``                ``u_error_counters.g_decoded[2].u_uncorrectable.replica1``
======== ====================================================== ==========================================================

The worst is now the traversal into the event registers of the local
input's counters (VC select, staging multiplexer, full decoder, flag). The
allocation loop, which the plan names as the known risk, comes next at
+0.348 ns.

Own checks on the same layout
=============================

=================== ======= ==============================================================
Check               Result  Figure
=================== ======= ==============================================================
scan shift          pass    16 chains flushed, chain 15 of 169 flops with 385 bits
four-state          pass    1,600 samples of 25 control outputs, none unknown
triplets            pass    1,249 triplets, no shared logic, 1,033 voters, gap 8.16 um
floorplan           open    utilization 27.1% placed, listed as floorplan_utilization
clock report        fail    core skew 0.800 ns, insertion 4.564 ns, cfg insertion 4.031 ns
=================== ======= ==============================================================

The clock report's misses are listed as ``clock_tree``. Its trunk table
holds all 683 nets above the last buffer level on met3 and met4 at double
width and spacing.

Feed points for the drop (so-pr3-ir)
====================================

Fed over the whole length of its met5 pins, the grid shows almost no drop.
The top joins each strap at its west and east ends (integration notes,
Power), so the configuration now gives those 94 and 92 points as the
supplies' sources, and ``signoff run --only power,ir`` was run again on the
same layout::

  PASS  ir           2 of 2 items passed, 440 s
          note: static, with ideal supplies: VGND at the 92 points of power.sources;
                VPWR at the 94 points of power.sources
  drop/VGND: 0.30656 % (at most 2.5), 5.52 mV at u_input_north.u_sram_low.u_macro (964.39, 1658.15)
  drop/VPWR: 0.30094 % (at most 2.5), 5.42 mV at u_input_south.u_sram_low.u_macro (964.39, 264.35)

The worst points are the two middle macros, furthest from both strap ends.

so-pr3b: round 5
================

The same command on pr3-ring-1931 round 5 (routed trees evened out), in a
clean checkout of commit 9298a7d, which also feeds the grid at the strap
ends::

  PASS  slack        45 of 45 items passed, 321 s
  PASS  gatesim      22 of 22 items passed, 574 s
  OPEN  mutants      0 of 2 items passed, 708 s
  PASS  ir           2 of 2 items passed, 795 s
  PASS  lvs          10 of 10 items passed, 1336 s
  PASS  drc          3 of 3 items passed, 2386 s
  PASS  clocks       16 of 16 items passed, 2458 s
  SIGNOFF OPEN mesh_router (not signed off): 27 passed; open: mutants

  slew/func/tt_025C_1v80: 123.27 ps (at most 150), u_input_north.u_link_rx.flit_o[38]$_DFF_P_/CLK
  drop/VGND: 0.306 % (at most 2.5), 5.51 mV at u_input_north.u_sram_low.u_macro
  drop/VPWR: 0.30028 % (at most 2.5), 5.41 mV at u_input_south.u_sram_low.u_macro

All other checks pass as in so-pr3, with the same notes. Figures written to
``runs/signoff.csv``: setup slack +0.257 ns, hold slack +0.096 ns, power
122.3 mW, 587,580 um2 of cell area and 3.90 m of signal wire. These are the
figures of the README.

==================== ========== ==========
Figure               so-pr3     so-pr3b
==================== ========== ==========
setup slack (ns)     +0.238     +0.257
hold slack (ns)      +0.124     +0.096
clock pin slew, tt   114.49 ps  123.27 ps
core skew (report)   0.800 ns   0.481 ns
core insertion       4.564 ns   4.558 ns
IR drop, worst       0.06%      0.31%
==================== ========== ==========

The drop rose because so-pr3b feeds the grid only at the strap ends (see
above), not because the layout changed.

make signoff from a clean checkout
==================================

``make signoff`` in a fresh clone of commit b147ae8, with an empty build
folder, rebuilt synthesis and the layout (the synthesized netlist and
``final.def`` are the same byte for byte as round 5's), ran the sign-off
command, wrote the hand-off views and ran the own checks::

  SIGNOFF OPEN mesh_router (not signed off): 28 passed; open: mutants
  === views
  scan shift: PASS
  four state: PASS
  triplets: PASS
  floorplan: OPEN          (utilization, listed as floorplan_utilization)
  clock report: FAIL       (core_clk insertion 4.558 ns, cfg_clk 4.240 ns, listed as clock_tree)
  6 passed, 1 failed

The command's figures equal so-pr3b's. The record check, which so-pr3b
could not judge, passed here against the committed ``runs/signoff.csv``.
