# mesh_router: radiation-hardened five-port mesh router tile

`mesh_router` is one flat sky130hd block that moves 64-bit SEC-DED coded flits between four
mesh neighbours and a compute tile's network interface at 78.125 MHz. It has wormhole
switching, two message classes, credit flow control and XY routing, buffers each mesh input in
two 256x32 SRAM macros (eight in all) and the local input in flops, and keeps every control flop
in triplicate with a voter per replica. An AXI4-Lite port on the half-rate configuration clock
holds the tile coordinates, the port enables and the error counters. The design is described in
[doc/specification.rst](doc/specification.rst), its pins and registers in
[doc/interface.rst](doc/interface.rst).

**The block is not signed off.** The sign-off command passes 27 of its checks on the routed
layout (run so-pr3b), among them DRC, LVS, timing in both modes at every corner, clocks and the
gate-level runs. Its verdict is OPEN because the mutant bars are missed, which the project lists
as a fault of the command (see Status). The 44% utilization target and the clock insertion
delay target are missed and listed too.

![Routed layout, 1,931 um square: eight SRAM macros around an open middle, keep-out at the NE corner](doc/layout.png)

The picture is `build/pnr/layout.png`, made by `make picture` (flow/picture.tcl) from the
routed DEF of run pr3-ring-1931, round 5.

## Targets and results

