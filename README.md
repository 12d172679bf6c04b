# mesh_router: radiation-hardened five-port mesh router tile

`mesh_router` is one flat sky130hd block that moves 64-bit SEC-DED coded flits between four
mesh neighbours and a compute tile's network interface at 78.125 MHz. It has wormhole
switching, two message classes, credit flow control and XY routing, buffers each mesh input in
two 256x32 SRAM macros (eight in all) and the local input in flops, and keeps every control flop
in triplicate with a voter per replica. An AXI4-Lite port on the half-rate configuration clock
holds the tile coordinates, the port enables and the error counters. The design is described in
[doc/specification.rst](doc/specification.rst), its pins and registers in
[doc/interface.rst](doc/interface.rst), and its use in the SoC in
[doc/integration.rst](doc/integration.rst).

Release 1.4 is commit ebd30ae. Release 1.3 was commit e90fc75, release 1.2 commit 132ea7f,
release 1.1 commit 94262dd and release 1.0 commit 5801cdf. Releases are named by their commit and
carry no tag. Release 1.4 mends two faults of the RTL and the trunk check, and is laid out again
on the ring floorplan:

- An input now drops what it holds when its `P_ready_o` falls, owes each packet that it had
  started an abort tail, and raises `P_ready_o` again after exactly four cycles, so a brief drop
  of a neighbour's ready no longer holds a congested link down (specification, section Flush and
  abort tails; design review, L5).
- The AXI readys are 0 from the first `clk_cfg_i` edge of a configuration reset, so a pulse that
  falls and rises between two edges no longer lets a request in that the reset then drops
  (interface, section Configuration reset).
- Off-rule wire of a clock trunk counts as pin access only within 10 um of a pin of its net, in
  the hand-off report and in the limits stage's repair (specification, section Clock tree).

Its release run, `make signoff` and `signoff run --release` on a clean checkout (run rel-1.4),
is recorded in runs/release-1.4.rst and gave the figures below. The runs that built the layout
are in runs/rf-flush-layout.rst.

**Release 1.4 is not signed off.** The outline misses the die area fixed at RTL freeze and the
specification's 44% utilization. At the frozen outline (`make gds PNR_FLOORPLAN=frozen`) the
pin-rooted tree of fr15 missed skew and insertion delay (0.669 and 3.882 ns on sign-off's
extraction). Rooted at the sinks, fr19's routed tree reads 0.373 and 3.201 ns on the finish
stage's extraction, but its trunk repair did not converge at the crowded root, so the released
layout stays at 1,852 um (runs/fp7-frozen-repairs.rst, runs/fp8-frozen-root.rst). Two mutant bars
are missed, because every surviving mutant is a fault in one replica that the voters mask before
any pin, and the command's proof cannot set such mutants aside, since it cuts out cell instances
and every voter is one. Under the trunk rule by place, 5 of the 1,971 trunk nets have off-rule
wire away from their pins, in the crowded root channel and where the pin trunks turn under the
south macros, so the hand-off report fails and `make signoff` ends with that step failed. These
stand in [signoff/pending](signoff/pending) with their attempts. Everything else that the
`signoff` command checks passes, DRC, LVS and the antenna rules among them, and so does every
other step of `make signoff` (15 passed, 1 failed in run rel-1.4), the mutant stand-in and the
upset campaign among them.

![Routed layout, 1,852 um square: placed cells coloured by unit around eight SRAM macros, clock trunks in black, keep-out at the NE corner](doc/layout.png)

The picture is made by `make picture` (flow/picture.py) from the routed layout of run rel-1.4.
The standard cells are coloured by unit (flow/units.py), one hue for each port, and the clock trunks
are drawn in black, so the data flow of the floorplan can be seen: each input unit stands beside its
macros, and the allocator, crossbar and local input fill the middle.

## Targets and results

Timing is at ss, 1.60 V, 100 C with the space-grade derates and 5% OCV, hold also at ff. Every
figure comes from run rel-1.4, `make signoff` on a clean checkout of commit ebd30ae
(runs/release-1.4.rst, runs/signoff.csv), and the hand-off views that it wrote give the clock
latency per corner in [doc/integration.rst](doc/integration.rst).

