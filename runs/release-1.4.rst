=======================================
release-1.4: the release run of ebd30ae
=======================================

Release 1.4 is commit ebd30ae. Releases are named by their commit and carry
no tag. It is laid out again on the ring floorplan with the link flush, the
configuration ready triplet and the trunk rule by place. It is not signed
off: the release bars fail on the die area and the two mutant bars, and the
hand-off report fails on 5 trunk nets with wire off their rule away from
their pins. These stand in signoff/pending with their attempts. Every other
check of the sign-off command passes.

What changed since release 1.3
===============================

* When ``P_ready_o`` falls, input P drops what it holds and returns no
  credit while it is low, each VC whose packet holds an output VC owes it an
  abort tail that takes no buffer place, and ``P_ready_o`` rises after
  exactly 4 cycles when the port is enabled (specification, section Flush
  and abort tails; design review, L5). The local input follows the same
  rules.
* The AXI readys also follow a triplet that samples the configuration
  domain's clearing synchronizer, so they are 0 from c1 of a configuration
  reset, and a pulse between two ``clk_cfg_i`` edges can no longer let in a
  request that the reset then drops.
* The testbench checks both faults, its AXI ready monitor follows the reset
  pins, and ``make check-vc-count`` runs every bench run at 6 VCs. The link
  model checks a bound on recovery.
* The hand-off report and the limits stage judge trunk wire off the rule by
  its distance from the net's pins, and the limits stage routes the trunk
  nets still off alone for up to eight rounds.
* The SRAM pin drivers' nets are kept from repair and their reach is 25 um
  on both floorplans, and the ECO stage buffers a gate that is still over
  the antenna rule after routing (runs/rf-flush-layout.rst).

What was run
============

The commit was cloned into a new folder whose ``build`` was a link to an
empty folder, on 15 cores:

* ``make signoff SIGNOFF_ARGS=--record``, started at 03:45.
* ``signoff run signoff/mesh_router.toml --release --out build/release -j 8``
  on the results of the first, started at 04:24 once its sign-off step had
  ended, beside the mutant stand-in.

An earlier release run of commit 363dfd1 (rel14), started at 03:08 in the
same way, failed the sign-off command's antenna check on one net and was
stopped in its mutant stand-in. Its layout is rf6 (runs/rf-flush-layout.rst),
and its clock report read 0.470 / 3.429 ns and 0.509 / 3.144 ns. The clean
folder has no lock folder beside it, so both runs give the lock check N/A.
``.ci/run`` on fresh clones with an empty ``HOME`` gave ``15 passed,
0 failed`` on 363dfd1 (4 min 2 s), e80303c (4 min 39 s) and 18f594a, this
release with its records (4 min 38 s).

Verdicts
========

``make signoff``, its sign-off step (22 min)::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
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

The mutant rows are ``tool:`` rows. The command (signoff 1.6d) was run on
them again here, on the new RTL, and its draw differs from release 1.3's,
with the same counts.

Figures (runs/signoff.csv)::

  setup_slack_ns=0.17914 hold_slack_ns=0.11848 cell_area_um2=6.1496e+05
  wire_length_um=4.0685e+06 power_mw=140.2 die_area_um2=3.4299e+06
  bench_output_gbps=4.375 bench_head_latency_cycles=3 synth_cells=40926

The clock report on sign-off's extraction of the slow corner::

  clock core_clk skew_ns 0.4713 insertion_ns 3.4299 sinks 7478 corner slow
  clock cfg_clk skew_ns 0.5084 insertion_ns 3.1444 sinks 181 corner slow

The hand-off report's trunk result::

  * trunk cfg_clk_pin3_net: 4.730 um ... in 6 pieces, largest 2.460 um on met4 at (717.550, 44.880) to (720.010, 44.880)
  * trunk core_clk_branch1_2_net: 15.990 um ... in 4 pieces, largest 12.915 um on met4 at (624.685, 213.745) to (624.685, 226.660)
  * trunk core_clk_branch3_1_2_3_net: 6.595 um ... in 2 pieces, largest 5.980 um on met3 at (368.690, 689.755) to (374.670, 689.755)
  * trunk core_clk_delay_413_net: 6.860 um ... in 3 pieces, largest 5.520 um on met3 at (554.990, 273.400) to (560.510, 273.400)
  * trunk core_clk_pin4_net: 6.670 um ... in 3 pieces, largest 6.150 um on met4 at (1175.110, 44.880) to (1181.260, 44.880)

