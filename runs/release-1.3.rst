=======================================
release-1.3: the release run of e90fc75
=======================================

Release 1.3 is commit e90fc75. Releases are named by their commit and carry
no tag. It builds release 1.2's layout again on the ring floorplan, since
the frozen outline's tree rooted at the sinks has not closed
(runs/fp8-frozen-root.rst). It is not signed off: the release bars fail on
the die area and the two mutant bars, which stand in signoff/pending with
their attempts. Every other check of the sign-off command passes.

What changed since release 1.2
===============================

* The frozen floorplan's clock trees are rooted at the centroid of the core
  clock's sinks: an entry inverter at the pin, 16 root buffers balanced on
  their leaf drivers' arrivals, split branch nodes and a reach bound on the
  root trunks (specification, section Tree rooted at the sinks; design
  review, T1 to T15). The ring keeps its pin-rooted tree.
* The tree stage fails where a register's or a macro's rising clock
  arrives half a period late. Tree reports by level come at the tree stage,
  on the last global routes and in the finish stage.
* ``make paths`` lists the worst setup paths with both clock latencies and
  the common path credit, on sign-off's parasitics where given.
* The specification derives the finish report's bounds from the spread
  between the finish report and sign-off (section Margins to sign-off).
* Every simulator run of the checks takes one simulation thread and one
  build thread, and the mutant stand-in builds each file list once per call
  (4 builds in place of 390). Its per-run time-out is 1,800 s, since the
  longest directed run took 790 s on a loaded host.
* The trunk repair of the limits stage no longer stops on a trunk net that
  its last route left without a wire.

The ring's flow is unchanged: rg2, the same commit's flow run in the working
checkout, gave release 1.2's finish setup (+0.059 ns) and cell and tap area
(647,794 um2).

What was run
============

The commit was cloned into a new folder whose ``build`` was a link to an
empty folder, on 15 cores:

* ``make signoff SIGNOFF_ARGS=--record``: synthesis, the layout to GDS, the
  sign-off command, the hand-off views and the fifteen steps, started at
  15:15. For its first hour it ran beside layout runs of the frozen
  floorplan in the working checkout (fr19 to 15:30, fr20 from 15:35 to
  16:16), later beside the second run below and a CI run.
* ``signoff run signoff/mesh_router.toml --release --out build/release -j 8``
  on the results of the first, started once its sign-off step had ended and
  run beside the rest of its steps.

The routed layout equals release 1.2's: the sign-off figures, the clock
report and the hand-off latency files are the same to the last digit. The
clean folder has no lock folder beside it, so both runs give the lock check
N/A. ``.ci/run`` on a fresh clone of d6b5191 (this release with records)
with an empty ``HOME`` gave ``15 passed, 0 failed`` in 9 min 38 s.

Verdicts
========

``make signoff``, its sign-off step (48 min)::

  PASS  slack        45 of 45 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      0 of 2 items passed
        fail all: 43.333 % (at least 85), 13 of 30 caught (0 others proved equivalent)
        fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
  OPEN  goals        2 of 3 items passed
        fail die_area_um2: 3.4299e+06 (at most 2.902e+06)
  SIGNOFF OPEN mesh_router (not signed off): 26 passed; open: mutants, goals;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The mutant rows are ``tool:`` rows; the command (signoff 1.6d) was run on
them again here and gives the same draw and verdicts as in release 1.2.

Figures (runs/signoff.csv, unchanged)::

  setup_slack_ns=0.054717 hold_slack_ns=0.10787 cell_area_um2=6.1896e+05
  wire_length_um=4.0849e+06 power_mw=138.59 die_area_um2=3.4299e+06
  bench_output_gbps=4.375 bench_head_latency_cycles=3 synth_cells=40732

The clock report on sign-off's extraction of the slow corner::

  clock core_clk skew_ns 0.3814 insertion_ns 3.3364 sinks 7592 corner slow
  clock cfg_clk skew_ns 0.3425 insertion_ns 3.0687 sinks 178 corner slow

