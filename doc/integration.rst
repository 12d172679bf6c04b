====================================
Mesh router tile integration notes
====================================

The tile is a hard block of 1,852 x 1,852 um with eight SRAM macros inside
and a 200 x 200 um keep-out at its NE corner. The SoC uses nine of them in a
3x3 mesh, one per compute tile. These notes describe the routed layout of
release 1.4. Its figures come from the release run rel-1.4, ``make signoff``
on a clean checkout, which signs the layout off as far as the block goes and
writes the views (runs/release-1.4.rst). The outline, pins and power grid are
those of release 1.3.

The block is not signed off. Its outline is larger than the specification's
44% outline, which does not route with the eight macros (specification,
section Floorplan), two mutant bars are missed, and 5 clock trunk nets have
wire off their rule away from their pins. Everything else that the sign-off
command checks passes.


Placing the block
=================

* Place every tile at R0. Mirroring would swap the east and west or the
  north and south ports.
* Tiles of one mesh row share the same y and tiles of one column the same x,
  so the ports of neighbours face each other (see Pins).
* The NE keep-out (x 1,652 to 1,852, y 1,652 to 1,852 in block coordinates)
  is the site of the dose and process monitor. The block has no cells,
  macros or wires below met5 there, and its met5 supply straps pass over it.
  The LEF abstract carries no met1 to met4 obstruction there, so the top can
  place the monitor and route it on met1 to met4 from the north or east edge.
* The block uses met1 to met5, so the top routes nothing over it outside the
  keep-out.


Pins
====

North and south pins are on met4, west and east pins on met3. Each mesh port
(158 pins) is centred on its own edge at 926 um, at a 1.84 um pitch on the
north and south edges (781.5 to 1,070.4 um) and 2.72 um on the west and east
edges (712.3 to 1,139.3 um). Every pin of the routed block is listed in
``doc/pin_order.csv``, edge by edge and in order along the edge, with its
layer, centre and size. ``flow/pin_order.tcl`` writes that table from the
routed database (``make views``), and ``make signoff`` fails when the copy in
doc/ differs from it.

The north and east ports keep this order along their edge: ``P_in_flit_i[0]``
to ``[63]``, ``P_in_valid_i``, ``P_in_vc_i``, ``P_in_credit_o``,
``P_in_credit_vc_o``, ``P_out_flit_o[0]`` to ``[63]``, ``P_out_valid_o``,
``P_out_vc_o``, ``P_out_credit_i``, ``P_out_credit_vc_i``, ``P_ready_o``,
``P_ready_i``, each bus from bit 0. The south and west ports take the partner
of each signal in the same position (``P_out_flit_o`` where the north port has
``P_in_flit_i``, ``P_ready_i`` where it has ``P_ready_o``, and so on). The order
runs west to east on the north and south edges and south to north on the west
and east edges. Facing pins of two abutted tiles therefore meet at the same
coordinate: ``north_out_flit_o[k]`` of a tile lies opposite
``south_in_flit_i[k]`` of the tile above it, and every link wire runs straight
across the gap between the tiles.

South edge
----------

The south edge carries 470 pins, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Pins
     - Count
     - x (um)
     - Pitch
   * - ``scan_in_i[15:0]``, ``scan_en_i[2:0]``, ``test_mode_i[2:0]``
     - 22
     - 394.2 to 432.9
     - 1.84 um
   * - local port, ``local_*``
     - 158
     - 443.0 to 731.9
     - 1.84 um
   * - ``rst_cfg_ni``, ``clk_cfg_i``, ``clk_i``, ``rst_ni``
     - 4
     - 742.0, 751.2, 761.3, 771.4
     - 10 um
   * - south port, ``south_*``
     - 158
     - 781.5 to 1,070.4
     - 1.84 um, centred at 926
   * - AXI4-Lite, ``axi_*``
     - 112
     - 1,080.5 to 1,284.8
     - 1.84 um
   * - ``scan_out_o[15:0]``
     - 16
     - 1,294.9 to 1,322.5
     - 1.84 um

