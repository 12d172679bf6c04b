==============================================
hv2: timing models that are safe for the top
==============================================

The hv1 models were looser than the block in two ways. Each reset's
``set_max_delay -ignore_clock_latency`` came out as a setup arc against the
clock pin with the tree's latency taken off it, and the models carried none of
the space-grade derates, so the top had to add them and the view check took a
wire derate share and the budget reference out before it compared. hv2 puts
the derates and the reset bounds into the models and compares model and block
with the reference kept in.

We ran ``make views`` and ``make check-views`` on a copy of the working
``build/pnr`` (the release layout, routed database of so-cv6), with sign-off's
extraction of so-cv6, at three threads. The views took 21 s for the three
corners one after the other, the check 22 s.

What the writer does
====================

We wrote the slow model twice in one session on the routed layout, once with
the derates of ``space_grade.tcl`` in force and once with every derate set to
1.0, and compared the tables of the two files:

* setup, hold, pulse width and period arcs differ (setup by 0.25 to 1.26 ns,
  hold by 0.39 to 0.53 ns), so the writer takes the derates into them.
* the clock to output arcs (868 groups) and the clock tree arcs are equal to
  the digit, so the writer leaves the derates out there.

The writer gives each output two groups from the clock pin, an early one with
an ``sdf_cond`` and a late one (0.000 to 3.019 ns apart at ss with an ideal
clock, 5 ps on ``north_out_flit_o[0]``). The timer takes the smaller for hold
and the larger for setup, so the two can take the early and the late derate
apart.

Its reset arc for ``rst_ni`` at ss is -1.383 ns against ``clk_i``. The block's
own bound is the arrival at the worst synchronizer clear plus its recovery
time::

  rst_ni end u_reset_core.chain1[1]$_DFF_PN0_/RESET_B arr 1.208e-9 margin -4.061e-10 role recovery clk 2.184862 2.589558

that is 0.802 ns. The gap of 2.185 ns is the early clock arrival at that flop.

Fix
===

``flow/views.tcl`` writes the model with the derates in force, then records
for every output the block's arrival (early and late, rise and fall) and the
output driver's own delay, once with the derates and once with all of them at
1.0, and the clock tree's earliest and latest arrivals. For each reset it
records the largest arrival plus recovery time over the register clears that
it reaches. ``flow/timing_model.py`` then makes the handed-over model:

* Each clock to output table is anchored at the block's derated arrival under
  the SDC's load with an ideal clock, and its spread from that point is scaled
  by the cell derate that the output drivers show (0.95 early, 1.13 late at
  ss, 1.05 late elsewhere). The cell derate is at least the net derate, so the
  spread is never less than the block's. The timer adds the model pin's own
  capacitance to the load, and the table is read there too.
* The clock tree tables are moved by the derated less the plain insertion,
  with their spread scaled in the same way.
* Each reset's table takes the largest value of each column over all clock
  slews and is moved to the block's bound at ideal slews.

From the views log at ss::

  reset rst_cfg_ni rise_constraint: written -1.033 ns, block bound 1.271 ns, moved by +2.303 ns
  reset rst_ni rise_constraint: written -1.383 ns, block bound 0.802 ns, moved by +2.185 ns
  cell derates read on the output drivers: early 0.9500 (median 0.9500), late 1.1300 (median 1.1300)
  tables changed: 1736 clock to output, 8 clock tree, 2 reset
  largest derate added at the operating point: early 0.348 ns, late 1.076 ns
  largest gap between the written table and the block there: early 0.010 ns, late 0.008 ns

The latency views now close each line with the early and late arrival of the
register that the SDC takes as its budget reference (2.217 and 2.629 ns for
``core_clk`` at ss). The SDC picks it while it is read, before the extraction,
so the views session asks for it at the same point.

The check
=========

``checks/views.py`` now times the model as the top will, with no derate on
the model's cell, its clock pins at the clock's edge, and the budgets counted
from the reference arrival of the latency view. A flop of the kit stands in
for the reference register beside the model and takes that arrival as its
clock latency, so the SDC picks it as it picks the real one in the block. The
wire derate share and the reference are no longer taken off.

Two causes of a residual were found on the way and handled in the check:

* The layout tool counts output delays from the stand-in's latency but input
  delays from the bare clock. The check sets each compared input's delay again
  with the reference arrival added.
* The block's slack on an output path takes credit for the clock path that it
  shares with the reference register (0.139 ns on ``axi_rdata_o[0]`` at ss, up
  to 0.312 ns over all outputs). No path at the top shares that clock path, so
  the model cannot have it. The check prints it as ``crpr`` and takes it off
  the block's slack. Left in, it would be the whole residual on those paths.

A reset is compared on its path to the register clears. Its other ends, the A1
pins of the closed test bypass multiplexers, stop there under the functional
case analysis and carry no timing.

Model against block
===================

Slacks in ns. Before is the hv1 model timed the same way, with no derate on it
at the top. Residual is block less ``crpr`` less model, so a negative one is a
model looser than the block.

