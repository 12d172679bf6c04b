=======================================
release-1.0: the release run of 5801cdf
=======================================

Release 1.0 is commit 5801cdf. Releases are named by their commit and carry
no tag. It is not signed off: the release bars fail on the die area and the two mutant bars, which stand in
signoff/pending with their attempts. Every other check of the sign-off
command passes, and so does every step of ``make signoff``.

What was run
============

The commit was cloned into a new folder whose ``build`` was a link to an
empty folder, and two commands were run there, one after the other, on 15
cores with nothing else running:

* ``make signoff SIGNOFF_ARGS=--record``: synthesis, the layout to GDS, the
  sign-off command, the hand-off views and the twelve steps. 32 min 54 s,
  7.8 GB at most. The recorded figures equal runs/signoff.csv, so the file
  is unchanged.
* ``signoff run signoff/mesh_router.toml --release --out build/release -j 8``
  on the results of the first. 22 min 36 s, 7.8 GB at most.

The clean folder has no lock folder beside it, so both runs give the lock
check N/A. ``signoff run signoff/mesh_router.toml --only lock`` in the working
checkout of the same commit passed (2 of 2 items). ``.ci/run`` on a fresh
clone of the commit with an empty ``HOME`` gave ``13 passed, 0 failed`` in
4 min 47 s.

Verdicts
========

``make signoff``::

  SIGNOFF OPEN mesh_router (not signed off): 26 passed; open: mutants, goals;
    not applicable: lock, frozen, rebuilt, levels, faults, record
  12 passed, 0 failed

``signoff run --release``::

  FAIL  mutants      0 of 2 items passed, 738 s
        fail all: 43.333 % (at least 85), 13 of 30 caught ...
        fail control: 65 % (at least 70), 13 of 20 caught ...
  FAIL  goals        2 of 3 items passed, 0 s
        fail die_area_um2: 3.4299e+06 (at most 2.902e+06) ...
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL mesh_router (not signed off): 27 passed; failed: mutants, goals;
    not applicable: lock, frozen, rebuilt, levels, faults

The release bars take no pending row, so the three rows that make signoff
lists as open fail here. The record check, which make signoff leaves out
while it writes the figures, compares them with runs/signoff.csv and passes.
The 26 other checks pass in both runs, DRC (1,349 s) and LVS among them.

Steps of make signoff
=====================

===================  ======  =====================================================================================
step                 result  figures
===================  ======  =====================================================================================
check-feed-points    pass    feed points of both nets match the routed met5 straps
signoff-run          pass    SIGNOFF OPEN as above
views                pass    every view written (doc/integration.rst, Hand-off views)
check-views          pass    abstract, GDS pins, Liberty, SDC and SPEF read back
check-pin-order      pass    doc/pin_order.csv equals the routed database's pins
check-scan-shift     pass    all 16 chains flushed on the routed netlist
check-four-state     pass    1,600 samples of 25 control outputs, none unknown
check-triplets       pass    1,262 triplets, none merged, no shared logic but the three allowed cases, gap 8.16 um
check-floorplan      pass    OPEN on the listed utilization (29.2% placed)
check-clock-report   pass    hand-off report, no violation
check-views-bad      pass    the damaged views were rejected
check-pin-order-bad  pass    the moved pin was caught
===================  ======  =====================================================================================

The routed database, DEF, netlist, synthesized netlist, abstract, the three
timing models, the latency files, the pin table and the picture are byte for
byte those of the working build from which the README's figures and run hv1
were taken. The SPEF and GDS differ only in their time stamps.

Figures against the README
==========================