| target | specification | measured | status |
|---|---|---|---|
| setup at ss with OCV and aging, both modes | slack >= 0 at 12.8 ns | +0.179 ns | met |
| hold at ss, tt and ff, both modes | slack >= 0 | +0.118 ns | met |
| port budgets and uncertainty | 6.0, 4.5, 10 ns; 0.38 / 0.05 ns | in the SDC, timed as above | met |
| maximum transition | 1.0 ns data, 0.6 ns clock | no pin over | met |
| clock skew at ss | 0.6 ns | 0.471 ns core, 0.508 ns cfg | met |
| clock insertion delay at ss | 3.5 ns | 3.430 ns core, 3.144 ns cfg | met |
| clock trunks on met3/met4, double width and spacing | every net above the last buffer level, off the rule only within 10 um of a pin | 1,966 of 1,971 trunk nets; 5 with 2.5 to 12.9 um away from their pins | open |
| triplets | none merged, replicas 8 um apart | 1,225 triplets, none merged, smallest gap 8.16 um | met |
| square outline at 44% utilization, fixed at freeze | 1,703.48 um, 44% | 1,852 um, 36.0% | open |
| keep-out 200 x 200 um at NE | no cells, macros or routing below met5 | empty | met |
| routing on met1 to met5, DRC, LVS | clean | no marker, LVS clean | met |
| static IR drop per rail, 6 mW per macro | 2.5% | 0.36% (6.4 mV) | met |
| output throughput | 4.375 Gb/s | 4.375 Gb/s | met |
| head latency without contention | 6 cycles | 4 cycles, input pins in cycle 0 to output pins in cycle 4 (the bench's figure of 3 counts from the edge that samples the pins) | met |
| cells | about 38,000 (estimate) | 40,926 after synthesis, plus 8 macros | met |
| coverage | 90% lines and branches | 100% and 99.5% | met |
| mutants caught, all and control | 85% and 70% | 43% and 65%; own stand-in with four directed cases: 21 of 24 survivors reached and outvoted, 3 power only, no output changed (run rel-1.4) | open |

Skew and insertion delay come from the clock report of `make signoff`, which times the routed
design on sign-off's own extraction of the slow corner; on the platform's nominal rules, which it
used before, release 1.0's insertion delay read 3.305 ns where sign-off's extraction gives
3.507 ns, 7 ps over the target (run ct1). The clock transition is held by the finish stage's
report on the kit's slow rules, since sign-off's electrical check did not list the two trunk pins
of release 1.0 that stood at 0.685 and 0.732 ns. The hand-off report
(`build/pnr/handoff/mesh_router_report.rst`, written by `make signoff`) lists every trunk net
with its layers, widths, off-rule wire near its pins and largest piece away from them, and the
triplet spacing. Its only violations are the 5 trunk nets above. Skew and insertion delay are
within the targets by less than in release 1.3 (0.381 and 3.336 ns): the tree's balance gave the
local input's buffer entries a 0.5 ns delay cell ahead of their clock gates (runs/rf-flush-layout.rst).
Power on the sign-off workload is 140.2 mW at the typical corner, of which the SRAMs are
72.0 mW. Power, IR drop and the SRAM paths rest on the macro's typical-only view and the
specification's 6 mW per macro, so they are estimates.

## Status

Closed: the specification, interface, design review and integration notes; the Murphi models
of the link, with a bound on its recovery after a drop of either ready, and of the input
pipeline; the RTL at full size and its testbench (eleven runs on the
RTL and on the synthesized and routed netlists); the floorplan, power grid, the flow's own clock
tree, routing with the trunks routed before the signal nets and the limits mended as an ECO
(runs/fp7-frozen-repairs.rst), the ECO stage and the hand-off views, whose timing models carry
the space-grade derates and the resets' own bounds; the project's own checks (scan shift through all 16 chains,
four-state outputs after reset, triplets, floorplan, the hand-off report, the IR feed points, the
pin table, the views read back and the mutant stand-in), each seen to fail on a bad input; the upset
test, in which each of the 3,663 replica flops, flipped during traffic, agrees with the other two
again at its next edge with no output changed (`make check-upsets`, runs/up1-upset.rst; 8,103
upsets in run rel-1.4). The
runs that decided each step are in [runs/](runs/), with their table in runs/runs.csv.

Open, each in [signoff/pending](signoff/pending) with its best figure and attempts:

- Die area and utilization. Ten arrangements at or below the frozen outline overflowed at the
  trial route (runs/fp5-frozen-outline.rst, runs/fp6-frozen-turned.rst). With turned macros, the
  west column's read ports facing the middle, trunks routed before the signal nets and the limits
  mended as an ECO, the frozen outline routes clean and converges (runs/fp7-frozen-repairs.rst,
  fr12 to fr15), but its pin-rooted tree missed skew and insertion delay. Its trees are now
  rooted at the sinks' centroid (runs/fp8-frozen-root.rst, fr16 to fr20). fr19's routed database
  reads 0.373 ns of skew and 3.201 ns of insertion on the finish stage's extraction, within the
  finish bounds of 0.43 and 3.40 ns, but its trunk repair did not converge, because the 32 root
  trunks of both clocks crowd the root. fr20, with 4 root buffers for `cfg_clk`, crowded the
  west channel's mouth in its repair on the global routes and was stopped there. The
  netlist with scan, taps and ties alone fills 38.6% of the frozen free core, and the tree and
  repairs take it to about 54% (specification, section Routed cell budget at the frozen outline).
- The trunk rule by place, 5 trunk nets of 1,971 with 2.5 to 12.9 um of off-rule wire away from
  their pins (run rel-1.4). The tree's root channel between west high and south low is crowded,
  so the router writes trunk wire at default width there, and the two pin trunks turn under the
  south macros' bottom edge; the limits stage's reroutes take 31 such nets to 4, and the ECO's
  reroute moved one more off again (runs/rf-flush-layout.rst, rf4 to rf7).
- Mutants, 13 of 30 and 13 of 20 (`tool:` rows). The command's proof decides, but a fault that a
  voter masks still differs at the voter cell's inputs, which the proof compares, and the bench
  may not look inside the block. `make check-mutants`, a step of `make signoff`, runs every bench
  run and four directed cases on each survivor beside the unmutated RTL: 21 survivors are reached
  and outvoted, 3 are power only, and no output changes (run rel-1.4; runs/mut3-standin.rst).

Known weaknesses, not fixed:

- When `P_ready_o` falls, input P drops what it holds, up to 128 flits a VC at a mesh input and
  8 at the local input, together with the flits then on the link, so every drop of a link's
  readiness (a neighbour's reset or disable, a port disabled here) loses the packets that were
  in that input. Packets that had started through the tile end with an abort tail.
- The ECO stage reroutes the nets it touches after the limits stage's trunk repair, and the
  router then moves trunks too (one trunk net off the rule again in rel-1.4). When its setup
  margin of 0.03 ns sets it off, its repair can also make setup worse and still hand the result
  on (from +0.006 to -0.090 ns in a trial on release 1.3's layout).
- The `latency` run's figure (3) counts from the edge that samples the input pins, one less than
  the specification's count from the input pins in cycle 0.
- The testbench's neighbours lower their own ready in the cycle in which the tile's ready falls,
  not two edges later, and its scoreboard allows DROPPED one count higher per flush, since it
  cannot tell whether the flit taken in the flush cycle was a drained head.
- A transient at a data clock gate's own test voter can reload that one word.
- The controls of the single-copy data path (crossbar select, flit register load, SRAM addresses
  and traversal select) come from voter 0 of their triplets, so a one-cycle transient on that
  voter's output can lose or interleave a flit; a flop upset there is masked (runs/up1-upset.rst).
- On the released ring the finish report puts the two clocks' mean arrivals at their registers
  0.395 ns apart (3.250 ns on `core_clk`, 2.855 ns on `cfg_clk`, run rel-1.4), against the
  0.10 ns that the tree stage holds on placement estimates, while the hand-off latency files on
  sign-off's extraction, timed without the ports' driving cells, give 2.883 and 2.761 ns. Why the
  two disagree was not found. The paths between the clocks pass as timed.
- The configuration domain takes its reset on `clk_cfg_i` edges, so the clocks must run during
  reset, and after power-on the AXI readys are undefined until the first `clk_cfg_i` edge and
  the response valids until the second.
- The clock balance on the routed design times on the platform's nominal extraction rules, which
  read release 1.0's insertion delay 0.2 ns low; the routed repair, the limits stage, the ECO and
  the finish time on the kit's rules with the engine that agrees with sign-off within 25 ps (run
  eco1), and the clock report on sign-off's own extraction.
- The layout reads run-time copies of the cell and technology LEFs that add 18 pin contacts and
  the hole rules of met3 to met5 (runs/so-cv.rst), so a kit update must renew their generators.
- The `rtl` check rests 1,244 compare points on random cycles; equivalence proves the same
  netlist in full.
- The IR feed points in the sign-off configuration are written from the default floorplan's DEF,
  so a sign-off of the frozen floorplan needs them written again (`flow/power_sources.py`), as
  run so-fr15 did.

## Building and testing

The test command, which `.ci/run` calls, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the decoder
fault test, the upset test with its bad designs, synthesis with the triplet check, the layout flow through placement with its gate
(no unmatched constraint, unconstrained endpoint, illegal macro or open supply pin),
equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the
floorplan and triplet checks, and each own check on its bad input. It ends with a line
`N passed, N failed`.

| target | what it does |
|---|---|
| `make gds` | synthesis, floorplan, placement with scan, clock tree, routing, ECO, fill and GDS under `build/pnr` |
| `make gds PNR_FLOORPLAN=frozen` | the same at the outline fixed at RTL freeze, with turned macros and the tree rooted at the sinks (not released, runs/fp8-frozen-root.rst) |
| `make area` | cells and taps of each stage by origin, with the utilization |
| `make paths` | the worst setup paths with both clock latencies and the common path credit, on sign-off's parasitics with `PNR_PATH_PARASITICS` |
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/mesh_router.toml`, writes the views and runs the own checks of the layout, the mutant stand-in and the upset campaign (1 h 4 min on 15 cores in run rel-1.4, beside its `--release` run; the mutant stand-in took 19 min of it at six jobs) |
| `make views` | hand-off views under `build/pnr/handoff` (doc/integration.rst, section Hand-off views) |
| `make check-vc-count` | every bench run at `NUM_VCS` = 6 (`VC_COUNT`) on a copy of the top, a step of `make signoff` |
| `make model` | the Murphi models (needs rumur; outside CI) |
| `make equiv NETLIST=...` | proves a netlist of the flow equal to the RTL |

Required tools: the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off); the synthesis, layout, simulation and equivalence tools, with their versions and
the step each one runs, in [tools/](tools/README.rst); OpenROAD and KLayout (pictures, GDS
merge), Verilator, Python 3, GNU make, and rumur for `make model`. The sky130A PDK with
`sky130_fd_sc_hd` and `sky130_sram_macros` is read from `$PDK_ROOT`, the OpenROAD flow platform
from `$FLOW_HOME`.

## Repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, scoreboard and reference model |
| `model/` | Murphi models of the link protocol and the input pipeline |
| `constraints/` | SDC by mode and the space-grade view |
| `flow/` | floorplan, scan, placement, clock tree, routing, finish, ECO and view stages |
| `checks/` | own checks: scan shift, four-state, triplets, floorplan, hand-off report, views |
| `tests/` | decoder fault test, upset test, mutant stand-in with its directed cases, and the project's own bad inputs (`tests/cases/`) |
| `signoff/` | sign-off configuration, the specification's limits, pending list |
| `doc/` | specification, interface, design review, integration notes, pin table |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
