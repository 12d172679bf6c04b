====================================
Mesh router tile integration notes
====================================

The tile is a hard block of 1,852 x 1,852 um with eight SRAM macros inside
and a 200 x 200 um keep-out at its NE corner. The SoC uses nine of them in a
3x3 mesh, one per compute tile. The outline is the one used by the current
layout (specification, section Floorplan). It is larger than the
specification's 44% outline, which does not route with the eight macros.

Placing the block
=================

* Place every tile at R0. Mirroring would swap the east and west or the
  north and south ports.
* Tiles of one mesh row share the same y and tiles of one column the same x,
  so the ports of neighbours face each other (see Pins for the offset within
  a link).
* The NE keep-out (x 1,652 to 1,852, y 1,652 to 1,852 in block coordinates)
  is the site of the dose and process monitor. The block has no cells,
  macros or wires below met5 there, and its met5 supply straps pass over it.
  The top places the monitor there and routes it on met1 to met4 from the
  north or east edge.
* The block uses met1 to met5, so the top routes nothing over it outside the
  keep-out.

Pins
====

North and south pins are on met4, west and east pins on met3. Each mesh port
(158 pins) is centred on its own edge at 926 um, at a 1.84 um pitch on the
north and south edges (781.6 to 1,070.4 um) and 2.72 um on the west and east
edges (712.5 to 1,139.5 um).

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
across the gap between the tiles (pins as placed by run pr4-ring-1851).

The south edge carries, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Pins
     - Count
     - x (um)
     - Pitch
   * - ``scan_in_i[15:0]``, ``scan_en_i[2:0]``, ``test_mode_i[2:0]``
     - 22
     - 394.0 to 432.7
     - 1.84 um
   * - local port, ``local_*``
     - 158
     - 442.7 to 731.6
     - 1.84 um
   * - ``rst_cfg_ni``, ``clk_cfg_i``, ``clk_i``, ``rst_ni``
     - 4
     - 741.6, 751.6, 761.6, 771.6
     - 10 um
   * - south port, ``south_*``
     - 158
     - 781.6 to 1,070.4
     - 1.84 um, centred at 926
   * - AXI4-Lite, ``axi_*``
     - 112
     - 1,080.4 to 1,284.7
     - 1.84 um
   * - ``scan_out_o[15:0]``
     - 16
     - 1,294.7 to 1,322.3
     - 1.84 um

Groups are 10 um apart. The AXI pins run in the order ``awvalid``,
``awready``, ``awaddr``, ``awprot``, ``wvalid``, ``wready``, ``wdata``,
``wstrb``, ``bvalid``, ``bready``, ``bresp``, ``arvalid``, ``arready``,
``araddr``, ``arprot``, ``rvalid``, ``rready``, ``rdata``, ``rresp``, each bus
from bit 0, and the local port in the order of a mesh port. The x values
are those the pin script computes, and each pin then snaps to the nearest
met4 track (less than 0.5 um away). The LEF of the routed block carries the
final positions.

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
the paths between the two domains as synchronous. Insertion at the slow
corner, with the space-grade derates, is 3.22 ns for ``core_clk`` and 3.12 ns
for ``cfg_clk`` in pr4-ring-1851 (clock report). Any offset between the two pins,
and the skew between neighbouring tiles' clocks, are checked by the flat
timing run over the top and the tiles. In ``shift`` both pins run at 40 ns.

Resets
======

``rst_ni`` (core) and ``rst_cfg_ni`` (configuration) are asynchronous,
active low, and may be asserted together or alone. The clocks must run while
either is low, since the configuration registers take their reset on a
``clk_cfg_i`` edge. After ``rst_ni`` rises, each enabled port raises
``P_ready_o`` at the sixth ``clk_i`` edge. The AXI readys fall at the second
``clk_cfg_i`` edge after either pin falls. A configuration reset drops any
AXI transaction in progress without a response, so the AXI master must be
reset with ``rst_cfg_ni``. A transient on either reset net resets its whole
domain, so the top keeps these nets short and drives them from a hardened
source. What
each reset does alone is in the *Mesh router tile specification*, section
Resets.

