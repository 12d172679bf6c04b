# mesh_router: radiation-hardened five-port mesh router tile

`mesh_router` is one flat sky130hd block that moves 64-bit SEC-DED coded flits between four
mesh neighbours and a compute tile's network interface at 78.125 MHz. It has wormhole
switching, two message classes, credit flow control and XY routing, buffers each mesh input in
two 256x32 SRAM macros (eight in all) and the local input in flops, and keeps every control flop
in triplicate with a voter per replica. An AXI4-Lite port on the half-rate configuration clock
holds the tile coordinates, the port enables and the error counters. The design is described in
[doc/specification.rst](doc/specification.rst), its pins and registers in
[doc/interface.rst](doc/interface.rst).

**The block is not signed off.** The layout routes cleanly and the sign-off command's layout,
timing and logic checks pass on it (25 of the command's checks in run so-pr2), but the 44%
utilization target, the clock tree's slew, skew and insertion targets, one gate-level run and the
mutant bars are open (see Status).

![Routed layout, 1,931 um square: eight SRAM macros around an open middle, keep-out at the NE corner](doc/layout.png)

The picture is `build/pnr/layout.png`, made by `make picture` (flow/picture.tcl) from the
routed DEF of run pr2-ring-1931.

## Targets and results

Figures are from run pr2-ring-1931, round 2 (layout at commit e21a1c7, RTL frozen at 7256ac8) and its full sign-off
run so-pr2 (runs/so-pr2.rst, figures in runs/signoff.csv), unless the row names another run. Timing is at ss, 1.60 V, 100 C with the space-grade
derates and OCV, hold also at ff.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, setup at ss with OCV and aging | 12.8 ns, slack >= 0 | slack +0.405 ns | so-pr2 | met |
| hold at ss and ff | slack >= 0 | slack +0.076 ns | so-pr2 | met |
| uncertainty, port budgets, derates | 0.38 / 0.05 ns; 6.0, 4.5, 10 ns; 1.13 late at ss | as specified (sdc check) | so-pr2 | met |
| maximum transition | 1.0 ns data, 0.6 ns clock | met (electrical check) | so-pr2 | met |
| clock pin slew at tt (sign-off) | 150 ps | 288.81 ps on 1,000 of 7,716 pins, all behind clock gates | so-pr2 | open |
| clock skew at ss | 0.6 ns | 0.774 ns | pr2-ring-1931 r2, clock report | open |
| clock insertion delay at ss | 3.5 ns | 4.131 ns core, 3.863 ns cfg | pr2-ring-1931 r2, clock report | open |
| trunk nets on met3/met4, double width and spacing | every net above the last buffer level | 263 of 263 | pr2-ring-1931 r2, clock report | met |
| square outline at 44% utilization | 44% | 26.7% at 1,931 um (44% outline, 1,703 um, does not route) | pr2-ring-1931 r2; fp1 to fp4 | open |
| keep-out 200 x 200 um at NE, no routing below met5 | empty | empty, blocked met1 to met4 | floorplan check | met |
| routing met1 to met5, straps on met4 and met5 | | routing check clean, 0 DRC, LVS clean | so-pr2 | met |
| static IR drop per rail | 2.5% with 6 mW per macro | 0.06% (VPWR and VGND, fed at the met5 pins) | so-pr2 | met |
| no triplet merged, replicas 8 um apart | 8 um | 1,244 triplets, smallest gap 8.16 um | pr2-ring-1931 r2, triplet check | met |
| output throughput | 4.375 Gb/s per output | 4.375 Gb/s | bench `test=workload` | met |
| head latency, no contention | at most 6 cycles | 3 cycles | bench `test=latency` | met |
| cells | about 38,000 | 38,254 after synthesis | so-pr2; syn1-num-vcs for the choice of `NUM_VCS` | met |
| scan | 16 chains | 16 chains, all shift a pattern | scan shift check on the routed netlist | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 50% and 65% | so-pr2 | mutants open |

## Status

Closed:

- The specification, interface, design review and integration notes (doc/), and the two Murphi
  models (`make model`: link 1,075,503 states in 124 s, pipeline 125,584 states in 15 s), whose
  four counterexamples changed the link readiness rules and are bench tests.
- The RTL at full size, frozen at commit 7256ac8 (runs/freeze-rtl.rst), with `NUM_VCS` = 2 set
  from the first synthesis count (runs/syn1-num-vcs.rst).
- The testbench: eleven runs pass on the RTL and the synthesized netlist, ten on the routed
  netlist; coverage is 100% of lines and branches.
- Layout to GDS: routed with no DRC, LVS, antenna or routing violation; setup (+0.405 ns) and
  hold (+0.076 ns) met at every corner in both modes; equivalence, RTL match, structure,
  crossings, power and IR pass (run so-pr2).
- The own checks: scan shift through all 16 chains, four-state outputs after reset, triplets,
  floorplan targets and the hand-off clock report, each seen to fail on a bad input
  (`make check-bad`, `make gate-bad`).

Open (each stands in [signoff/pending](signoff/pending) with its figure):

- Utilization: 26.7% against 44%. Three macro arrangements at the 44% outline overflowed because
  the SRAM obstructs met4 over its whole width, and 1,931 um is the smallest outline that routed
  (runs fp1 to fp4).
- Clock tree: core skew 0.774 ns against 0.6 ns and insertion 4.131 ns against 3.5 ns
  (pr2-ring-1931).
- Mutants: 15 of 30 and 13 of 20 caught. The survivors are faults in one replica of a triplet,
  which the voters mask before any pin. The sign-off command's proof that would set them aside
  does not finish on a design of this size, so the row is a `tool:` row.
- The locked limits plan 76,000 cells, twice the hand-off sheet's estimate; listed as a note.
- Clock pin slew at the typical corner: 288.81 ps against 150 ps on the 1,000 pins behind clock
  gates (so-pr2). Sizing the gates did not help, so the gated nets' wires, spread by the replica
  stripes, need buffering below the gates.
- Gate-level `test=upsets` fails on the routed, scan-stitched netlist (a lost flit and lost
  credits after a one-copy pulse on `scan_en_i` or `test_mode_i`); the RTL and the synthesized
  netlist pass it. Not yet diagnosed.
- Not judged by sign-off and not tested: the configuration reset asserts asynchronously into
  core logic that reads the port enables. The IR figure feeds the grid over all its met5 pin
  shapes, and the SRAM power is the specification's 6 mW per macro, so both are estimates.

## Building and testing

The test command, which `.ci/run` calls, is

    make test

It runs the sign-off command's lock, design and bench checks, synthesis, the layout flow
through placement with its gate (no unmatched constraint, unconstrained endpoint, illegal macro
or open supply pin), equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, the floorplan and triplet checks, and each own check on its bad input. It ends
with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/synth/mesh_router.v` |
| `make gds` | floorplan, placement with scan, clock tree, routing, fill and GDS under `build/pnr` |
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/mesh_router.toml` and the own checks |
| `make model` | the Murphi models of the link and the input pipeline (needs rumur; outside CI) |
| `make equiv NETLIST=...` | proves a netlist of the flow equal to the RTL |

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
