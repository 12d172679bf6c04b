=======================================
release-1.2: the release run of 132ea7f
=======================================

Release 1.2 is commit 132ea7f. Releases are named by their commit and carry
no tag. It is not signed off: the release bars fail on the die area and the
two mutant bars, which stand in signoff/pending with their attempts. Every
other check of the sign-off command passes, and every step of ``make
signoff``, the mutant stand-in and the upset campaign among them.

What changed since release 1.1
===============================

* The route stage is two stages, ``5_1_route`` up to the repair on the
  extracted wires and ``5_2_limits`` (``flow/limits.tcl``) for what is left.
  Trunk nets are routed first, without timing, under their rule, and the
  limits are mended as an ECO that places only the cells it changes and
  reports the pins over a limit by class. Clock leaf nets whose register
  clock pins stand over 0.25 ns at the slow corner are routed again. The ECO
  stage routes while violations are left (runs fp7, fr10 to fr15).
* The repair on the extracted wires times on the engine that the ECO and
  finish stages use, at a setup margin of 0.05 ns in place of 0.15 ns on the
  engine that read 0.12 ns low. The released setup slack is therefore
  smaller than release 1.1's (+0.055 against +0.270 ns), with fewer cells.
* The clock balance takes the latest leaf without a delay cell as its
  reference, and on the routed design shortens or removes the delay cell of
  a leaf that arrives after it (review C1 to C8). On the ring it removed 3
  delay cells.
* The upset test (run up1) and the mutant stand-in's directed cases (run
  mut3) are steps of ``make test`` and ``make signoff``.
* The frozen floorplan routes and converges (run fp7), but is not the
  default: its tree misses skew and insertion delay.
* The IR feed points are written only at strap ends on the core's edge,
  which drops one of release 1.1's 180 points (179).
* The layout picture colours the cells by unit and draws the clock trunks.

What was run
============

The commit was cloned into a new folder whose ``build`` was a link to an
empty folder, on 15 cores:

* ``make signoff SIGNOFF_ARGS=--record``: synthesis, the layout to GDS, the
  sign-off command, the hand-off views and the fifteen steps, 77 min 58 s,
  ending in ``15 passed, 0 failed``. The recorded
  figures replace release 1.1's in runs/signoff.csv, which is committed after
  the release commit, with the figures of this record.
* ``signoff run signoff/mesh_router.toml --release --out build/release -j 8``
  on the results of the first, started once its sign-off step had ended and
  run beside the rest of its steps, 32 min 22 s.

The synthesized netlist is byte for byte release 1.1's, and the routed
layout equals that of run rg1, the same commit's flow run in the working
checkout (the same finish report). The clean folder has no lock folder
beside it, so both runs give the lock check N/A. ``.ci/run`` on a fresh
clone of 8b3ea32 (release 1.2 with records) with an empty ``HOME`` gave ``15
passed, 0 failed`` in 4 min 52 s.

Verdicts
========

``make signoff``, its sign-off step::

  PASS  slack        45 of 45 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      0 of 2 items passed
  OPEN  goals        2 of 3 items passed
        fail die_area_um2: 3.4299e+06 (at most 2.902e+06)
  SIGNOFF OPEN mesh_router (not signed off): 26 passed; open: mutants, goals;
    not applicable: lock, frozen, rebuilt, levels, faults, record

Figures (runs/signoff.csv)::

  setup_slack_ns=0.054717 hold_slack_ns=0.10787 cell_area_um2=6.1896e+05
  wire_length_um=4.0849e+06 power_mw=138.59 die_area_um2=3.4299e+06
  bench_output_gbps=4.375 bench_head_latency_cycles=3 synth_cells=40732

The clock report on sign-off's extraction of the slow corner::

  clock core_clk skew_ns 0.3814 insertion_ns 3.3364 sinks 7592 corner slow
  clock cfg_clk skew_ns 0.3425 insertion_ns 3.0687 sinks 178 corner slow

Steps of make signoff
=====================

======================  ======  ======================================================================================
step                    result  figures
======================  ======  ======================================================================================
check-feed-points       pass    179 feed points match the routed met5 straps' ends on the core's edge
signoff-run             pass    SIGNOFF OPEN as above
views                   pass    every view written, models with the space-grade derates
check-views             pass    abstract, GDS pins, Liberty, SDC and SPEF read back, port paths of model and block agree
check-pin-order         pass    doc/pin_order.csv equals the routed database's pins
check-scan-shift        pass    all 16 chains (7,770 flops, longest 507) flushed on the routed netlist
check-four-state        pass    1,600 samples of 25 control outputs, none unknown
check-triplets          pass    1,262 triplets, none merged, smallest gap 8.16 um
check-floorplan         pass    OPEN on the listed utilization (29.2% placed)
check-clock-report      pass    hand-off report on sign-off's slow extraction, no violation
check-mutants           pass    390 simulations in 2,094 s at six at a time; every survivor reached and outvoted or power only
check-upsets-campaign   pass    8,199 upsets in 27 runs, each replica back at its next edge, no output changed
check-views-bad         pass    the damaged views were rejected
check-pin-order-bad     pass    the moved pin was caught
check-mutants-bad       pass    the four test mutants and the double upset rejected for their own reason
======================  ======  ======================================================================================

``signoff run --release`` (32 min 22 s)::

  FAIL  mutants      0 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  goals        2 of 3 items passed
        fail die_area_um2: 3.4299e+06 (at most 2.902e+06) ...
  PASS  record       19 of 19 items passed
  SIGNOFF FAIL mesh_router (not signed off): 27 passed; failed: mutants, goals;
    not applicable: lock, frozen, rebuilt, levels, faults

The release bars take no pending row, so the rows that make signoff lists
as open fail here. ``signoff run signoff/mesh_router.toml --only lock`` in
the working checkout passed (3 of 3 items).

Figures
=======

=========================================  ========================  ======================
figure                                     release-1.2               release-1.1
=========================================  ========================  ======================
setup slack, worst over modes and corners  +0.055 ns                 +0.270 ns
hold slack, worst over modes and corners   +0.108 ns                 +0.090 ns
core skew and insertion (hand-off report)  0.381 / 3.336 ns          0.424 / 3.389 ns
cfg skew and insertion (hand-off report)   0.343 / 3.069 ns          0.393 / 3.100 ns
clock pins over 0.6 ns (finish report)     0                         0
trunk nets on met3/met4 at 0.60/0.60 um    all 1,835                 all 1,837
triplets, merged, smallest gap             1,262, 0, 8.16 um         1,262, 0, 8.16 um
die, utilization after routing             1,852 um, 36.2%           1,852 um, 36.3%
cell area (sign-off)                       618,960 um2               620,194 um2
DRC markers, router violations             0, 0                      0, 0
IR drop                                    0.35%, 6.3 mV             0.35%, 6.3 mV
power, of which SRAMs                      138.6, 72.0 mW            138.8, 72.0 mW
throughput, head latency                   4.375 Gb/s, 3 cycles      4.375 Gb/s, 3 cycles
cells after synthesis                      40,732                    40,732
mutants, all and control                   43%, 65%                  43%, 65%
=========================================  ========================  ======================

Not run for this release: the slow model's minimum period (the integration
notes say so), and a make signoff of the frozen floorplan, whose own
sign-off is recorded in runs/fp7-frozen-repairs.rst (so-fr15).
