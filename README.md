# mesh_router: radiation-hardened five-port mesh router tile

`mesh_router` is one flat sky130hd block that moves 64-bit SEC-DED coded flits between four
mesh neighbours and a compute tile's network interface at 78.125 MHz. It has wormhole
switching, two message classes, credit flow control and XY routing, buffers each mesh input in
two 256x32 SRAM macros (eight in all) and the local input in flops, and keeps every control flop
in triplicate with a voter per replica. An AXI4-Lite port on the half-rate configuration clock
holds the tile coordinates, the port enables and the error counters. The design is described in
[doc/specification.rst](doc/specification.rst), its pins and registers in
[doc/interface.rst](doc/interface.rst).

**The block is not signed off.** Its outline misses the specification's 44% utilization and
the die area fixed at RTL freeze, because the eight SRAM macros leave too few vertical tracks at
that size, and the mutant bars are missed, because every survivor is a fault in one replica that
the voters mask before any pin. These stand in [signoff/pending](signoff/pending) with their
attempts. `make signoff` on a clean checkout (run so-cv6) gives SIGNOFF OPEN: 26 of the
command's checks pass, among them DRC, LVS, timing in both modes at every corner, the electrical
limits, clocks, IR and the gate-level runs, all eight steps of make signoff pass, and what is
open is listed.

![Routed layout, 1,852 um square: eight SRAM macros around an open middle, keep-out at the NE corner](doc/layout.png)

The picture is `build/pnr/layout.png`, made by `make picture` (flow/picture.tcl) from the
routed DEF of run so-cv6 (commit ad9db2f).

## Targets and results