A tile is brought up by releasing both resets, writing TILE with its mesh
coordinates, and then setting PORT_ENABLE for the local port and every port
that has a neighbour.

Neighbour links
===============

* ``P_out_*`` of one tile connects to ``P_in_*`` of the neighbour on the
  opposite edge, the credit pins pair the same way, and ``P_ready_o``
  connects to the neighbour's ``P_ready_i``. All triplicated signals keep
  their three copies as separate wires from tile to tile.
* Each tile reserves 6.0 ns outside its mesh pins (4.5 ns at the local port),
  counted from the mean clock arrival. The link wire between two tiles must
  fit in that, less the neighbour's own path from its pin to its register.
* At the mesh boundary a port has no neighbour. Tie its ``P_in_valid_i``,
  ``P_out_credit_i`` and ``P_ready_i`` to 0 and leave it disabled. A head
  addressed outside the mesh then finds its output down and is drained.
* The local interface follows the link rules of the specification (section
  Links) in both directions. It starts each VC at ``LOCAL_OUT_DEPTH`` (8)
  free slots, returns one credit per flit it removes, sends to the tile
  (8 credits per VC) only while ``local_ready_o`` and its own ready are
  high, and holds its counters at the full depth while that link is down.

Test signals
============

``scan_en_i`` and ``test_mode_i`` arrive as three copies each. Copy *r*
reaches only replica *r* of every triplet, and the single-copy data takes
the majority of the three through voters inside the block, one per data
clock gate, one per SRAM macro and one per unit and bit position for the
data flops' scan enables. A transient on one copy is masked only if the
copies are separate up to the pins, so the chip must drive each copy from
its own buffer and route the three apart, like the link copies. In
functional operation all six pins are held at 0. In ``shift`` all are 1,
and both clocks run at 40 ns (16 chains, ``scan_in_i`` to ``scan_out_o``,
lengths in ``build/pnr/scan_chains.txt``).

Power
=====

The standard cells and the SRAMs share one supply pair, ``VPWR`` and
``VGND``. The block's supply pins are its horizontal met5 straps, 1.6 um wide
at a pitch of 40.8 um per net, which span the core from x 10.12 to
1,840.46 um, about 10 um inside the west and east edges. The top joins them
on met5 from those edges.

The block's static drop is held within 2.5% of the supply per rail, counted
from the strap ends, with 6 mW per SRAM macro. Sign-off measures it with the
grid fed at both ends of each met5 strap, 0.35% (run so-cv6). In the chip the drops of the levels add, so the top's
own drop to the strap ends must stay within the chip's budget less the
block's 2.5%.

Hand-off views
==============

``make views`` writes these views of the routed block to
``build/pnr/handoff``, after the sign-off run (``make signoff`` runs it):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``mesh_router.gds``
     - GDS with the cells and the eight macros merged
   * - ``mesh_router.lef``
     - abstract, 1,852 um square, 944 signal pins and the ``VPWR`` and
       ``VGND`` straps on met5. The keep-out carries no met1 to met4
       obstruction, so the top can place and route the monitor there.
   * - ``mesh_router_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - timing models of the ``func`` mode, each written in a session of
       its own on sign-off's extraction of that corner, with the
       space-grade derates at the slow corner and without the port drivers
   * - ``mesh_router_<corner>.spef``
     - sign-off's extraction at each of the three corners
   * - ``mesh_router.v``
     - the routed netlist with the scan chains stitched
   * - ``mesh_router_func.sdc``, ``mesh_router_shift.sdc``,
       ``space_grade.tcl``
     - the constraints of both modes as written, with the reason for each
       exception. They source the sign-off command's SDC helper.

The block's setup slack at the slow corner is 0.288 ns (so-cv6). Its slow
model, written from that run's extraction, gives a minimum period of
12.535 ns on ``clk_i`` and 11.380 ns on ``clk_cfg_i``. There is no model of
the ``shift`` mode.

Timing through the block's pins does not reach the SRAMs, but the block's
internal figures that rest on the SRAM's typical-only model are estimates.