We chose this order for these reasons:

* The south port must be centred on the edge, so it takes the middle and the
  other groups are packed outwards from it, 10 um apart.
* The bottom row holds three macros (x 40 to 520, 705 to 1,185 and 1,330 to
  1,810 um), and only the two channels between them lead up into the core.
  The local port goes west of the south port, in front of the west channel,
  which takes its wires up to the local input buffer placed above it (x about
  620 um). The middle macro is set 20 um east to widen that channel.
* AXI4-Lite goes east of the south port. Its east end stands in front of the
  east channel, which leads up to the configuration registers (x about
  1,300 um, y about 620 um). It has fewer pins and a 10 ns budget, so it can
  take the longer way round the middle macro.
* The clocks and resets stand between the local and the south port, close to
  the middle of the edge, so that the clock trunk from the pins to the four
  quarters of the tree (specification, section Clock tree) is short.
* The test pins take the two ends. They carry nothing in functional
  operation and only 25 MHz shift traffic in test, and the chains run in
  vertical stripes across the whole block, so their position costs nothing.
  The scan inputs and the test controls go west, the scan outputs east.

The AXI pins run in the order ``awvalid``, ``awready``, ``awaddr``,
``awprot``, ``wvalid``, ``wready``, ``wdata``, ``wstrb``, ``bvalid``,
``bready``, ``bresp``, ``arvalid``, ``arready``, ``araddr``, ``arprot``,
``rvalid``, ``rready``, ``rdata``, ``rresp``, each bus from bit 0, and the
local port in the order of a mesh port.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pin
     - Frequency
     - Requirement at the block boundary
   * - ``clk_i``
     - 78.125 MHz
     - shared by every tile of the mesh, from one tree
   * - ``clk_cfg_i``
     - 39.0625 MHz
     - the same source divided by two, each rising edge aligned with every
       other ``clk_i`` rising edge

The block balances its ``cfg_clk`` tree to the ``core_clk`` tree and times
the paths between the two domains as synchronous. Any offset between the two
pins, and the skew between neighbouring tiles' clocks, are checked by the
flat timing run over the top and the tiles. In ``shift`` both pins run at
40 ns.

The top balances its tree to the block's insertion delay below. It is the
clock's rising arrival at the block's registers, counted from the pin with no
driver, on sign-off's extraction at each corner and with the space-grade
derates (early arrivals with the early derate, late ones with the late).
The figures are in ``mesh_router_<corner>_latency.txt`` of the views (run
rel-1.4).

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 14 14 14

   * - Clock
     - Corner
     - Sinks
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - ``core_clk``
     - ss, 1.60 V, 100 C
     - 7,478
     - 2.210
     - 2.883
     - 3.090
   * - ``cfg_clk``
     - ss, 1.60 V, 100 C
     - 181
     - 2.174
     - 2.761
     - 3.088
   * - ``core_clk``
     - tt, 1.80 V, 25 C
     - 7,478
     - 1.271
     - 1.511
     - 1.626
   * - ``cfg_clk``
     - tt, 1.80 V, 25 C
     - 181
     - 1.232
     - 1.439
     - 1.592
   * - ``core_clk``
     - ff, 1.95 V, -40 C
     - 7,478
     - 0.859
     - 1.023
     - 1.103
   * - ``cfg_clk``
     - ff, 1.95 V, -40 C
     - 181
     - 0.834
     - 0.970
     - 1.067

The hand-off report gives 3.430 ns (``core_clk``) and 3.144 ns (``cfg_clk``)
at the slow corner. It times the pin through the constraints' ``buf_4``
driver and on sign-off's own extraction of the slow corner, so it is the
larger figure and the one held to the specification's 3.5 ns.


Port budgets
============

