=======================================================
so-pr2: full sign-off run on pr2-ring-1931, round 2
=======================================================

``signoff run signoff/mesh_router.toml -j 10 --record`` on the routed layout
of pr2-ring-1931 round 2 (layout flow at commit e21a1c7, RTL frozen at
7256ac8), in a clean checkout of that commit with the layout copied in. The
lock check could not compare anything in that checkout (N/A) and is judged
in CI.
The bench was the one before the commit that lets one pin copy differ after
a test signal pulse, so gatesim's upsets item failed there on a stricter
check; the same item still fails with the new bench, on a lost flit (see
the pending list).

Verdict lines, notes left out::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  structure    7 of 7 items passed, 50 s
  PASS  bench        15 of 15 items passed, 76 s
  PASS  grid         7 of 7 items passed, 105 s
  PASS  crossings    4 of 4 items passed, 171 s
  PASS  antenna      1 of 1 items passed, 188 s
  PASS  macros       7 of 7 items passed, 193 s
  PASS  coverage     3 of 3 items passed, 225 s
  PASS  equiv        6 of 6 items passed, 230 s
  PASS  parasitics   3 of 3 items passed, 264 s
  PASS  electrical   19 of 19 items passed, 266 s
  PASS  slack        45 of 45 items passed, 271 s
  PASS  placement    4 of 4 items passed, 272 s
  PASS  corners      12 of 12 items passed, 299 s
  FAIL  gatesim      21 of 22 items passed, 578 s
          fail final/test=upsets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 198: north_ready_o copies disagree: 110; see out/gatesim/final/run.test=upsets.seed1.log
  PASS  power        4 of 4 items passed, 591 s
  PASS  routing      6 of 6 items passed, 632 s
  OPEN  mutants      0 of 2 items passed, 651 s
          fail all: 50 % (at least 85), 15 of 30 caught (0 others proved equivalent); see out/mutants/mutants.csv [open: tool: 15 of 30 caught (50%, bar 85%); the 15 survivors are faults in one replica of a triplet (a repl
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); see out/mutants/mutants.csv [open: tool: 13 of 20 caught (65%, bar 70%); the 7 survivors are single-replica faults in counters, allo
  PASS  ir           2 of 2 items passed, 717 s
  PASS  rtl          7 of 7 items passed, 760 s
  PASS  lvs          10 of 10 items passed, 1539 s
  PASS  exceptions   3 of 3 items passed, 2109 s
  FAIL  clocks       14 of 16 items passed, 2110 s
          fail slew/func/tt_025C_1v80: 288.81 ps (at most 150), u_error_counters.g_counter[4].u_count.replica0[8]$_DFF_PP0_/CLK; 1000 of 7716 pins over
          fail slew/shift/tt_025C_1v80: 288.81 ps (at most 150), u_error_counters.g_counter[4].u_count.replica0[8]$_DFF_PP0_/CLK; 1000 of 7716 pins over
  PASS  constrained  19 of 19 items passed, 2110 s
  PASS  sdc          23 of 23 items passed, 2112 s
  PASS  drc          3 of 3 items passed, 2799 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_window_start_ns=2931.2 bench_window_end_ns=28531 bench_output_gbps=4.375 bench_head_latency_cycles=3 synth_cells=38254 die_area_um2=3.7288e+06 core_area_um2=3.6451e+06 cell_area_um2=5.2325e+05 wire_length_
  SIGNOFF FAIL mesh_router (not signed off): 25 passed; failed: gatesim, clocks; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures written to ``runs/signoff.csv`` by this run: setup slack
+0.405 ns and hold slack +0.076 ns (worst over modes and corners), power
118.05 mW on the workload (SRAM power from the specification's 6 mW per
macro, an estimate), 38,254 synthesized cells, 523,253 um2 of cell area
without taps, fill or decap, and 3.48 m of signal wire.

Worst setup paths
=================

From ``timing/func/ss_100C_1v60/setup.rpt`` of this run (slow corner with the
space-grade derates, propagated clocks, extracted parasitics):

======== ============================================================= =====================================================
Slack ns Start                                                         End
======== ============================================================= =====================================================
0.405    ``u_input_east.u_control.replica0[1]``                        ``u_output_west.u_link_tx.flit_o[25]``
0.417    ``u_input_east.g_vc[0].g_entry[2].u_tag.replica2[3]``         ``u_input_north.u_control.replica0[14]``
0.428    ``u_input_west.g_vc[1].g_entry[2].u_tag.replica0[2]``         ``u_output_local.u_credit.replica2[3]``
0.434    ``u_input_east.g_vc[1].g_entry[0].u_tag.replica0[2]``         ``u_input_local.u_control.replica0[4]``
======== ============================================================= =====================================================

The first is the traversal (staging entry, decoder, crossbar, output
register); the others are the allocation loop from a staging head's tags to
another input's pointer or an output's credit counter, the path that the
plan names as the known risk. At placement the same layout had WNS +0.314 ns
with ideal clocks (place stage of pr2-ring-1931, round 2), inside the bar of
-0.64 ns.