The limits stage had left 4 nets (``core_clk_branch1_2_net`` was within the
rule there); the ECO stage's reroute of 71 nets for the slew limit and the
antenna buffer moved it off again.

The slow model (``mesh_router_ss_100C_1v60.lib``) has minimum period arcs
of 12.695 ns on ``clk_i`` and 11.944 ns on ``clk_cfg_i``.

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
check-scan-shift        pass      all 16 chains (7,659 flops, longest 499) flushed on the routed netlist
check-four-state        pass      1,600 samples of 25 control outputs, none unknown
check-vc-count          pass      all 11 bench runs pass at 6 VCs
check-triplets          pass      smallest gap 8.16 um
check-floorplan         pass      OPEN on the listed utilization (28.9% placed)
check-clock-report      FAIL      5 trunk nets with off-rule wire away from their pins, skew and insertion within the targets
check-mutants           pass      390 simulations in 1,165 s at six at a time; 21 of 24 survivors reached and outvoted, 3 power only
check-upsets-campaign   pass      8,103 upsets in 27 runs (171 s), each replica back at its next edge, no output changed
check-views-bad         pass      the damaged views were rejected
check-pin-order-bad     pass      the moved pin was caught
check-mutants-bad       pass      the four test mutants and the double upset rejected for their own reason
======================  ========  ===================================================================

``make signoff`` ended with ``15 passed, 1 failed`` after 1 h 4 min 27 s
(03:45 to 04:50) on 15 cores, ``SIGNOFF_JOBS`` 8 and ``MUTANT_JOBS`` 6,
beside the ``--release`` run below from 04:24 and, before 03:53, the end
of the stopped run rel14. The failed step is the hand-off report's trunk
rule (signoff/pending, clock_trunk_rule).

``signoff run --release`` (23 min 13 s, from 04:24)::

  FAIL  mutants      0 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  goals        2 of 3 items passed
        fail die_area_um2: 3.4299e+06 (at most 2.902e+06) ...
  PASS  record       19 of 19 items passed
  SIGNOFF FAIL mesh_router (not signed off): 27 passed; failed: mutants, goals;
    not applicable: lock, frozen, rebuilt, levels, faults

The release bars take no pending row, so the rows that make signoff lists
as open fail here. ``signoff run signoff/mesh_router.toml --only lock`` in
the working checkout passed (2 of 2 items).

Figures
=======

=========================================  ========================  ======================
figure                                     release-1.4               release-1.3
=========================================  ========================  ======================
setup slack, worst over modes and corners  +0.179 ns                 +0.055 ns
hold slack, worst over modes and corners   +0.118 ns                 +0.108 ns
core skew and insertion (hand-off report)  0.471 / 3.430 ns          0.381 / 3.336 ns
cfg skew and insertion (hand-off report)   0.508 / 3.144 ns          0.343 / 3.069 ns
trunk nets off the rule away from pins     5 of 1,971                8 of 1,835 (rule not then checked)
slow model minimum period, clk_i / cfg     12.695 / 11.944 ns        12.746 / 11.829 ns
triplets, merged, smallest gap             1,225, 0, 8.16 um         1,262, 0, 8.16 um
die, utilization after routing             1,852 um, 36.0%           1,852 um, 36.2%
cell area (sign-off)                       614,960 um2               618,964 um2
DRC markers                                0                         0
IR drop                                    0.36%, 6.4 mV             0.35%, 6.3 mV
power, of which SRAMs                      140.2, 72.0 mW            138.6, 72.0 mW
throughput, head latency (bench)           4.375 Gb/s, 3 cycles      4.375 Gb/s, 3 cycles
cells after synthesis                      40,926                    40,732
mutants, all and control                   43%, 65%                  43%, 65%
make signoff on a clean checkout           1 h 4 min, 15 cores       3 h 12 min, 15 cores
=========================================  ========================  ======================

The 8 trunk nets of release 1.3 are those that the new rule finds on its
layout (runs/rf-flush-layout.rst); its hand-off report, under the old
per-pin allowance, showed none.

Not run for this release: a make signoff of the frozen floorplan.
