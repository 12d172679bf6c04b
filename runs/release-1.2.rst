=======================================
release-1.2: the release run of 132ea7f
=======================================

Release 1.2 is commit 132ea7f. Releases are named by their commit and carry
no tag. It is not signed off: the release bars fail on the die area and the
two mutant bars, which stand in signoff/pending with their attempts.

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
  sign-off command, the hand-off views and the fifteen steps. The recorded
  figures replace release 1.1's in runs/signoff.csv, which is committed after
  the release commit, with the figures of this record.
* ``signoff run signoff/mesh_router.toml --release --out build/release -j 8``
  on the results of the first, started once its sign-off step had ended and
  run beside the rest of its steps.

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