Each budget is the time outside the block, counted from the mean clock
arrival at the block's registers (the sign-off command's ``at_mean_arrival``
in the SDC). Minimum delays are 0 ns, so the block holds its own hold time.
Inputs are driven by ``buf_4`` in the block's timing.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Output load (fF)
   * - ``north_*``, ``east_*``, ``south_*``, ``west_*``
     - ``core_clk``
     - 6.0
     - 6.0
     - 20
   * - ``local_*``
     - ``core_clk``
     - 4.5
     - 4.5
     - 10
   * - ``axi_*``
     - ``cfg_clk``
     - 10.0
     - 10.0
     - 10
   * - ``scan_in_i``, ``scan_out_o``
     - ``core_clk``
     - 4.0
     - 4.0
     - 10

The block's setup slack at the slow corner is +0.179 ns and its hold slack
+0.118 ns over both modes and all corners (rel-1.4). The slow model's
minimum period arcs give 12.695 ns on ``clk_i`` and 11.944 ns on
``clk_cfg_i`` (``mesh_router_ss_100C_1v60.lib`` of run rel-1.4).


Constraints
===========

``mesh_router_func.sdc`` and ``mesh_router_shift.sdc`` each source
``space_grade.tcl`` (the derates and transition limits of the space-grade
view) and the sign-off command's SDC helper, ``/opt/signoff/sdc.tcl``, for
the mean clock arrival. These are every case analysis and timing exception:

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Mode
     - Constraint
     - Reason
   * - func
     - ``set_case_analysis 0`` on ``scan_en_i[2:0]`` and ``test_mode_i[2:0]``
     - The chip holds every copy of both low in functional operation, which
       closes the scan path, the clock gates' test enables and the reset
       bypass.
   * - func
     - ``set_max_delay 12.8 -ignore_clock_latency -from rst_ni``
     - The pin is asynchronous and reaches only the clears of the three
       first-stage chains of its synchronizer. It is bounded to one core
       period, so the three chains see a change of the pin within one cycle
       of each other, which the vote after the last stage absorbs.
   * - func
     - ``set_false_path -hold -from rst_ni``
     - The same asynchronous pin has no clock to hold against.
   * - func
     - ``set_max_delay 25.6 -ignore_clock_latency -from rst_cfg_ni``,
       ``set_false_path -hold -from rst_cfg_ni``
     - As for ``rst_ni``, in one ``cfg_clk`` period.
   * - shift
     - ``set_case_analysis 1`` on ``scan_en_i[2:0]`` and ``test_mode_i[2:0]``
     - Shift holds every copy of both high: every flop loads its scan input,
       the clock gates are open, the resets come from the pins and the SRAMs
       are deselected.
   * - shift
     - ``set_max_delay 40.0 -ignore_clock_latency`` and
       ``set_false_path -hold``, each from ``rst_ni`` and ``rst_cfg_ni``
     - In test mode each reset pin drives every flop of its domain through
       the bypass and stays asynchronous, so it is bounded to one shift
       period.

There is no multicycle path, no false path between the clocks and no
exception inside one clock, so none needs a proof or an assertion. Every
exception starts at a reset pin, which has no clock. The paths between
``core_clk`` and ``cfg_clk`` are timed as synchronous, because every one of
them starts at a flop that changes only on a clock edge (specification,
section Resets). The sign-off configuration adds two settings outside the
SDC, each with its reason in ``signoff/mesh_router.toml``: the reset pins are
listed as crossings into their synchronizers, and the SRAMs' address and
mask pins are held to the design's transition limit instead of the 0.04 ns
of their typical-only view.


Resets
======

``rst_ni`` (core) and ``rst_cfg_ni`` (configuration) are asynchronous,
active low, and may be asserted together or alone. The clocks must run while
either is low, since the configuration registers take their reset on a
``clk_cfg_i`` edge. The pin-level timing is in the *Mesh router tile
interface*, section Resets, and the structure in the *Mesh router tile
specification*, section Resets.

* ``rst_ni`` alone empties every buffer and clears the core control state at
  once. Every ``P_ready_o`` is low from its fall, and each enabled port raises
  it at the sixth ``clk_i`` edge after the pin rises. The tile coordinates
  and port enables are kept. The AXI readys are low from the second
  ``clk_cfg_i`` edge after the fall, and the error counters and port status
  are cleared, but transfers accepted before that complete.