Figures are from run pr3-ring-1931, round 5 (RTL and layout flow at commit 9298a7d; later commits
change only records) and its full sign-off run so-pr3b (runs/so-pr3.rst, figures in
runs/signoff.csv), unless the row names another run. Timing is at ss, 1.60 V, 100 C with the
space-grade derates and OCV, hold also at ff.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, setup at ss with OCV and aging | 12.8 ns, slack >= 0 | slack +0.257 ns | so-pr3b | met |
| hold at ss and ff | slack >= 0 | slack +0.096 ns | so-pr3b | met |
| uncertainty, port budgets, derates | 0.38 / 0.05 ns; 6.0, 4.5, 10 ns; 1.13 late at ss | as specified (sdc check) | so-pr3b | met |
| maximum transition | 1.0 ns data, 0.6 ns clock | met (electrical check) | so-pr3b | met |
| clock pin slew at tt (sign-off) | 150 ps | 123.27 ps, no pin over | so-pr3b | met |
| clock skew at ss | 0.6 ns | 0.481 ns | pr3-ring-1931 r5, clock report | met |
| clock insertion delay at ss | 3.5 ns | 4.558 ns core, 4.240 ns cfg | pr3-ring-1931 r5, clock report | open |
| trunk nets on met3/met4, double width and spacing | every net above the last buffer level | 682 of 682 | pr3-ring-1931 r5, clock report | met |
| square outline at 44% utilization | 44% | 29.8% at 1,931 um (44% outline, 1,703 um, does not route) | pr3-ring-1931 r5; fp1 to fp4 | open |
| keep-out 200 x 200 um at NE, no routing below met5 | empty | empty, blocked met1 to met4 | floorplan check | met |
| routing met1 to met5, straps on met4 and met5 | | routing check clean, 0 DRC, LVS clean | so-pr3b | met |
| static IR drop per rail | 2.5% with 6 mW per macro | 0.31% VGND, 0.30% VPWR, fed at both ends of each met5 strap | so-pr3b | met |
| no triplet merged, replicas 8 um apart | 8 um | 1,249 triplets, smallest gap 8.16 um, no shared logic ahead of two replicas | pr3-ring-1931 r5, triplet check | met |
| output throughput | 4.375 Gb/s per output | 4.375 Gb/s | bench `test=workload` | met |
| head latency, no contention | at most 6 cycles | 3 cycles | bench `test=latency` | met |
| cells | about 38,000 (estimate; the limits' size check allows 76,000) | 40,199 after synthesis, plus the 8 macros | so-pr3b; rtl-review for the change | met |
| scan | 16 chains | 16 chains, all shift a pattern | scan shift check on the routed netlist | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 40% and 65% | so-pr3b | mutants open |

## Status

Closed:

- The specification, interface, design review and integration notes (doc/), and the two Murphi
  models (`make model`: link 1,075,503 states in 124 s, pipeline 125,584 states in 15 s), whose
  four counterexamples changed the link readiness rules and are bench tests.
- The RTL at full size, frozen at commit 7256ac8 (runs/freeze-rtl.rst), with `NUM_VCS` = 2 set
  from the first synthesis count (runs/syn1-num-vcs.rst), and changed once after the freeze for
  review cases S2, S4 and S5 (runs/rtl-review.rst): an uncorrectable word ends its packet with
  the abort tail, every replica has its own header decoders, and the data clock gates, the SRAMs
  and the data flops' scan enables take local voters of the test signal copies.
- The design review's second reading (S1 to S5 in doc/design_review.rst), each case with a
  directed test or check that was run before and after.
- The testbench: eleven runs pass on the RTL, the synthesized and the routed netlist (gatesim,
  three random starts and all ones); coverage is 100% of lines and branches. `make check-faults`
  forces one replica's header decoder and checks that the voters mask it.
- Layout to GDS: routed with no DRC, LVS, antenna or routing violation; setup and hold met at
  every corner in both modes; clock pin slew, equivalence, RTL match, structure, crossings,
  power and IR pass (run so-pr3b). `make views` writes the hand-off LEF, Liberty per corner,
  SPEF, SDC, netlist and GDS (doc/integration.rst).
- `make signoff` from a clean checkout (commit b147ae8) rebuilt the same netlist and layout
  byte for byte, gave SIGNOFF OPEN with 28 checks passed and only the mutant rows open, wrote the
  hand-off views and passed every own check but the clock report's insertion delay (listed).
- The own checks: scan shift through all 16 chains, four-state outputs after reset, triplets
  (with shared logic and scan enable voters), floorplan targets and the hand-off clock report,
  each seen to fail on a bad input (`make check-bad`, `make gate-bad`, `make check-faults-bad`).

Open (each stands in [signoff/pending](signoff/pending) with its figure):

- Utilization: 29.8% against 44%. Three macro arrangements at the 44% outline overflowed because
  the SRAM obstructs met4 over its whole width, and 1,931 um is the smallest outline that routed
  (runs fp1 to fp4).
- Clock insertion delay: 4.558 ns against 3.5 ns (core; cfg 4.240 ns). Cluster and skew settings
  (pr1), sized gates (pr2) and five tree trials in pr3, cloned gates among them, came no nearer
  than 0.7 ns (runs/pr3-ring-1931.rst). Buffering the gated nets, which the slew limit needs,
  added a level to the gated registers. Skew is met since the routed trees are evened out.
- Mutants: 12 of 30 and 13 of 20 caught. Every survivor is a fault in one replica of a triplet
  (or the flit register gate), which the voters mask before any pin. The sign-off command's proof
  that would set them aside does not finish on a design of this size, so the rows are `tool:`
  rows; the triplet check stands in.
- Die area: the specification's limits hold the frozen outline of 1,703.48 um (2,902,000 um2) as a
  goal; the routed layout is 1,931 um square.
- Weaknesses found and not fixed: the configuration reset asserts asynchronously into core logic
  that reads the port enables (not judged by sign-off, not tested); a transient at a data clock
  gate's own test voter can reload that one word; the drain test of review case S3 does not
  catch a VC pointer that stops advancing on drains; the scoreboard does not count a corrected
  word that is dropped at the output register; the counter clear check allows two cycles either
  way; the SRAM power is the specification's 6 mW per macro, so power and IR drop are
  estimates; `rtl` rests 1,244 compare points on
  random cycles (equivalence proves the same netlist in full).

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
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/mesh_router.toml`, writes the hand-off views and runs the own checks |
| `make views` | hand-off LEF, Liberty and SPEF per corner, SDC, netlist and GDS under `build/pnr/handoff`, from the sign-off run's extraction |
| `make check-faults` | the decoder fault test on the RTL |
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