Figures are from `make signoff` on a clean checkout of commit ad9db2f (run so-cv6,
runs/so-cv.rst, figures in runs/signoff.csv), which rebuilt the working layout byte for byte, and
from run pr4-ring-1851 (runs/pr4-ring-1851.rst) for the floorplan; later commits change only
records. Timing is at ss,
1.60 V, 100 C with the space-grade derates and OCV, hold also at ff.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, setup at ss with OCV and aging | 12.8 ns, slack >= 0 | slack +0.288 ns | so-cv6 | met |
| hold at ss and ff | slack >= 0 | slack +0.131 ns | so-cv6 | met |
| uncertainty, port budgets, derates | 0.38 / 0.05 ns; 6.0, 4.5, 10 ns; 1.13 late at ss | as specified (sdc check) | so-cv6 | met |
| maximum transition | 1.0 ns data, 0.6 ns clock | no pin over (19 of 19 items) | so-cv6 | met |
| clock pin slew at tt (sign-off) | 150 ps | 119.40 ps | so-cv6 | met |
| clock skew at ss | 0.6 ns | 0.496 ns core, 0.391 ns cfg | so-cv6, clock report | met |
| clock insertion delay at ss | 3.5 ns | 3.305 ns core, 3.108 ns cfg | so-cv6, clock report | met |
| trunk nets on met3/met4, double width and spacing | every net above the last buffer level | every trunk net, within 10 um per pin to reach pins | so-cv6, clock report | met |
| square outline at 44% utilization, fixed at freeze | 44%, 1,703.48 um | 36.8% routed at 1,852 um; 1,702 um overflows in three arrangements | so-cv6; fp5-frozen-outline | open |
| keep-out 200 x 200 um at NE, no routing below met5 | empty | empty, blocked met1 to met4 | floorplan check | met |
| routing met1 to met5 | clean | routing check clean, LVS clean | so-cv6 | met |
| DRC | clean | no marker | so-cv6 | met |
| static IR drop per rail | 2.5% with 6 mW per macro | 0.35% (6.3 mV), fed at both ends of each met5 strap | so-cv6 | met |
| no triplet merged, replicas 8 um apart | 8 um | 1,262 triplets, smallest gap 8.16 um, no shared logic ahead of two replicas, no gate sharing a voter | pr4-ring-1851, triplet check | met |
| output throughput | 4.375 Gb/s per output | 4.375 Gb/s | bench `test=workload` | met |
| head latency, no contention | at most 6 cycles | 3 cycles | bench `test=latency` | met |
| cells | about 38,000 (estimate; the limits' size check allows 76,000) | 40,732 after synthesis, plus the 8 macros | rtl-reset | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 99.5%; 43% and 65% | so-cv6 | mutants open |

## Status

Closed:

- The specification, interface, design review and integration notes (doc/), and the two Murphi
  models (`make model`: link 1,075,503 states in 124 s, pipeline 125,584 states in 15 s), whose
  four counterexamples changed the link readiness rules and are bench tests.
- The RTL at full size, frozen at commit 7256ac8 (runs/freeze-rtl.rst), with `NUM_VCS` = 2 set
  from the first synthesis count (runs/syn1-num-vcs.rst), and changed twice after the freeze: for
  review cases S2, S4 and S5 (runs/rtl-review.rst), and so that every path between the two reset
  domains starts at a flop that changes only on a clock edge (runs/rtl-reset.rst).
- The design review: R1 to R14, L1 to L4, S1 to S5, and P1 to P11 on the new floorplan, each with
  its case, fix and covering run (doc/design_review.rst).
- The testbench: eleven runs pass on the RTL and on the synthesized and routed netlists; the
  configuration reset is dropped at five phases of the core clock in traffic with an AXI access
  in the first cycle after it; the drain, dropped-word and counter-clear checks are exact; the
  three copies of every triplicated output must agree in every cycle. Each new check was seen to
  fail on a broken copy.
- The floorplan at 1,852 um (runs/fp5-frozen-outline.rst) and a clock tree built by the flow
  itself: four quarters, each with a pin buffer and four inverter levels, clock gates and leaf
  buffers as leaf drivers with bounded loads, balanced on placement, global routes and the routed
  extraction (specification, Clock tree; runs/pr4-ring-1851.rst).
- DRC clean (so-cv6): the router's via had merged with a pin contact that the platform's cell
  LEF leaves out, and two met4 holes came from a technology LEF without hole rules for met3 to
  met5; the layout now reads run-time copies with both (runs/so-cv.rst). The same runs gave
  each tied pin its own tie cell and moved the routed repair onto the slow-corner extraction,
  and the route stage routes again any clock trunk net that the router left at default width
  beyond the clock report's allowance (one net in so-cv2).
- The own checks: scan shift through all 16 chains, four-state outputs after reset, triplets
  (with shared logic and scan enable voters), floorplan targets, the hand-off clock report and
  the IR feed points, each seen to fail on a bad input.

Open (each stands in [signoff/pending](signoff/pending) with its figure):

- Die area and utilization: the frozen outline of 1,703.48 um (2,902,000 um2) does not route.
  A row of three macros leaves 241.7 um, about 550 tracks, for every vertical wire, and 558 to
  1,014 nets cross such a row. Six arrangements at or below it overflowed (fp1 to fp3 at
  1,651 um, fp5 at 1,702 um: 40,381, 28,116 and 32,441 tracks), and 1,852 um is the smallest
  outline that routes, at 36.8% (so-cv6).
- Mutants: 13 of 30 and 13 of 20 caught. Every survivor is a fault in one replica of a triplet
  (or the flit register gate), which the voters mask before any pin; the bench may not look inside
  the block, and a check that the copies of every triplicated output agree caught none of them
  (runs/so-mut1.rst).
- Weaknesses found and not fixed: a transient at a data clock gate's own test voter can reload
  that one word; the SRAM power is the specification's 6 mW per macro, so power and IR drop are
  estimates; `rtl` rests 1,244 compare points on random cycles (equivalence proves the same
  netlist in full); the configuration domain takes its reset two `clk_cfg_i` edges after the
  pin, so the clocks must run during reset and the AXI outputs are undefined for those edges
  after power-on; the clock tree adds 1,439 gate copies and 1,135 delay cells, and cells and
  taps grow by 26% from placement to routing (522,733 to 657,886 um2, so-cv6); the platform's
  cell and technology LEFs leave out 18 pin contacts and the hole rules of met3 to met5, which
  the layout reads from run-time copies, so a kit update that changes those cells must renew
  the copies' generators; the trunk repair routes clock nets again after the last timing repair
  and nothing re-times the design in the route stage after it (sign-off read setup slack
  +0.288 ns after it, against +0.410 ns on the layout before it, so-cv6 and so-cv2).

## Building and testing

The test command, which `.ci/run` calls, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the decoder
fault test, synthesis with the triplet check on its netlist, the layout flow through placement
with its gate (no unmatched constraint, unconstrained endpoint, illegal macro or open supply
pin), equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the
floorplan and triplet checks, and each own check on its bad input. It ends with a line
`N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/synth/mesh_router.v` |
| `make gds` | floorplan, placement with scan, clock tree, routing, fill and GDS under `build/pnr` |
| `make signoff` | rebuilds to GDS, checks the IR feed points, runs `signoff run signoff/mesh_router.toml` (`SIGNOFF_ARGS=--record` renews runs/signoff.csv), writes the hand-off views and runs the own checks |
| `make views` | hand-off LEF, Liberty and SPEF per corner, SDC, netlist and GDS under `build/pnr/handoff`, from the sign-off run's extraction |
| `make check-faults` | the decoder fault test on the RTL |
| `make model` | the Murphi models of the link and the input pipeline (needs rumur; outside CI) |
| `make equiv NETLIST=...` | proves a netlist of the flow equal to the RTL |
| `make congestion` | global route of the placement with overflow by region; `flow/congestion_map.py` draws it |
| `make check-feed-points` | fails when the IR feed points in `signoff/mesh_router.toml` differ from the routed straps; `flow/power_sources.py` rewrites them |

The layout reads run-time copies of four library views, written under `build/pnr/views` by
their generators: the SRAM's LEF with antenna gate areas and its Liberty with a 0.15 ns pin
transition limit (`flow/sram_views.sh`), the cells' LEF with every pin contact of the cells'
layout (`flow/cell_views.py`), and the technology LEF with the smallest holes of met3 to met5
(`flow/tech_views.sh`).

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst)
with their versions, OpenROAD and KLayout (pictures, GDS merge), Verilator, Python 3, GNU make,
and rumur for `make model`. The sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`
is read from `$PDK_ROOT`, the OpenROAD flow platform from `$FLOW_HOME`.

## Repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, scoreboard and reference model |
| `model/` | Murphi models of the link protocol and the input pipeline |
| `constraints/` | SDC by mode and the space-grade view |
| `flow/` | floorplan, scan, placement, clock tree, routing, finish and ECO stages |
| `checks/` | own checks: scan shift, four-state, triplets, floorplan, clock report |
| `signoff/` | sign-off configuration, the specification's limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