* ``rst_cfg_ni`` alone drops the AXI readys at the first ``clk_cfg_i`` edge
  after its fall and the response valids at the second, and at the third
  returns the tile coordinates to (0, 0) and every port enable to 0. A held
  AW or W, a pending response and a counter clear are dropped without a B
  response. The AXI master must be in reset whenever ``rst_cfg_ni`` is low.
  It may present a request from the first ``clk_cfg_i`` cycle after the pin
  rises. The core is not reset. It sees the enables fall, so every
  ``P_ready_o`` falls at the next core edge and the tile flushes its inputs
  and drains what is under way.
* A transient on either reset net resets its whole domain, so the top keeps
  these nets short and drives them from a hardened source.

A tile is brought up by releasing both resets, writing TILE with its mesh
coordinates, and then setting PORT_ENABLE for the local port and every port
that has a neighbour.


Neighbour links
===============

* ``P_out_*`` of one tile connects to ``P_in_*`` of the neighbour on the
  opposite edge, the credit pins pair the same way, and ``P_ready_o``
  connects to the neighbour's ``P_ready_i``. All triplicated signals keep
  their three copies as separate wires from tile to tile.
* The link wire between two tiles must fit in the 6.0 ns budget of the
  sending tile's output less the receiving tile's own path from its pin.
* At the mesh boundary a port has no neighbour. Tie its ``P_in_valid_i``,
  ``P_out_credit_i`` and ``P_ready_i`` to 0 and leave it disabled. A head
  addressed outside the mesh then finds its output down and is drained.
* The local interface follows the link rules of the specification (section
  Links) in both directions. It starts each VC at ``LOCAL_OUT_DEPTH`` (8)
  free slots, returns one credit per flit it removes, sends to the tile
  (8 credits per VC) only while ``local_ready_o`` and its own ready are
  high, and holds its counters at the full depth while that link is down.


Test signals and scan
=====================

``scan_en_i`` and ``test_mode_i`` arrive as three copies each. Copy *r*
reaches only replica *r* of every triplet, and the single-copy data takes
the majority of the three through voters inside the block, one per data
clock gate, one per SRAM macro and one per unit and bit position for the
data flops' scan enables. A transient on one copy is masked only if the
copies are separate up to the pins, so the chip must drive each copy from
its own buffer and route the three apart, like the link copies. In
functional operation all six pins are held at 0. In ``shift`` all are 1, and
both clocks run at 40 ns.

The 16 chains run from ``scan_in_i[k]`` to ``scan_out_o[k]``. Chains 0 to 14
hold the core domain, 506 or 507 flops each, and chain 15 the 178 flops of
the configuration domain, 7,770 flops in all. Each chain's order is in
``build/pnr/scan_chains.txt``, and the scan shift simulation of ``make
signoff`` flushes every chain of the routed netlist.


Power
=====

The standard cells and the SRAMs share one supply pair, ``VPWR`` and
``VGND``. The block's supply pins are its horizontal met5 straps, 1.6 um wide
at a pitch of 40.8 um per net (45 straps per net), which span the core from
x 10.12 to 1,840.46 um, about 10 um inside the west and east edges. The top
joins every strap on met5 at both ends. Sign-off feeds the grid at those
points, 0.8 um in from each strap end that lies on the core's edge (x 10.92
and 1,839.66 um), 179 in all, listed in ``signoff/mesh_router.toml``. The
bottom ``VGND`` strap (y 18.7 um) is split at x 537 to 697 um, and its east
piece ends 8 um short of the edge, so only its west end is fed. ``make
signoff`` fails when the points no longer match the routed straps.

We take the specification's 2.5% per rail as the chip's budget from its
supply pins to a cell. Because the drops of the levels add, the block claims
0.5% of it, and the top's grid must hold its own drop to the block's strap
ends within the remaining 2.0% (36 mV at 1.8 V). The block's drop is 0.36%
(6.4 mV) at the typical corner on the sign-off workload (rel-1.4), against the
estimate of about 8 mV in the specification, section Power grid.