======================  ======  =====  ======  =====  ======  ========  ======  ========
port                    corner  check  block   crpr   before  residual  after   residual
======================  ======  =====  ======  =====  ======  ========  ======  ========
north_in_flit_i[0]      ss      setup   3.788  0.000   3.788    +0.000   3.788    +0.000
north_out_flit_o[0]     ss      setup   2.186  0.000   2.910    -0.725   2.185    +0.000
east_in_credit_o[0]     ss      setup   3.263  0.000   3.851    -0.588   3.262    +0.000
local_in_flit_i[0]      ss      setup   5.236  0.000   5.236    +0.000   5.236    +0.000
local_out_flit_o[0]     ss      setup   5.480  0.000   6.004    -0.524   5.480    +0.000
axi_wdata_i[0]          ss      setup  12.457  0.000  12.457    +0.000  12.457    +0.000
axi_rdata_o[0]          ss      setup  12.773  0.139  13.192    -0.558  12.634    +0.000
rst_ni                  ss      setup  11.998  0.000  14.183    -2.185  11.998    +0.000
rst_cfg_ni              ss      setup  24.329  0.000  26.633    -2.303  24.329    +0.000
north_in_flit_i[0]      tt      setup   5.206  0.000   5.206    +0.000   5.206    +0.000
north_in_flit_i[0]      tt      hold    0.696  0.000   0.696    +0.000   0.696    +0.000
north_out_flit_o[0]     tt      setup   4.631  0.058   4.726    -0.154   4.572    +0.000
north_out_flit_o[0]     tt      hold    1.336  0.058   1.420    -0.143   1.277    +0.000
east_in_credit_o[0]     tt      setup   4.998  0.000   5.128    -0.130   4.998    +0.000
east_in_credit_o[0]     tt      hold    0.852  0.000   0.975    -0.122   0.852    +0.000
local_in_flit_i[0]      tt      setup   6.696  0.000   6.695    +0.000   6.695    +0.000
local_in_flit_i[0]      tt      hold    0.680  0.000   0.680    +0.000   0.680    +0.000
local_out_flit_o[0]     tt      setup   6.920  0.058   6.975    -0.114   6.861    +0.000
local_out_flit_o[0]     tt      hold    0.644  0.058   0.694    -0.109   0.585    +0.000
axi_wdata_i[0]          tt      setup  13.959  0.000  13.959    +0.000  13.959    +0.000
axi_wdata_i[0]          tt      hold    0.611  0.000   0.611    +0.000   0.611    +0.000
axi_rdata_o[0]          tt      setup  14.081  0.042  14.157    -0.118  14.039    +0.000
axi_rdata_o[0]          tt      hold    0.691  0.042   0.762    -0.113   0.648    +0.000
rst_ni                  tt      setup  12.396  0.000  13.667    -1.271  12.396    +0.000
rst_cfg_ni              tt      setup  24.956  0.000  26.258    -1.301  24.956    +0.000
north_in_flit_i[0]      ff      hold    0.445  0.000   0.445    +0.000   0.445    +0.000
north_out_flit_o[0]     ff      hold    0.781  0.000   0.876    -0.095   0.781    +0.000
east_in_credit_o[0]     ff      hold    0.528  0.000   0.610    -0.082   0.528    +0.000
local_in_flit_i[0]      ff      hold    0.434  0.000   0.434    +0.000   0.434    +0.000
local_out_flit_o[0]     ff      hold    0.330  0.000   0.402    -0.072   0.331    +0.000
axi_wdata_i[0]          ff      hold    0.338  0.000   0.337    +0.000   0.337    +0.000
axi_rdata_o[0]          ff      hold    0.431  0.028   0.478    -0.075   0.402    +0.000
======================  ======  =====  ======  =====  ======  ========  ======  ========

The resets have no hold check in either (``set_false_path -hold``). Run once
over all 942 ports that are not clocks, every residual was between 0.000 and
+0.001 ns at every corner (3,520 paths; 248 port and check pairs have a path
in neither, the unread, held and tied pins and the resets' hold).

Bad input
=========

``make check-views-bad`` now also lowers every value of the ``rst_ni`` table
in the damaged slow model by 2 ns. The check failed with the earlier lines and
::

  FAIL timing: rst_ni setup at ss_100C_1v60: model and block differ by -2.000 ns, tolerance 0.015

Not checked
===========

* The tables away from the operating point. The check reads an ideal clock
  and the SDC's load only. One run with every output load at 0.100 pF, five
  to ten times the SDC's, gave residuals of -0.008 to +0.011 ns over all
  ports, so the model was up to 8 ps looser there. The clock slew axis was not
  tried.
* The setup and hold tables of the inputs, which come from the writer as they
  are. They agree with the block to 1 ps at the operating point.
* Pulse width and period arcs, pin capacitances and transition limits, which
  were read but not compared with the block.
* The ``shift`` mode, which has no model.
* Flat timing of a top with the models, which no top exists for yet.
