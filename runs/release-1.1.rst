=======================================
release-1.1: the release run of 94262dd
=======================================

Release 1.1 is commit 94262dd. Releases are named by their commit and carry
no tag. It is not signed off: the release bars fail on the die area and the
two mutant bars, which stand in signoff/pending with their attempts. Every
other check of the sign-off command passes, and every step of ``make
signoff`` but the mutant stand-in, which fails on the three survivors that no
bench run reaches.

What changed since release 1.0
===============================

* The clock tree's first inverter of each quarter stands at most 1,100 um
  from the clock pin (run ct1). The layout is therefore new, on the same
  floorplan: release 1.0's far trunk had two pins over the 0.6 ns clock slew
  limit and, on sign-off's extraction, 3.507 ns of insertion delay.
* The ECO is a stage of ``make gds``, and the finish stage times the final
  database at both corners on the kit's rules (run eco1).
* The clock report of ``make signoff`` times on sign-off's own extraction of
  the slow corner.
* The timing models carry the space-grade derates and the resets' own
  bounds (run hv2).
* ``make check-mutants`` stands in for the mutant proof (run mut2).
* The frozen floorplan can be built (``PNR_FLOORPLAN=frozen``, run fp6), but
  it is not the default: it routes, and has not closed timing.

What was run
============

The commit was cloned into a new folder whose ``build`` was a link to an
empty folder, on 15 cores:

* ``make signoff SIGNOFF_ARGS=--record``: synthesis, the layout to GDS, the
  sign-off command, the hand-off views and the fourteen steps. 57 min 0 s.
  The recorded figures replace release 1.0's in runs/signoff.csv, which is
  committed after the release commit (850ccf0), with the figures of this
  record.
* ``signoff run signoff/mesh_router.toml --release --out build/release -j 8``
  on the results of the first, started once its sign-off step had ended and
  run beside the rest of its steps. 33 min 11 s.

The clean folder has no lock folder beside it, so both runs give the lock
check N/A. ``signoff run signoff/mesh_router.toml --only lock`` in the
working checkout of the same commit passed (3 of 3 items). ``.ci/run`` on a
fresh clone of the commit with an empty ``HOME`` gave ``13 passed, 0
failed`` in 5 min 18 s.

Verdicts
========

``make signoff``::

  SIGNOFF OPEN mesh_router (not signed off): 26 passed; open: mutants, goals;
    not applicable: lock, frozen, rebuilt, levels, faults, record
  MUTANT CHECK FAIL 8: never reached: gap in the stimulus
  MUTANT CHECK FAIL 28: never reached: gap in the stimulus
  MUTANT CHECK FAIL 92: never reached: gap in the stimulus
  13 passed, 1 failed

``signoff run --release``::

  FAIL  mutants      0 of 2 items passed, 1173 s
        fail all: 43.333 % (at least 85), 13 of 30 caught (0 others proved equivalent) ...
        fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent) ...
  PASS  drc          3 of 3 items passed, 1984 s
  FAIL  goals        2 of 3 items passed, 0 s
        fail die_area_um2: 3.4299e+06 (at most 2.902e+06) ...
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL mesh_router (not signed off): 27 passed; failed: mutants, goals;
    not applicable: lock, frozen, rebuilt, levels, faults

The release bars take no pending row, so the rows that make signoff lists
as open fail here. The record check compares the run's figures with
runs/signoff.csv as the first run wrote it, and passes.

Steps of make signoff
=====================

===================  ======  =====================================================================================
step                 result  figures
===================  ======  =====================================================================================
check-feed-points    pass    feed points of both nets match the routed met5 straps
signoff-run          pass    SIGNOFF OPEN as above
views                pass    every view written, models with the space-grade derates
check-views          pass    abstract, GDS pins, Liberty, SDC and SPEF read back, port paths of model and block agree
check-pin-order      pass    doc/pin_order.csv equals the routed database's pins
check-scan-shift     pass    all 16 chains flushed on the routed netlist
check-four-state     pass    1,600 samples of 25 control outputs, none unknown
check-triplets       pass    1,262 triplets, none merged, smallest gap 8.16 um
check-floorplan      pass    OPEN on the listed utilization (29.2% placed)
check-clock-report   pass    hand-off report on sign-off's slow extraction, no violation
check-mutants        fail    275 simulations in 1,315 s at six at a time; 8, 28 and 92 never reached
check-views-bad      pass    the damaged views were rejected
check-pin-order-bad  pass    the moved pin was caught
check-mutants-bad    pass    both test mutants rejected for their own reason
===================  ======  =====================================================================================

The routed DEF equals byte for byte that of run rs1, the working build on
which sign-off had passed slack, clocks, electrical, DRC and the layout
checks (run so-rs1, ``--only``).

Figures
=======

=========================================  ========================  ======================
figure                                     release-1.1               release-1.0
=========================================  ========================  ======================
setup slack, worst over modes and corners  +0.270 ns                 +0.288 ns
hold slack, worst over modes and corners   +0.090 ns                 +0.131 ns
core skew and insertion (hand-off report)  0.424 / 3.389 ns          0.496 / 3.305 ns [1]
cfg skew and insertion (hand-off report)   0.393 / 3.100 ns          0.391 / 3.108 ns [1]
clock pins over 0.6 ns (finish report)     0                         2
trunk nets on met3/met4 at 0.60/0.60 um    all 1,837                 all 1,618
triplets, merged, smallest gap             1,262, 0, 8.16 um         1,262, 0, 8.16 um
die, utilization after routing             1,852 um, 36.3%           1,852 um, 36.8%
DRC markers, router violations             0, 0                      0, 0
IR drop                                    0.35%, 6.3 mV             0.35%, 6.3 mV
power, of which SRAMs                      138.8, 72.0 mW            138.9, 72.0 mW
throughput, head latency                   4.375 Gb/s, 3 cycles      4.375 Gb/s, 3 cycles
cells after synthesis                      40,732                    40,732
lines, branches                            100%, 99.5%               100%, 99.5%
mutants, all and control                   43%, 65%                  43%, 65%
=========================================  ========================  ======================

[1] On the platform's nominal extraction. Sign-off's own extraction gives
release 1.0 0.544 / 3.507 ns for ``core_clk`` (run ct1).

Hand-off report
===============

``build/pnr/handoff/mesh_router_report.rst`` of this run, shortened::

  Every clock net above the last buffer level (1837 nets) must run on met3 and
  met4 at 2 times the default width and spacing (met3 0.30/0.30 um, met4
  0.30/0.30 um). Up to 10 um per pin may run on other layers or at default
  width to reach the pins.
  ...
  clock     corner  sinks  skew (ns)  insertion (ns)  result
  cfg_clk   slow    178    0.393      3.100           ok
  core_clk  slow    7592   0.424      3.389           ok
  ...
  No triplet is merged.
  No pair is closer.
  The smallest gap is 8.16 um (u_cfg_regs.u_clear bit 13).

  Result
  ------
  No violation.

Not run or left
===============

* The frozen floorplan was not signed off: none of its full flows closed
  timing (run fp6).
* Peak memory was not recorded.
* The survivors 8, 28 and 92 need bench runs that the locked bench does not
  have: a saturated error counter, a disagreement in the local input's third
  header decoder, and an upset inside the block.