The slow model (``mesh_router_ss_100C_1v60.lib``) has minimum period arcs
of 12.746 ns on ``clk_i`` and 11.829 ns on ``clk_cfg_i``.

Steps of make signoff
=====================

======================  ========  ===================================================================
step                    result    figures
======================  ========  ===================================================================
check-feed-points       pass      179 feed points match the routed met5 straps' ends on the core's edge
signoff-run             pass      SIGNOFF OPEN as above
views                   pass      every view written
check-views             pass      views read back
check-pin-order         pass      doc/pin_order.csv equals the routed database's pins
check-scan-shift        pass      all 16 chains (7,770 flops, longest 507) flushed on the routed netlist
check-four-state        pass      1,600 samples of 25 control outputs, none unknown
check-triplets          pass      smallest gap 8.16 um
check-floorplan         pass      OPEN on the listed utilization (29.2% placed)
check-clock-report      pass      hand-off report on sign-off's slow extraction, no violation
check-mutants           pass      390 simulations in 95 min at six at a time (32,866 s of runs); every survivor reached and outvoted or power only
check-upsets-campaign   pass      8,199 upsets in 27 runs (423 s), each replica back at its next edge, no output changed
check-views-bad         pass      the damaged views were rejected
check-pin-order-bad     pass      the moved pin was caught
check-mutants-bad       pass      the four test mutants and the double upset rejected for their own reason (about 20 min)
======================  ========  ===================================================================

``signoff run --release`` (42 min 37 s, from 16:24)::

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

``make signoff`` ended with ``15 passed, 0 failed`` after 3 h 12 min 26 s
(15:15 to 18:28) on 15 cores, ``SIGNOFF_JOBS`` 8 and ``MUTANT_JOBS`` 6,
and never alone on the machine (see What was run). The mutant stand-in took
95 min of it, against 35 min in rel-1.2: every simulator run now has one
simulation thread and one build thread and the stand-in builds 4 times in
place of 390, but this run shared the machine with the ``--release`` run
and layout runs, and the host's speed varied by up to three times over the
day (steal time of 2 to 25% measured while the change was tried). The
check's runs added up to 32,866 s.

Figures
=======

=========================================  ========================  ======================
figure                                     release-1.3               release-1.2
=========================================  ========================  ======================
setup slack, worst over modes and corners  +0.055 ns                 +0.055 ns
hold slack, worst over modes and corners   +0.108 ns                 +0.108 ns
core skew and insertion (hand-off report)  0.381 / 3.336 ns          0.381 / 3.336 ns
cfg skew and insertion (hand-off report)   0.343 / 3.069 ns          0.343 / 3.069 ns
slow model minimum period, clk_i / cfg     12.746 / 11.829 ns        not measured
triplets, merged, smallest gap             1,262, 0, 8.16 um         1,262, 0, 8.16 um
die, utilization after routing             1,852 um, 36.2%           1,852 um, 36.2%
cell area (sign-off)                       618,964 um2               618,960 um2
DRC markers                                0                         0
IR drop                                    0.35%, 6.3 mV             0.35%, 6.3 mV
power, of which SRAMs                      138.6, 72.0 mW            138.6, 72.0 mW
throughput, head latency                   4.375 Gb/s, 3 cycles      4.375 Gb/s, 3 cycles
cells after synthesis                      40,732                    40,732
mutants, all and control                   43%, 65%                  43%, 65%
make signoff on a clean checkout           3 h 12 min, 15 cores      78 min, 15 cores
=========================================  ========================  ======================

The cell area reads 618,964 um2 in runs/signoff.csv with the same value as
before (the record of release 1.2 rounded it to 618,960).

Not run for this release: a make signoff of the frozen floorplan, since no
run of the tree rooted at the sinks finished (runs/fp8-frozen-root.rst).
