====================================
Mesh router tile integration notes
====================================

The tile is a hard block of about 1,700 x 1,700 um with eight SRAM macros
inside and a 200 x 200 um keep-out at its NE corner. The SoC uses nine of
them in a 3x3 mesh, one per compute tile. The outline is a trial until RTL
freeze, and the figures here follow it.

Placing the block
=================

* Place every tile at R0. Mirroring would swap the east and west or the
  north and south ports.
* Tiles of one mesh row share the same y and tiles of one column the same x,
  so facing mesh pins line up (see Pins).
* The NE keep-out (x 1,500 to 1,700, y 1,500 to 1,700 in block coordinates)
  is the site of the dose and process monitor. The block has no cells,
  macros or wires below met5 there, and its met5 supply straps pass over it.
  The top places the monitor there and routes it on met1 to met4 from the
  north or east edge.
* The block uses met1 to met5, so the top routes nothing over it outside the
  keep-out.

Pins
====

Each mesh port is centred on its own edge, at a 2.76 um pitch on the north
and south edges and 2.72 um on the east and west edges, 460 to 466 um long.
Facing edges of two neighbours pair pin for pin at the same coordinate:
``south_in_flit_i[k]`` of a tile lies opposite ``north_out_flit_o[k]`` of the
tile below it, ``south_ready_o`` opposite ``north_ready_i``, and so on. The
north edge therefore mirrors the roles of the south edge, and the west edge
those of the east edge.

The south edge carries, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 40 12 20 28

   * - Pins
     - Count
     - x (um)
     - Pitch
   * - ``scan_in_i[15:0]``, ``scan_en_i[2:0]``, ``test_mode_i[2:0]``
     - 22
     - 70.0 to 185.9
     - 5.52 um
   * - AXI4-Lite, ``axi_*``
     - 112
     - 215.0 to 521.4
     - 2.76 um
   * - ``rst_cfg_ni``, ``clk_cfg_i``, ``clk_i``, ``rst_ni``
     - 4
     - 560, 570, 580, 590
     - at the west column gap
   * - south port, ``south_*``
     - 170
     - 616.8 to 1,083.2
     - 2.76 um, centred at 850
   * - local port, ``local_*``
     - 170
     - 1,170.0 to 1,636.4
     - 2.76 um
   * - ``scan_out_o[15:0]``
     - 16
     - 1,646.0 to 1,687.4
     - 2.76 um

Within the south port the order is ``south_in_flit_i[63:0]``, the input
valid, VC, credit and credit VC copies, ``south_ready_o``, ``south_ready_i``,
the output credit, valid and VC copies, then ``south_out_flit_o[63:0]``. The
local port keeps the same order. This table is the proposed order, and the
pin placement script confirms it and writes the final positions, which the
LEF then carries.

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

The block balances its ``cfg_clk`` tree to the ``core_clk`` tree (about
3.5 ns of insertion at the slow corner), and times the paths between the two
domains as synchronous. Any offset between the two pins, and the skew between
neighbouring tiles' clocks, are checked by the flat timing run over the top
and the tiles. In ``shift`` both pins run at 40 ns.

Resets
======

``rst_ni`` (core) and ``rst_cfg_ni`` (configuration) are asynchronous,
active low, and may be asserted together or alone. Each is released through
a synchronizer inside the block, so its clock must run for three edges after
release before the block responds. A transient on either reset net resets its
whole domain, so the top keeps these nets short and drives them from a
hardened source. What each reset does alone is in the *Mesh router tile
specification*, section Resets.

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
* The local interface must start each VC at ``LOCAL_OUT_DEPTH`` (8) free
  slots, return one credit per flit it removes, and treat the tile's
  ``local_ready_o`` by the same rules as a mesh neighbour.

Power
=====

The standard cells and the SRAMs share one supply pair (VDD and VSS), which
leaves the block as horizontal met5 straps, 3.2 um wide at a pitch of
54.4 um, reaching the west and east edges. The top joins them on met5 at
those edges.

The block's static drop is held within 2.5% of the supply per rail, counted
from the strap ends, with 6 mW per SRAM macro. The estimate is about 0.35% at
about 100 mW. In the chip the drops of the levels add, so the top's own drop
to the strap ends must stay within the chip's budget less the block's 2.5%.

Hand-off views
==============

The build produces these views of the routed block:

* GDS of the block with its macros merged,
* LEF abstract with pins, supply straps and obstructions,
* Liberty timing views at the slow, typical and fast corners, each written
  in a session of its own,
* the gate-level netlist (with scan chains stitched),
* SPEF at each corner,
* SDC for the ``func`` and ``shift`` modes.

Timing through the block's pins does not reach the SRAMs, but the block's
internal figures that rest on the SRAM's typical-only model are estimates.
