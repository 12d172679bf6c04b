======================================================================
pr3-ring-1931: review fixes, local scan enable voters, clock sink slew
======================================================================

pr3 rebuilds pr2's floorplan (open middle, 1,931 um) from the RTL that
answers review cases S2, S4 and S5 (design review): uncorrectable words end
their packet, each replica has its own header decoders, and every data clock
gate and SRAM macro votes the test signal copies itself. Synthesis gives
40,207 cells (38,254 in pr2). The scan step now adds a voter per unit and bit
position for the data flops' scan enables, and the clock tree aims at a
register clock slew of 0.22 ns at the slow corner.

Each round was judged with ``signoff run --only slack,electrical`` (and
gatesim in round 3) in a folder of its own.

Clock sink slew
===============

pr2 failed sign-off's clock pin slew at the typical corner, 288.81 ps against
150 ps on 1,000 pins. The worst pin sat behind
``u_error_counters.g_counter[4].u_count.g_gated.g_gate[0]``, a
``sdlclkp_4`` driving 16 flops and 98 fF with 0.289 ns of slew at tt and
0.477 ns at ss. The tree had been built to the space-grade clock limit of
0.6 ns, which such a branch meets, so the tree builder left every gated net
unbuffered. With a sink slew aim of 0.22 ns at ss (0.48/0.29 gives 1.65 from
ss to tt, so about 135 ps at tt), a trial on pr2's placement buffered the
gated nets:

=========================== ============== ==============
Tree builder's estimate     pr2 settings   slew aim
=========================== ============== ==============
core_clk latency (ns)       2.91 to 3.30   3.18 to 3.52
core_clk skew (ps)          393            337
largest register slew (ps)  469            175
=========================== ============== ==============

Round 1
=======

The first layout of the new RTL failed three ways (run so1)::

  fail setup/func/ss_100C_1v60: -0.051589 ns, u_input_west.u_control.replica1[1]
       to u_output_local.u_link_tx.flit_o[49]; 3 of 16470 endpoints miss
  fail hold/func/ss_100C_1v60: -0.052679 ns, u_output_south.u_link_tx.u_credit.replica2[0]
       to u_input_south.u_link_rx.flit_o[0]/SCD
  fail slew/func/ss_100C_1v60: 27 pins over; worst antbuf22559/A 2.267 ns

* The slew pins were scan enable voter nets. One voter per unit and bit
  served the link register at the pins and the staging entries 430 um
  away, and a ``buf_2`` drove the gap. The link registers now get voters of
  their own (976 voters in place of 656).
* The hold miss is a scan hop from a replica flop into a gated data flop,
  whose clock now arrives later. The replica flops' nets are kept from
  repair since the tree stage, so hold repair could not add delay there.
  Hold repair on global routes may now work on them. It only adds cells in
  front of the failing pin, which the triplet check accepts.
* The router's extraction read setup 88 ps better than sign-off's, so the
  routed repair's setup margin went from 0.05 to 0.15 ns.

Round 2
=======

Slack passed (+0.359 ns setup, +0.132 ns hold, so2). Five pins were left
over the slew limit, all on the test enable voters of data clock gates::

  fail slew/func/ss_100C_1v60: 5 pins over;
       worst u_input_east.g_vc[1].g_entry[1].u_entry_gate.u_cell/SCE 1.148 ns

The tree builder moves clock gates towards their registers, which left
their voters 160 to 600 um behind. The tree stage now moves each data gate's
voter beside its gate (57 voters).

Round 3
=======

Slack passed (+0.240 ns, +0.120 ns) and gatesim passed all 23 items,
including ``final/test=upsets``, with the testbench's receivers taking the
majority of the copies (so3). Two pins were over the limit, both on one
scan enable voter net that routing had lengthened (1.157 ns). The repair
on extracted wires left it alone, because the test inputs are constant
under the functional case analysis. That repair now runs with the test
inputs free, as the earlier repairs already did.

The clock report on round 3 (``make check-clock-report``):

=========== ======= ========= ============== =========
Clock       Sinks   Skew (ns) Insertion (ns) Target
=========== ======= ========= ============== =========
core_clk    7,562   0.799     4.564          0.6, 3.5
cfg_clk     169     0.110     4.031          0.6, 3.5
=========== ======= ========= ============== =========

The smallest triplet gap stayed 8.16 um, and the triplet check passed with
no shared logic ahead of two replicas and no word on one voter.

Round 4
=======

Slack and electrical passed (so4): setup +0.238 ns, hold +0.124 ns, no pin
over the slew, capacitance or fanout limits. The tree is round 3's, so the
clock figures above stand. The full sign-off run on this layout is so-pr3.

Round 5
=======

The core skew of round 3 and 4, 0.800 ns by the clock report, came from a
few hundred registers at the ends of the arrival spread (3.87 to 4.65 ns at
the slow corner, with 91 registers under 4.0 ns and 118 over 4.5 ns). The
layout tool's tree repair evens out a routed tree on extracted wires and
undoes rounds that lose slack or break a limit. Trials on round 4's routed
database:

============== ======= ============================ ==============================
Skew aim (ns)  Rounds  Tool's skew, core_clk (ps)   Clock report, core_clk (ns)
============== ======= ============================ ==============================
none           0       756                          0.800
0.35           3       507                          0.564
0.25           5       479                          not measured
============== ======= ============================ ==============================

The flow now runs it after the routed repair, with an aim of 0.25 ns and
three rounds. Round 5's figures (``make check-clock-report``, so5):

=========== ======= ========= ============== =========
Clock       Sinks   Skew (ns) Insertion (ns) Target
=========== ======= ========= ============== =========
core_clk    7,562   0.481     4.558          0.6, 3.5
cfg_clk     169     0.141     4.240          0.6, 3.5
=========== ======= ========= ============== =========

Setup +0.257 ns and hold +0.096 ns at sign-off (so5), no pin over a limit,
682 trunk nets all on met3 and met4 at double width and spacing, and 29.8%
utilization. The full sign-off run on this layout is so-pr3b.

Clock tree attempts
===================

Skew and insertion were missed before (cluster and skew settings in pr1,
gate sizing in pr2). The slew aim buffers every gated branch, which adds a
level to the gated registers and about 0.4 ns to insertion. These trials
ran the tree stage alone and compare the tree builder's own estimate of
core_clk latency:

======================================== ================ ========== ======================
Trial                                    Latency (ns)     Skew (ps)  Reading
======================================== ================ ========== ======================
slew aim (kept)                          3.18 to 3.52     337        pr2 placement
buffers 600 um apart at most             4.29 to 4.63     337        more levels
same, clusters of 40 over 120 um         3.69 to 4.21     520        more levels
insertion behind gates ignored           2.80 to 4.60     1,805      gated branches late
no ``clkbuf_4``                          3.49 to 3.91     420        slower leaves
clock gates cloned (pr3 placement)       2.92 to 3.37     452        against 3.25 to 3.53
======================================== ================ ========== ======================

Cloning the gates took one level off the gated branches and 0.15 ns off
the estimate, far from the 0.9 ns missing, raised skew by 180 ps, made 860
gates of 291 and gave cloned data gates a shared test enable voter. It was
not kept. No trial reached the insertion target, which stays open with
round 5's figure. The registers farthest from the south clock pin are about 2.9 mm of
wire away, and the tree needs eight to eleven cells to reach 7,562 sinks.
