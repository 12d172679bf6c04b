run,date,stage,die_um,util_pct,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
fp1-grid-1651,2026-12-20,trial route,1651,46.8,-1.483,-206.0,,121514,,511687,three by three grid; 52.2% of gcells over capacity
fp2-ring-1651,2026-12-20,trial route,1651,46.3,-0.422,-1.30,,51397,,506149,open middle; 19.1% of gcells over capacity
fp3-brick-1651,2026-12-20,trial route,1651,47.2,-1.554,-229.7,,88263,,515481,centred middle pair; 39.0% of gcells over capacity
fp4-ring-1771,2026-12-20,trial route,1771,33.8,0.288,0.0,,9525,,505953,open middle; 2.5% of gcells over capacity
fp4-ring-1851,2026-12-20,trial route,1851,28.5,0.527,0.0,,5181,,510208,open middle; 2.0% of gcells over capacity
fp4-ring-1891,2026-12-20,trial route,1891,26.2,0.544,0.0,,2899,,506661,open middle; 0.3% of gcells over capacity
fp4-ring-1931,2026-12-20,trial route,1931,24.4,0.506,0.0,,511,,508593,open middle; tightest gcell 101%
fp4-ring-1971,2026-12-20,trial route,1971,22.7,0.147,0.0,,781,,509585,open middle; 0.1% of gcells over capacity
fp4-ring-2011,2026-12-20,trial route,2011,21.5,0.661,0.0,,803,,515263,open middle; 0.1% of gcells over capacity
fp4-ring-inset-1851,2026-12-20,trial route,1851,28.7,0.388,0.0,,9995,,513490,middle macros 120 um in from the edges and 100 um bands
fp4-ring-inset-1891,2026-12-20,trial route,1891,26.7,0.332,0.0,,2072,,514396,middle macros 120 um in from the edges and 100 um bands
fp4-ring-inset-1931,2026-12-20,trial route,1931,24.5,0.167,0.0,,1307,,511093,middle macros 120 um in from the edges and 100 um bands
pr1-ring-1931-r1,2026-12-20,final,1931,27.1,0.054,0.0,0.016,0,0,565694,first full flow; sign-off slack pass; 12 slew pins at 1.37 ns and 22 ports without a buffer
pr1-ring-1931-r2,2026-12-20,final,1931,26.9,0.217,0.0,0.083,0,0,560820,port buffers and test nets repaired; new netlist of 37908 cells; 2 antenna nets left
pr1-ring-1931-r3,2026-12-20,final,1931,26.6,-0.204,-1.352,0.047,0,0,553537,scan input and antenna buffers; sign-off setup -0.117 ns at 21 ends
pr1-ring-1931-r4,2026-12-20,final,1931,26.9,0.034,0.0,0.109,0,0,561373,repair on extracted wires; sign-off slack and electrical pass; 63 voter faults in the triplet check
pr1-ring-1931-r5,2026-12-20,final,1931,26.6,0.029,0.0,-0.003,0,0,554969,replica flop nets kept from repair; triplet check passes; sign-off setup -0.020 ns at 2 ends
pr1-ring-1931-r6,2026-12-20,final,1931,27.3,0.377,0.0,0.065,0,0,568705,trunk rule on every net above the leaves; sign-off slack and electrical pass; clock skew 0.946 ns and insertion 5.37 ns
syn1-num-vcs-2,2026-12-19,synthesis,,,0.001,,,,,362106,NUM_VCS 2: 36150 cells; chosen as nearest 38000
syn1-num-vcs-4,2026-12-19,synthesis,,,0.05,,,,,553746,NUM_VCS 4: 56003 cells
syn1-num-vcs-6,2026-12-19,synthesis,,,0.21,,,,,768912,NUM_VCS 6: 80861 cells
pr2-ring-1931-r1,2026-12-20,final,1931,27.1,0.152,0.0,0.034,0,0,564169,mirrored link pins and voted test signals; full sign-off: all layout and timing checks pass but gated clock pin slew 293.79 ps at tt
pr2-ring-1931-r2,2026-12-20,final,1931,26.7,0.405,0.0,0.076,0,0,557072,clock gates sized before the tree; full sign-off so-pr2: 25 checks pass; gated clock pin slew 288.81 ps at tt; skew 0.774 ns and insertion 4.131 ns
pr3-ring-1931-r1,2026-12-20,final,1931,29.8,-0.052,-0.097,-0.053,0,0,621143,review fixes in RTL (40207 cells); scan enable voter per unit and bit; clock sink slew aim; 27 slew pins on voter nets
pr3-ring-1931-r2,2026-12-20,final,1931,29.9,0.359,0.0,0.132,0,0,622178,link registers get their own voters; hold repair may touch replica nets; 5 slew pins on data gate voters
pr3-ring-1931-r3,2026-12-20,final,1931,29.9,0.240,0.0,0.120,0,0,,data gate voters moved beside their gates (cell area not kept); gatesim passes; 2 slew pins; skew 0.799 ns and insertion 4.564 ns
pr3-ring-1931-r4,2026-12-20,final,1931,29.9,0.238,0.0,0.124,0,0,623045,test inputs free in the routed repair; sign-off slack and electrical pass
rtl-review,2026-12-20,synthesis,,,,,,,,408598,RTL change after the freeze for review cases S2 S4 S5; 40207 cells
pr3-ring-1931-r5,2026-12-20,final,1931,29.8,0.257,0.0,0.096,0,0,621396,routed clock trees evened out; core skew 0.481 ns; insertion 4.558 ns
rtl-reset,2026-12-20,synthesis,,,0.07,,,,,405207,synchronous resets for the flops that the other domain reads; 40740 cells
fp5-a1,2026-12-20,trial route,1702,43.9,-0.393,,,40381,,554901,frozen outline; south slot open; 10.4% of gcells over capacity
fp5-a2,2026-12-20,trial route,1702,43.3,-0.013,,,28116,,546766,frozen outline; ring; 13.9% of gcells over capacity
fp5-t1703,2026-12-20,trial route,1702,42.8,-0.896,,,32441,,,frozen outline; ring with middle macros in and local port west of S
fp5-t1771,2026-12-20,trial route,1771,36.2,0.169,,,7405,,,ring with middle macros in and local port west of S
fp5-t1811,2026-12-20,trial route,1811,33.0,-0.115,,,7507,,,as t1771
fp5-t1851,2026-12-20,trial route,1852,30.4,0.096,,,1399,,543151,as t1771; no gcell edge short of real tracks; chosen
pr4-ring-1851-flow1,2026-12-20,final,1852,34.1,,,,0,0,610103,tool's tree builder; routed with no violation
pr4-ring-1851-full12,2026-12-20,final,1852,34.3,0.170,0.0,0.117,0,0,,tree by design with inverter levels and delay cells; clock report core skew 0.349 ns insertion 3.249 ns
pr4-ring-1851,2026-12-20,final,1852,35.2,0.187,0.0,0.128,0,0,629186,tree by design; test voter per gate copy; slew rounds on the extraction; so-pr4e slack and electrical pass; clock report core 0.415/3.179 ns cfg 0.397/3.071 ns
so-pr4k,2026-12-20,signoff,1852,37.2,0.221,0.0,0.125,0,2,637289,make signoff on a clean checkout of 7012597; same layout byte for byte; 25 checks pass; drc ct.1_b 2 markers; mutants and die area open
so-pr4m,2026-12-20,signoff,1852,37.2,0.221,0.0,0.125,0,2,637289,make signoff on a clean checkout of e88ad50; SIGNOFF OPEN; 25 checks pass; all 8 steps pass; ct.1_b markers moved with the via
so-cv1,2026-12-20,signoff,1852,36.4,-0.032,-0.042,0.116,0,2,622740,make signoff on a clean checkout of ffda6d0; cell LEF copy with every pin contact; ct.1_b gone; slew 8 pins over on a tie net; setup 3 endpoints; m4.7 2 holes
so-cv2q,2026-12-20,signoff --only slack electrical drc clocks,1852,36.8,0.410,0.0,0.131,0,0,,working layout of 6498370; tie cell per tied pin; routed repair on the slow rules; hole areas in the technology LEF copy; all four groups pass but the stale pending row
so-cv2,2026-12-20,signoff,1852,36.8,0.410,0.0,0.131,0,0,629056,make signoff on a clean checkout of ed2e546; SIGNOFF OPEN (26 passed; mutants and die area listed); clock report step fails on 23 um of taper on one trunk net
so-cv5q,2026-12-20,signoff --only slack electrical drc clocks,1852,36.8,0.288,0.0,0.131,0,0,,working layout of 1025831; trunk repair routed core_clk_pin4_net again; own clock report passes (core skew 0.496 insertion 3.305 ns)
so-cv6,2026-12-20,signoff,1852,36.8,0.288,0.0,0.131,0,0,629056,make signoff on a clean checkout of ad9db2f; SIGNOFF OPEN (26 passed; mutants and die area listed); all 8 make signoff steps pass
hv1,2026-12-20,views read back,1852,36.8,0.288,0.0,0.131,0,0,629056,views of the so-cv6 layout written and read back at a37071e; check-views PASS; shift has 6 endpoints bounded only by set_max_delay
release-1.0,2026-12-20,signoff --release,1852,36.8,0.288,0.0,0.131,0,0,629056,make signoff and signoff run --release on a clean checkout of 5801cdf; SIGNOFF OPEN (26 passed) and release SIGNOFF FAIL (27 passed; mutants and die area); all 12 make signoff steps pass
eco1-stage,2026-12-20,finish,1852,36.8,0.264,0.0,0.129,,,629056,ECO stage and per-corner finish report on a copy of the so-cv6 layout; flow extraction 24 ps below sign-off's setup and 2 ps below its hold; ECO found 2 clock pins of core_clk_pin4_net over 0.6 ns that repair cannot reach and passed the database on unchanged
hv2,2026-12-20,views read back,1852,36.8,0.288,0.0,0.131,0,0,629056,views of the so-cv6 layout with the space-grade derates and the reset bounds in the timing models; check-views PASS with every port path of model and block within 1 ps and the budget reference kept in; check-views-bad rejects a reset arc 2 ns looser
mut2-standin,2026-12-20,mutants and own stand-in,,,,,,,,,signoff --only mutants four times (same draw and verdicts) and make check-mutants on the RTL; 13 of 30 and 13 of 20 caught; of 24 survivors 18 reached and outvoted and 3 power only with no output changed; the stand-in fails on 8 28 and 92 which no bench run reaches; 36 min 19 s with two simulations at a time
fp6-a1,2026-12-20,trial route,1702,40.8,-3.263,,,25096,,515881,frozen outline; ring with the top and bottom rows turned; 1771 gcell edges short of tracks
fp6-a2,2026-12-20,trial route,1702,41.0,-3.190,,,49438,,518562,turned streets with unit regions held in global placement
fp6-a2n,2026-12-20,trial route,1702,40.7,-2.783,,,13356,,513954,turned streets without unit regions; 2365 at the lower route adjustments with 8 short edges
fp6-a3,2026-12-20,trial route,1702,41.4,-3.913,,,76257,,,south slot open with unit regions; 28272 without
fp6-a4,2026-12-20,trial route,1702,40.8,-2.184,,,37979,,,turned streets with every column 60 um in and east high turned
fp6-fr1,2026-12-20,route,1702,54.3,,,,,45,,full flow of a2n at lower adjustments; first detailed route clean; slew rounds left 45 shorts and extraction stopped
fp6-fr4,2026-12-20,route,1702,53.6,-1.414,,,,1,677198,review fixes F1 to F3; one met1 spacing fault at the keep-out and an antenna buffer refused on a replica net stopped the stage
fp6-fr5,2026-12-20,final,1702,,-0.416,-41.652,0.163,,0,,routed with no violation; core skew 0.907 ns insertion 4.305 ns; 12 slew and 2 capacitance pins over
fp6-fr7,2026-12-20,route,1702,,0.160,0.0,0.081,,0,,clocks at the east channel; routed repair reached +0.16 ns with 66 pins at a limit; stopped on a driver resize in the slew rounds
fp6-fr8,2026-12-20,route,1702,,-1.728,-435.5,0.058,,0,,fr7 with the slew rounds fixed and the trunk reach; routed setup before repair -1.728 ns; stopped
ct1-rs1,2026-12-20,final,1852,36.3,0.257,0.0,0.312,0,0,649024,clock trunk reach 1100 um; core skew 0.418 insertion 3.397 ns and no slew pin over on the kit's slow rules; so-rs1 passes slack clocks electrical drc routing antenna grid ir
ct1-rs0,2026-12-20,final,1852,,0.240,0.0,0.403,0,,,rs1 without delay cells; core skew 0.610 ns over the 0.6 ns target
rel-1.1,2026-12-21,signoff --release,1852,36.3,0.270,0.0,0.090,0,0,620194,make signoff and signoff run --release on a clean checkout of 94262dd; SIGNOFF OPEN (26 passed) and release SIGNOFF FAIL (27 passed; mutants and die area); 13 of 14 make signoff steps pass and check-mutants fails on survivors 8 28 92
fp6-fr9,2026-12-21,route,1702,,0.166,0.0,0.081,,12,,fr8's flow with fr7's tree; routed repair +0.166 ns with 66 pins at a limit; slew rounds rerouted 834 to 1406 nets and left 83 pins over; trunk repair left 3 nets off the rule and 12 shorts; ECO extraction stopped
up1-upset,2026-12-21,upset test on the RTL,,,,,,,,,make check-upsets (249 upsets in 3 bench runs; 26 s) and check-upsets-campaign (every replica of all 1258 triplet bits then samples on 3 seeds; 8199 upsets in 27 runs; 4 min 9 s) on bf3cc78; every replica back with the other two at its next edge and no output changed; check-upsets-bad fails on the cut voter feedback and on the gate not forced open
mut3-standin,2026-12-21,mutants and own stand-in,,,,,,,,,signoff --only mutants under 1.6d: same draw and verdicts as mut2; 13 of 30 and 13 of 20 caught; the proof of every survivor ends not equivalent in its first frame; make check-mutants with four directed cases beside the bench runs passes: 21 of 24 survivors reached and outvoted (8 28 92 by the directed cases) and 3 power only with no output changed; 38 min 44 s with six simulations at a time
fp7-fr10,2026-12-21,route,1702,,-0.940,-152.5,0.082,,0,,trunks routed first and limits as an ECO; routed -1.900 before repair; repair stopped at -0.94 ns in the west input; limits ECO 204 then 122 pins over with 95 and 47 nets routed again and 4 violations left; stopped
fp7-fr11,2026-12-21,route,1702,,-1.033,-181.9,,,,,cells held to 50% in the side and south bands; global route before repair -1.99 ns (fr10 -9.86) but 5934 tracks over 115% and the first detailed route at 875 to 1811 violations after 27 min; stopped
fp7-fr12,2026-12-21,route,1702,54.3,0.063,0.0,0.079,,3,,west low R270; 800 um wire bound; 8x turned drivers; routed -0.287 before repair and +0.063 after; trunk repair of 8 nets left 3 shorts and the ECO extraction stopped
fp7-fr13,2026-12-21,finish,1702,54.3,-0.010,-0.010,0.100,,0,686566,trunks first without timing; routes clean; finish: core skew 0.745 ns and insertion 4.240 ns over target behind a 1.06 ns delay cell; 5 trunk pins at 0.606 to 0.610 ns
fp7-fr14,2026-12-21,finish,1702,53.7,0.005,0.0,0.108,,0,,balance reference without delayed leaves and every delay cell sized again on the routed design; 2575 nets routed again by the routed balance; finish: core skew 0.609 ns and insertion 3.798 ns; 5 trunk pins over
fp7-fr15,2026-12-21,finish,1702,54.1,-0.011,-0.014,0.109,,0,683780,only late delayed leaves changed on the routed design (1345 shortened); leaf net and ECO reroutes; finish: core skew 0.506 ns and insertion 3.799 ns over 3.5; no pin over a limit; every trunk on its rule
rel-1.2,2026-12-21,sign-off,1852,36.2,0.055,0.0,0.108,,0,618960,release run of 132ea7f: make signoff SIGNOFF OPEN 26 passed (mutants and die area open) and its steps; signoff run --release SIGNOFF FAIL 27 passed (mutants and die area); record pass
fp8-fr16,2026-12-21,detailed route (stopped),1702,,,,,,,,tree rooted at the sinks with the pins beside the south port; 121 registers moved over 100 um by the tree's legalization; tree stage skew 1.810 ns and insertion 4.154 ns; global routes 2992 tracks over 115% and 63 edges short in the west strip
fp8-fr17,2026-12-21,global route (stopped),1702,,-2.458,,,,,,padding; split nodes; root balance on the branches; tree stage 0.416 / 2.559 ns; global routes 0.534 / 3.412 ns; west strip crowded (1901 tracks over 115%; 38 edges short); detoured nets
fp8-t17,2026-12-21,routed repair (stopped),1702,,-0.645,,,,,,fr15's placement with fr17's tree; tree stage 0.476 / 2.766 ns; global routes 0.629 / 3.812 ns; the west strip clear
fp8-fr18,2026-12-21,global route (stopped),1702,,-0.851,,,,,,fr15's pins with padding; tree stage 0.441 / 2.705 ns; global routes 0.575 / 3.559 ns; padding cost 8.3% of wire length
fp8-fr19,2026-12-21,limits (stopped),1702,53.2,0.036,,0.072,,,672045,review fixes T1 T2 T5 T6 T8 T12; routed before limits: skew 0.373 ns and insertion 3.201 ns on the finish stage's extraction; common path credit 0.094 ns on each of the worst 20 paths; trunk repair did not converge (cfg_clk root trunks off the rule at the crowded root); utilization and area on global routes
fp8-fr20,2026-12-21,global route (stopped),1702,,-1.149,,,,,,cfg_clk with 4 root buffers and aligned again on global routes (3.180 / 3.134 ns mean); repair on global routes crowded the west channel's mouth (3510 tracks over 115%)
rel-1.3,2026-12-21,sign-off,1852,36.2,0.055,0.0,0.108,,0,618964,release run of e90fc75 (release 1.2's layout again): make signoff sign-off step SIGNOFF OPEN 26 passed (mutants and die area open); signoff run --release SIGNOFF FAIL 27 passed (mutants and die area); record pass
rf1,2026-12-22,placement (stopped),1852,,,,,,,,link flush and configuration ready triplet; repair put a slew buffer 26.6 um from an SRAM pin past the 20 um reach
rf2,2026-12-22,placement (stopped),1852,,,,,,,,driver nets kept from repair; three read port drivers of west high 20.4 to 22.0 um from their pins behind the replica stripes
rf3,2026-12-22,limits (stopped),1852,,,,,,,,reach 25 um; old trunk repair with the per-pin allowance: 20 nets over it after round 1
rf4,2026-12-22,finish,1852,36.0,0.050,0.0,0.097,,0,,trunk rule by place; neighbours rerouted with trunks still off: 31 10 20 then 20 nets and an 89 um piece; finish skew 0.576 ns insertion 3.512 ns
rf5,2026-12-22,finish,1852,36.0,,,,,0,,each trunk alone for 3 rounds: 31 10 5 then 5 nets; finish skew 0.567 ns insertion 3.497 ns; so-rf5 slack +0.186 ns hold +0.119 ns
rf6,2026-12-22,finish,1852,36.0,0.062,0.0,0.092,,0,,each trunk alone for 8 rounds: 31 10 5 5 5 5 5 4 then 4 nets; run rel14 of it failed sign-off's antenna check on one met5 net (8,100 against 2,778)
rf7,2026-12-22,finish,1852,36.0,-0.127,-0.525,0.119,,0,,neighbours once the count stopped falling: 31 10 5 5 15 17 26 26 then 29 nets
rf8,2026-12-22,finish,1852,36.0,-0.001,-0.001,0.072,,0,,route stage's antenna buffers beside the gates as buf_8: antennas clean, trunk rule 1 net, finish skew 0.639 ns insertion 3.547 ns
rf9,2026-12-22,finish,1852,36.0,0.049,0.0,0.092,,0,,ECO on rf6's routed design with a buf_8 beside the gate over the antenna rule: no gate over the rule, clock as rf6
rel-1.4,2026-12-22,sign-off,1852,36.0,0.179,0.0,0.118,,0,614960,release run of ebd30ae: make signoff 15 passed 1 failed (hand-off report: 5 trunk nets off the rule away from their pins); sign-off step SIGNOFF OPEN 26 passed (mutants and die area open); signoff run --release SIGNOFF FAIL 27 passed (mutants and die area); record pass
