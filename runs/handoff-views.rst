==================================================
hv1: the hand-off views read back as the top would
==================================================

``make views`` and ``make check-views`` on the working build, whose routed
database, netlist and GDS equal those of so-cv6 byte for byte (the GDS apart
from its time stamps), with sign-off's extraction of so-cv6. The views took
under a minute at three corners in parallel, the check 22 s, its damaged copy
22 s. The check is ``checks/views.py`` with ``checks/views.tcl``, each corner
and each mode in a session of its own, four sessions at a time with one thread
each.

What was read and checked
=========================

* Abstract, read into the layout tool after the technology, cell and SRAM
  LEF: CLASS BLOCK, 1,852 x 1,852 um, equal to the routed die. Each of the
  944 netlist ports has a pin with the same direction, and each pin's layer
  and box equal the routed database's terminal exactly. North and south pins
  are on met4 (158 and 470), west and east on met3 (158 each). ``VPWR`` has 45
  and ``VGND`` 46 shapes on met5. No met1 to met4 obstruction lies over the
  keep-out. One instance placed in an empty top joined both supply pins.
* GDS: one top cell, 1,852 um square. Every one of the abstract's 1,035 pin
  shapes has a pin shape, a drawing shape and a label on its layer.
* Liberty at ss, tt and ff, each in its own session: the cell and its pins
  equal the netlist's ports, ``clk_i`` and ``clk_cfg_i`` are the only clock
  pins, and nominal voltage and temperature match the corner.

  ============  ==============  ==========  ===============  ======  ====  ====
  corner        setup and hold  setup only  clock to output  unread  held  tied
  ============  ==============  ==========  ===============  ======  ====  ====
  ss_100C_1v60  445             2           434              37      6     18
  tt_025C_1v80  445             2           434              37      6     18
  ff_n40C_1v95  445             2           434              37      6     18
  ============  ==============  ==========  ===============  ======  ====  ====

  The two setup-only inputs are the resets. The 37 unread inputs (the low AXI
  address bits, ``axi_wdata_i[31:8]``, ``axi_wstrb_i[3:1]``, the prot bits)
  have no load in the netlist, the six held inputs are the test inputs under
  the functional case analysis, and the 18 tied outputs are driven by tie
  cells (``axi_rdata_o[31:16]``, ``axi_bresp_o[0]``, ``axi_rresp_o[0]``).
* Constraints: the routed netlist linked on the slow Liberty, each mode's SDC
  read in its own session. Neither gave a warning while being read, so no
  object matches nothing. In ``func``, check_setup is clean. In ``shift`` it
  names six unconstrained endpoints, see below.
* SPEF: the three files are byte for byte sign-off's extraction and annotate
  the routed netlist without a warning.

Port timing, model against block
================================

The block is the routed netlist with that corner's SPEF, the model a wrapper
around the Liberty cell, both with the functional SDC less the port drivers.
Setup at ss and tt, hold at tt and ff::

  port                 corner        check   block   model    diff     ref  derate residual
  north_in_flit_i[0]   ss_100C_1v60  setup   3.788   6.417  -2.629  -2.629  +0.000   -0.000
  north_out_flit_o[0]  ss_100C_1v60  setup   2.186  -0.051  +2.237  +2.217  +0.015   +0.005
  east_in_credit_o[0]  ss_100C_1v60  setup   3.263   1.012  +2.251  +2.217  +0.028   +0.006
  local_out_flit_o[0]  ss_100C_1v60  setup   5.480   3.250  +2.231  +2.217  +0.015   -0.001
  axi_wdata_i[0]       ss_100C_1v60  setup  12.457  15.310  -2.853  -2.853  +0.000   +0.000
  axi_rdata_o[0]       ss_100C_1v60  setup  12.773  10.210  +2.562  +2.544  +0.016   +0.003
  north_out_flit_o[0]  tt_025C_1v80  hold    1.336   2.731  -1.395  -1.398  +0.000   +0.003
  local_out_flit_o[0]  ff_n40C_1v95  hold    0.330   1.318  -0.988  -0.988  +0.000   +0.000

Two known effects make up the raw differences:

* ``ref``: the SDC counts every port budget from the clock's mean arrival at
  the block's registers (2.63 ns late and 2.22 ns early at ss). The wrapper
  has no register, so the same SDC counts from the bare clock pin, while the
  model's arcs count from the clock pin too. Applied to the model, the block's
  own budgets would read ``north_out_flit_o[0]`` at -0.051 ns against
  +2.186 ns on the block. The top must therefore time the model with its own
  clock arrival at ``clk_i``, not with the block's SDC.
* ``derate``: the models' arcs carry no derate, so the top's late cell derate
  of 1.13 at ss falls on the block's output wires too, which the block
  derates by 1.05. That makes the model 7.6% of the output path's wire delay
  pessimistic (7 to 33 ps at ss over the 434 outputs).

The residual is judged against 15 ps. Run once over all 942 ports that are
not clocks, inputs came within 1 ps at every corner and outputs within -6 to
+9 ps.

Findings
========

* Six endpoints in ``shift`` are reported unconstrained by check_setup: the
  D pins of the first stages of ``u_reset_readout`` and ``u_reset_registers``.
  In test mode the bypass of the clearing synchronizers passes the reset pins
  to these D pins, and the only constraint on that path is the mode's
  ``set_max_delay 40.0`` from the pins, with its hold check false by the
  written ``set_false_path -hold``. A report on
  ``u_reset_readout.chain0[0]`` in ``shift`` at ss shows the path from
  ``rst_ni`` met with 35.58 ns of slack against the 40 ns bound, so the setup
  side is timed. The check lists these six and does not fail on them.
* At the top, each reset's bound becomes a setup arc against the clock pin
  that includes the tree's latency, so ``rst_ni`` gets 2.185 ns more than the
  block's own 12.8 ns bound at ss.
* The wire derate share (0.0762 at ss) is typed into ``checks/views.mk`` from
  the derate script. A change of the space-grade derates needs a change there.

Bad input
=========

``make check-views-bad`` runs the check on copies with one pin dropped from
the abstract, ``scan_en_i`` renamed in the functional SDC, one pin dropped
from the slow model and the slow model saved under the typical name. It
failed with, among others::

  FAIL abstract: no PIN for port north_in_flit_i[7]
  FAIL func SDC: [WARNING STA-0366] port 'scan_enable_i' not found. ...
  FAIL ss_100C_1v60 Liberty: no pin axi_arvalid_i
  FAIL tt_025C_1v80 Liberty: nom_voltage 1.6, wanted 1.8
  FAIL timing: north_in_flit_i[0] setup at tt_025C_1v80: model and block differ ...
  views: FAIL

Not checked
===========

* DRC, LVS and antennas of the GDS (sign-off's), and the antenna values in
  the abstract, which has none.
* The GDS below the pins, and whether the abstract's obstructions leave the
  top the room it needs over the block.
* The ``shift`` mode at model level: no shift model is handed over.
* The models' pulse width and period arcs, and pin capacitances and
  transition limits, which were read but not compared with the block.
* Port timing with the port drivers, which the models leave out.
* Power in the models.
* The latency files, the pin table and the hand-off report, which the check
  lists as not read. The pin table is compared with ``doc/pin_order.csv``
  by ``make check-pin-order``, and the report is its own check.