=========================================  ====================  ====================
figure                                     release-1.0           README
=========================================  ====================  ====================
setup slack, worst over modes and corners  +0.288 ns             +0.288 ns
hold slack, worst over modes and corners   +0.131 ns             +0.131 ns
core skew and insertion (hand-off report)  0.496 / 3.305 ns      0.496 / 3.305 ns
cfg skew and insertion (hand-off report)   0.391 / 3.108 ns      0.391 / 3.108 ns
trunk nets on met3/met4 at 0.60/0.60 um    1,618 of 1,618        all 1,618
triplets, merged, smallest gap             1,262, 0, 8.16 um     1,262, 0, 8.16 um
die, utilization after routing             1,852 um, 36.8%       1,852 um, 36.8%
DRC markers, router violations             0, 0                  no marker
IR drop                                    0.35%, 6.3 mV         0.35%, 6.3 mV
power, of which SRAMs                      138.9, 72.0 mW        138.9, 72.0 mW
throughput, head latency                   4.375 Gb/s, 3 cycles  4.375 Gb/s, 3 cycles
cells after synthesis                      40,732                40,732
lines, branches                            100%, 99.5%           100%, 99.5%
mutants, all and control                   43%, 65%              43%, 65%
=========================================  ====================  ====================

Every figure agrees. The only figure of report.json that differs from so-cv6
is the RTL simulation time (9.2 s against 7.4 s).

Hand-off report
===============

``build/pnr/handoff/mesh_router_report.rst`` of this run, shortened::

  Clock trunks
  ------------
  Every clock net above the last buffer level (1618 nets) must run on met3 and
  met4 at 2 times the default width and spacing (met3 0.30/0.30 um, met4
  0.30/0.30 um). Up to 10 um per pin may run on other layers or at default
  width to reach the pins.

  net                         clock      wire by layer (um)                       rule         width/spacing (um)   result
  clk_i                       clk_i      met2 0 met2(taper) 0 met3 136 met4 49 ... clock_trunk  0.60/0.60 0.60/0.60  ok
  core_clk_branch1_1_1_1_net  clk_i      met2 0 met2(taper) 1 met3 790 met4 504    clock_trunk  0.60/0.60 0.60/0.60  ok
  core_clk_branch1_1_1_net    clk_i      met1(taper) 0 ... met3 200 met4 387       clock_trunk  0.60/0.60 0.60/0.60  ok
  ... (1,618 rows, every one ok)
  The trees hold 3579 nets, of which 1961 drive sinks.

  Skew and insertion delay
  ------------------------
  clock     corner  sinks  skew (ns)  insertion (ns)  result
  cfg_clk   slow    178    0.391      3.108           ok
  core_clk  slow    7592   0.496      3.305           ok

  Triplet spacing
  ---------------
  The 1262 triplets must keep three replica flops each, and 8 um between the
  outlines of any two of them.
  No triplet is merged.
  No pair is closer.
  The smallest gap is 8.16 um (u_cfg_regs.u_clear bit 13).

  Result
  ------
  No violation.

Views read back
===============

``build/pnr/handoff/views_check.txt`` of this run gives the same results as
run hv1 (runs/handoff-views.rst), apart from session times::

  signal pins by edge and layer: E met3 158, N met4 158, S met4 470, W met3 158
  no obstruction on met1, met2, met3, met4 over the 200 um keep-out
  func: check_setup clean; without a port delay, bounded by set_max_delay: rst_cfg_ni rst_ni
  shift: not judged: Warning: There are 6 unconstrained endpoints. ...
  ss_100C_1v60: the hand-off SPEF equals sign-off's extraction
  views: PASS

Not checked or not met
======================

* Not signed off: the die area (3,429,904 um2 against 2,902,000 um2), the
  utilization (36.8% against 44%) and the mutant bars (43% and 65% against
  85% and 70%), each with three attempts in signoff/pending.
* The lock was compared in the working checkout, not in the clean folder.
* The six ``shift`` endpoints that the views check lists are bounded only by
  the resets' ``set_max_delay`` (runs/handoff-views.rst).
* Power, IR drop and the SRAM paths rest on the macro's typical-only view and
  the specification's 6 mW per macro, and are estimates.
* ``make model`` is not part of make signoff and was not run.