That power is 140.2 mW, of which 72.0 mW is the SRAMs: each macro counts the
3.0 mW of its typical-only Liberty view on the workload plus the
specification's estimate of 6 mW. The block's power and its IR drop therefore
rest on that estimate and are estimates. Timing through the block's pins does
not reach the SRAMs, but the internal paths to and from them use the macro's
typical-only view with the derates of the space-grade view, so their slack is
an estimate too.


Hand-off views
==============

``make views`` writes these views of the routed block to
``build/pnr/handoff``, after the sign-off run (``make signoff`` runs it). They
are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``mesh_router.gds``
     - GDS with the cells and the eight macros merged
   * - ``mesh_router.lef``
     - abstract, 1,852 um square, 944 signal pins and the ``VPWR`` and
       ``VGND`` straps on met5, with no met1 to met4 obstruction over the
       keep-out
   * - ``mesh_router_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - timing models of the ``func`` mode, each written in a session of
       its own on sign-off's extraction of that corner, without the port
       drivers, with the space-grade derates of that corner in every arc
       and each reset bounded as in the block
   * - ``mesh_router_<corner>.spef``
     - sign-off's extraction at each of the three corners
   * - ``mesh_router_<corner>_latency.txt``
     - clock insertion delay per clock at that corner (see Clocks), and the
       early and late arrival at the register from which the port budgets
       count
   * - ``mesh_router.v``
     - the routed netlist with the scan chains stitched
   * - ``mesh_router_func.sdc``, ``mesh_router_shift.sdc``,
       ``space_grade.tcl``
     - the constraints of both modes as written (see Constraints)
   * - ``mesh_router_pins.csv``
     - the pin table, copied to ``doc/pin_order.csv``
   * - ``mesh_router_report.rst``
     - the hand-off report: every clock trunk net with its layers and
       widths, skew and insertion delay, and the triplet spacing with any
       merged triplet, ending in its violations
   * - ``views_check.txt``
     - the record of reading the views back (``make check-views``)

There is no timing model of the ``shift`` mode.

The views were read back as the top reads them in runs hv1 and hv2
(runs/handoff-views.rst, runs/hv2-safe-models.rst), and ``make signoff``
repeats that with ``make check-views``.

Timing models
-------------

Each model carries the routed block's timing at its corner with the
space-grade derates inside. Its setup, hold, pulse width and period arcs are
written with the derates in force. The writer leaves the clock to output and clock tree arcs without
them, so ``flow/timing_model.py`` adds them from the block's own arrivals at
each output, with and without the derates. Every output has an early arc
(the group with an ``sdf_cond``) for hold and a late one for setup, and each
equals the block's derated arrival under the SDC's load with an ideal clock.
Away from that point the tables keep the writer's shape, with their spread
scaled by the cell derate.

For the top this means:

* The top applies no derate to the models. A design-wide
  ``set_timing_derate`` would fall on the model's arcs a second time, so the
  top sets 1.0, early and late, on the ``mesh_router`` library cell or its
  instances.
* A model's arcs count from ``clk_i`` or ``clk_cfg_i`` at the block's pin.
  The top times a model with its own clock arrival at the pin and must not
  apply the block's SDC to it. The block's port budgets count from the
  reference register's arrival, which closes each line of the latency view,
  so a top that balances its tree to the block's sees its own registers at
  that arrival.
* The block's own slack on an output path takes credit for the clock path
  that it shares with the reference register (up to 0.312 ns at ss). No path
  at the top shares that clock path, so the model has no such credit and is
  tighter than the block's own report by that much.
* Each reset's check against its clock pin equals the block's own bound, the
  arrival at the synchronizers' clears plus their recovery time, with no
  clock latency. Timed with ``set_max_delay -ignore_clock_latency`` the top
  gets the block's bound exactly. Timed against its clock arrival at the pin
  the top is tighter by the block's tree latency to the synchronizers.

Port paths of the models and of the routed block agree within 1 ps over all
942 ports at every corner (run hv2).
