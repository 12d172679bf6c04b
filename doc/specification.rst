==============================
Mesh router tile specification
==============================

The mesh router tile (``mesh_router``) is one flat sky130hd block that moves
64-bit coded flits between four mesh neighbours and the local network
interface of a compute tile at 78.125 MHz. It has five ports (north, east,
south, west, local), wormhole switching, four virtual channels (VCs) per input
in two message classes, credit flow control and XY routing. Each mesh input
buffers its flits in two 256x32 SRAM macros, the local input in 16 flit
registers. Route compute, VC and switch allocation and every control flop are
triplicated with a voter per replica, and every stored or transmitted flit
carries its own SEC-DED code. An AXI4-Lite port on a half-rate clock holds the
tile coordinates, the port enables and the error counters. The SoC places nine
of these tiles in a 3x3 mesh.

The pins, the link signalling at the pins and the register map are given in
the *Mesh router tile interface*. This document covers the function, the
structure and the physical plan. Figures marked as estimates rest on synthesis
estimates or on the SRAM's typical-only timing model and will be replaced by
run results.


Names
=====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - top module, level, sign-off configuration
     - ``mesh_router``
   * - sizing parameters
     - ``NUM_VCS`` (2, 4 or 6, default 4), ``LOCAL_OUT_DEPTH`` (default 8),
       ``VCW = $clog2(NUM_VCS)``
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``core_clk`` on ``clk_i``, ``cfg_clk`` on ``clk_cfg_i``
   * - resets
     - ``rst_ni`` (core), ``rst_cfg_ni`` (configuration), asynchronous,
       active low
   * - port index
     - 0 north, 1 east, 2 south, 3 west, 4 local (``router_pkg::PORT_*``)
   * - input units
     - ``u_input_north``, ``u_input_east``, ``u_input_south``,
       ``u_input_west`` (``mesh_input``), ``u_input_local`` (``local_input``)
   * - allocation and outputs
     - ``u_switch_alloc``, ``u_output_north`` to ``u_output_local``
       (``output_port``), ``u_crossbar``
   * - configuration and counters
     - ``u_cfg_regs``, ``u_error_counters``
   * - reset synchronizers
     - ``u_reset_core``, ``u_reset_cfg`` (``reset_sync``)
   * - SRAM macros
     - ``u_input_<dir>.u_sram_low.u_macro`` (flit bits 31:0) and
       ``u_input_<dir>.u_sram_high.u_macro`` (bits 63:32)

All figures below are for ``NUM_VCS`` = 4 unless stated. ``NUM_VCS`` is fixed
after the first synthesis at the value whose cell count lands nearest 38,000.


Flits and the SEC-DED code
==========================

A flit is 64 bits, check bits in [63:56] and data in [55:0]. Data bits [55:54]
give the type.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - data[55:54]
     - Type
     - Content of data[53:0]
   * - 00
     - body
     - payload
   * - 01
     - head
     - [53:50] destination x, [49:46] destination y, [45:0] payload
   * - 10
     - tail
     - payload
   * - 11
     - head-tail
     - as a head (a one-flit packet)

The header is data[55:46] (type and destination).

The code is the (72,64) Hsiao code shortened to 56 data bits. Data bit *i*
has as its column the *i*-th 8-bit value of weight 3 in ascending order
(bit 0 is 0x07, bit 1 is 0x0B, bit 55 is 0xE0), and check bit *j* has the
column ``1 << j``. There are exactly 56 values of weight 3, so every one of
them is a data column. The check byte is the XOR of the columns of the set
data bits, and the syndrome is the check byte recomputed from the received
data XOR the received check byte.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Syndrome
     - Class
     - Action
   * - 0
     - clean
     - none
   * - weight 1
     - single error in check bit *j*
     - flip check bit *j*
   * - weight 3
     - single error in the data bit with that column
     - flip that data bit
   * - weight 2, 4, 6, 8, 5 or 7
     - uncorrectable
     - word passes unchanged and is flagged

A corrected word leaves the tile as the whole corrected code word (data and
check bits). As an example, a head to (2, 1) with payload 0x123 has data
0x48_4000_0000_0123 and code word 0xB348_4000_0000_0123. With data bit 50
flipped the syndrome is 0xC1, the column of bit 50.

The abort tail is a tail with an all-ones payload, correctly encoded, which is
``router_pkg::ABORT_FLIT`` = 0x2FBF_FFFF_FFFF_FFFF. It is an ordinary tail to
every receiver.


Links
=====

Every mesh link and the local link carry, in each direction, a flit with its
valid bit and VC number, and in the opposite direction a credit with its VC
number. Valid, VC, credit, credit VC and readiness travel as three copies.
Each copy is driven by one replica flop of a ``tmr_reg`` and lands in one
replica flop of the receiving ``tmr_reg``, so the vote is taken after the
receiving register and a single upset wire or flop is masked. No
combinational path runs from an input pin to an output pin.

Readiness
  ``P_ready_o`` says that this tile accepts flits on port P. It is high when
  the core domain is out of reset and port P is enabled, and it rises only
  once every input buffer of P is empty. A receiver ignores valid while its
  own ``P_ready_o`` is low. A sender sends nothing on P while its voted
  ``P_ready_i`` is low, and treats output P as down.

Credits
  A sender keeps one credit counter per output VC, starting at the
  receiver's depth for that VC (``floor(256/NUM_VCS)`` = 64 for a mesh
  neighbour, ``LOCAL_OUT_DEPTH`` = 8 for the local interface). When the voted
  ``P_ready_i`` rises, every counter of P is loaded with the full depth. A
  receiver returns one credit when a flit leaves its staging (granted or
  drained), so at most one credit per cycle returns on a link. No credit is
  returned for an abort tail, which consumed none.

Abort tails
  Input P is open while its own ``P_ready_o`` and the voted ``P_ready_i`` are
  both high. When it closes, every VC of input P that has written a head but
  not yet its tail gets an abort tail, written after everything the VC
  already holds, through the normal write path (staging when the bypass
  condition holds, the SRAM otherwise). Downstream therefore always sees whole
  packets. The abort tails of several VCs are written in ascending VC order,
  one per cycle, and a VC whose buffer region is full waits until a flit
  leaves it.

The pin-level timing of these rules is in the *Mesh router tile interface*,
section Link protocol.


Routing and virtual channels
============================

Routing is XY with y growing to the north. For a head with destination
(dx, dy) at a tile with coordinates (x, y) from the TILE register:

* dx > x goes east, dx < x goes west,
* otherwise dy > y goes north, dy < y goes south,
* otherwise the head goes to the local output.

A correct header never routes a mesh input back out of its own port (a
U-turn). The local input may route to the local output, so the local output
arbitrates all five inputs, while each mesh output arbitrates the four inputs
other than its own.

VCs below ``NUM_VCS/2`` carry class 0 (requests) and the others class 1
(responses). A packet keeps its class from input to output. A head takes the
lowest-numbered free output VC of its class that has at least one credit at
its output, and waits while there is none. A tail frees its output VC when it
is granted.


Pipeline
========

Edges are numbered from the rising edge that samples a head at the input pins
(edge 1). Without contention the head is on the output pins after edge 4,
three cycles after edge 1, against the specification's limit of 6.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Stage
     - Work in the cycle before the edge
     - Registered at the edge
   * - Link
     - flit, triplicated valid and VC on the pins
     - edge 1, link register (valid gated by own ``P_ready_o``)
   * - Input
     - full syndrome of the link register's flit, header-only correction of
       data[55:46], route compute in three replicas, bypass or SRAM choice
     - edge 2, staging entry with triplicated tags (type, route, bad
       header), or SRAM port 0 at address ``VC*depth + write pointer``
   * - Allocation
     - per input a round-robin choice among VCs whose staging head can go,
       per output a round-robin choice among requesting inputs, credit check,
       voted update of staging read pointer, credit counter and output VC
       state
     - edge 3, grant and credit return
   * - Traversal
     - granted staging entry through the VC multiplexer, the full SEC-DED
       decoder (correction and counting) and the crossbar
     - edge 4, output register

A staging head can go when it is a head (or head-tail) with a free output VC
of its class that has credit at an output that is up, when it is a body or
tail whose packet's output VC has credit, or when its packet is being drained
(see Draining and closing). A draining VC takes part in its input's
round-robin choice but needs no output.

The stalls and bypasses are exactly these:

* The link register's flit bypasses the SRAM into its VC's staging when the
  VC has nothing in the SRAM, no refill in flight, a free staging entry, and
  the refill register is not writing staging in that cycle. Otherwise it is
  written into the SRAM. A full staging queue is never written.
* Each input has one staging write port, so at most one staging write per
  input per cycle. The refill register has priority and a colliding arrival
  goes into the SRAM.
* No refill reads an SRAM address in the cycle in which it is written. This
  holds by construction, because a VC's SRAM occupancy counts a write only
  after its edge.
* Allocation stalls a VC whose staging is empty, whose packet has no credit
  at its output VC, or whose head finds no free output VC of its class with
  credit.

A free staging entry is judged on the occupancy at the start of the cycle. A
pop at the same edge frees its entry for the next cycle only, so the entry
being read by traversal is never written in the cycle it is read.

Refill
------

SRAM port 1 reads one flit per cycle per mesh input, for a VC chosen round
robin among those whose SRAM part is not empty and whose staging occupancy
plus reads in flight is below 4. A read issued at edge *k* has its data after
the falling edge, is captured raw in the refill register at edge *k+1*, takes
the same header correction and route compute as a bypassed flit, and is
written into staging at edge *k+2*. A read counts as in flight from edge *k*
to edge *k+2*. With two reads in flight and one entry at the head, four
staging entries let one VC stream from the SRAM at one flit per cycle without
waiting for the same cycle's grant. A head that goes through the SRAM leaves
three cycles later than a bypassed one, on the output pins after edge 7,
which just meets the limit of 6 cycles.

Local input
-----------

The local input has no SRAM. Its 16 flit registers are split statically into
``floor(16/NUM_VCS)`` entries per VC, written at edge 2 with the same header
correction, route compute and tags as staging. Allocation and traversal are
the same as for a mesh input.


Buffers and credits
===================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Buffer
     - Size per VC
     - Credits advertised per VC
   * - mesh input, SRAM region
     - ``floor(256/NUM_VCS)`` = 64 entries
     - 64
   * - mesh input, staging
     - 4 entries
     - (not advertised)
   * - local input
     - ``floor(16/NUM_VCS)`` = 4 entries
     - 4
   * - local output (interface side)
     - ``LOCAL_OUT_DEPTH`` = 8
     - counter start value

A mesh VC holds at most 64 flits (its credits) in 68 places, so its SRAM
region can never overflow. The two macros of a mesh input share address and
control and hold flit bits 31:0 and 63:32. At ``NUM_VCS`` = 6 each region is
42 entries and four SRAM words are unused.

The local credit loop is five cycles:

1. the interface sends a flit (cycle 0),
2. the link register captures it (edge 1),
3. the buffer is written (edge 2),
4. the flit is granted and its credit registered (edge 3),
5. the interface's credit register captures the credit (edge 4), and the
   interface can spend it on the flit it sends in cycle 5.

With four credits per local VC, one VC alone sends four flits in every five
cycles, or 0.8 flit per cycle (3.5 Gb/s of data at 56 bits per flit). Two or
more active VCs carry one flit per cycle. The local output uses
``LOCAL_OUT_DEPTH`` = 8, more than the same loop seen from the interface, so
it carries one flit per cycle on one VC. A full output moves one flit per
cycle, 56 x 78.125 MHz = 4.375 Gb/s of data. Mesh VCs, at 64 credits, never
limit the rate.


Draining and closing
====================

Output P is down when port P is disabled or the voted ``P_ready_i`` is low.
The decision to forward or drain a packet is taken at its head and held to
its tail, so enables and readiness take effect per VC at packet boundaries.

* A head is drained when its header is uncorrectable, when it routes back out
  of its own mesh port, or when its output is down. Its packet's flits are
  popped from staging without traversal, their credits are returned, and the
  packet is counted once as dropped.
* A packet that holds an output VC when that output goes down is drained from
  then on to its tail, and its tail frees the output VC. Such a packet is not
  counted, since its head was forwarded.
* An input VC decides head or body from its own state. An idle VC treats the
  next flit as a head, so a body or tail that reaches an idle VC is discarded
  and counted as dropped. An active VC treats every flit as a body until one
  with the tail bit, so a head type inside a packet is carried as a body.
* When input P closes, its cut packets are closed with abort tails as in
  Links.

Uncorrectable body and tail words are forwarded unchanged and counted.


Error counting
==============

Each input port has three 16-bit saturating counters in the core domain.

* Corrected: forwarded words whose syndrome is of weight 1 or 3 at the
  traversal decoder.
* Uncorrectable: forwarded words with any other non-zero syndrome at the
  traversal decoder.
* Dropped: one per drained packet (at its head) and one per stray body or
  tail discarded at an idle VC.

Words that are drained are not decoded and count only as part of the dropped
packet. The header-only correction at the staging write port counts nothing,
so a word with a single error is counted once, when it leaves. A counter is
cleared by a write to its address, and a clear in the same core cycle as an
event wins. The addresses and the crossing rules are in the interface
document, section Configuration registers.


Configuration
=============

The configuration registers live in the configuration domain and hold the
tile coordinates and one enable per port. All ports are disabled after reset.
Core logic reads the registers on timed synchronous paths, because
``cfg_clk`` is ``core_clk`` divided by two with aligned rising edges. The
AXI4-Lite port accepts nothing while either domain is in reset. The map,
access rules and responses are in the *Mesh router tile interface*, section
Configuration registers.


Resets
======

Each domain has its own asynchronous reset input, and either can be used
alone.

Core reset (``rst_ni``)
  Every buffer is emptied, the error counters and all core control state are
  cleared, and the configuration is kept. Every ``P_ready_o`` is low from the
  assertion of ``rst_ni`` until the reset has left the synchronizer, so the
  neighbours see their output towards this tile go down, drain the packets
  that held VCs towards it and close the packets that this tile was sending
  them. Flits presented during the reset are ignored. When it ends, each
  enabled port raises ``P_ready_o`` and the neighbours reload their credits.

Configuration reset (``rst_cfg_ni``)
  The tile coordinates return to (0, 0) and every enable to 0. Every
  ``P_ready_o`` falls within two core edges and every output is down, so the
  tile drains what it holds (each head drained counts as dropped) and closes
  its cut packets, while the neighbours close theirs. The counters are kept
  and the core is not reset.

The pin-level timing after each reset is in the interface document, section
Resets.


Triple modular redundancy
=========================

Route compute, both allocators and all control state exist three times.
Data (flits in registers, staging, the local buffer and the SRAM) is single
and protected by the code. Per-flop voting with the voted value fed back into
each replica, and forced reload of gated flops, follow *Assessing Triple
Modular Redundancy for Wide-Link, Low-Latency NoC Routers*, slides
"Implementation – Feedback path" and "Physical design: setup and constraints".

* Every control bit is a ``tmr_reg`` with flops ``replica0``, ``replica1``,
  ``replica2`` and voters ``voter0``, ``voter1``, ``voter2``. Voter *r* reads
  all three flops and feeds only replica *r*'s logic, so each flop drives
  three voters.
* Voters are kit majority cells (``maj3``) inside ``tmr_voter``. They and the
  replica flops are kept through synthesis, with register merging switched
  off, so no triplet is merged.
* An ungated triplet writes the voted value back every cycle. A gated group
  has one clock gate per replica, and the gate of replica *r* is forced open
  for one cycle when voter *r* sees a disagreement anywhere in its group.
* Copy *r* of ``scan_en_i`` and ``test_mode_i`` drives only replica *r*'s scan
  enables, gate test enables and reset selects, so a transient on one test
  net upsets at most one replica. The SRAMs are deselected by
  ``test_mode_i[0]``.
* Outputs to the pins that travel as three copies are the raw replica flops
  (``raw_o``), one wire per replica.
* One clock tree serves all replicas. Resets are per replica. Each domain has
  three two-flop synchronizer chains, voted only after the last flop, with
  one voter per replica's reset tree. ``test_mode_i[r]`` selects the raw pin
  for replica *r*. Voting after the last stage keeps voters out of the
  metastability path, as in *Revisions to Conventional Clock Domain Crossing
  Methodologies in Triple Modular Redundant Circuits*, sections "LTMR And
  Metastability" and "DTMR And Metastability".
* No two flops of one triplet are closer than 8 um (gap between cell
  outlines). The placement puts each replica's flops in its own interleaved
  stripes with an 8 um gap between stripes of different replicas.


Units and size
==============

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Unit
     - Function
     - Cells (estimate)
   * - ``mesh_router``
     - top, port wiring
     -
   * - ``link_rx``, ``link_tx``
     - link registers, triplicated valid, VC, credit and ready, voters
     - 800
   * - ``mesh_input`` (x4)
     - SRAM FIFO per VC, refill register, staging, header correction and
       route compute at the staging write port
     - 15,000
   * - ``local_input``
     - 16-flit register buffer, header correction, route compute
     - 2,500
   * - ``secded_decode``
     - syndrome, correction, flags (5 full, 5 header-only)
     - 450 each
   * - ``switch_alloc``
     - VC and switch allocation, three replicas
     - 6,000
   * - ``output_port`` (x5)
     - credit counters, output VC state, output register
     - 3,000
   * - ``crossbar``
     - 5x5 on the coded flit, the crosspoints that XY routing uses
     - 1,000
   * - ``cfg_regs``
     - AXI4-Lite slave, coordinates, enables
     - 1,200
   * - ``error_counters``
     - 15 counters
     - 1,500
   * - ``tmr_reg``, ``tmr_voter``
     - triplets and voters
     - (in the above)
   * - ``clock_gate``, ``reset_sync``, ``sram_256x32``
     - wrappers of the gate cell, synchronizer and macro
     - 200

The planned total is about 37,000 cells, of which about 10,000 are flops and
4,200 of those in triplets. The cell area is estimated from Liberty areas:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Count
     - Area um2 (estimate)
   * - data flops with scan (``sdfxtp_1``, 26.3 um2): staging 4,096, local
       buffer 1,024, link, refill and output registers 896
     - 6,000
     - 158,000
   * - triplet flops with scan and reset (``sdfrtp_1``, 31.3 um2)
     - 4,200
     - 131,000
   * - voters (``maj3_1``, 10.0 um2)
     - 4,200
     - 42,000
   * - other logic, about 8 um2 a cell
     - 22,800
     - 182,000
   * - clock gates and macro pin drivers
     - 550
     - 6,000
   * - taps, one per 28 um of row outside the macros
     - 17,400
     - 22,000
   * - clock tree, repair and hold buffers (about 7%)
     -
     - 39,000
   * - total
     -
     - 580,000


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Port
     - Period
     - Notes
   * - ``core_clk``
     - ``clk_i``
     - 12.8 ns
     - 78.125 MHz, the word rate of the 3.125 Gbaud 8b/10b edge lanes
   * - ``cfg_clk``
     - ``clk_cfg_i``
     - 25.6 ns
     - rising edges aligned at the pins with every other ``core_clk`` edge
   * - both, in ``shift``
     - both
     - 40.0 ns
     - same SDC names

The modes are ``func`` and ``shift``. Setup uncertainty is 0.38 ns and hold
uncertainty 0.05 ns for every clock. Port budgets count from the mean clock
arrival at the registers, so the tree's insertion delay does not eat into
them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input and output delay
     - Clock
     - Left inside the tile
   * - mesh (``north_*`` to ``west_*``)
     - 6.0 ns
     - ``core_clk``
     - 12.8 - 6.0 - 0.38 = 6.42 ns
   * - local (``local_*``)
     - 4.5 ns
     - ``core_clk``
     - 7.92 ns
   * - AXI4-Lite (``axi_*``)
     - 10.0 ns
     - ``cfg_clk``
     - 25.6 - 10.0 - 0.38 = 15.22 ns

Minimum input and output delays are 0. Paths between the two domains are
timed as synchronous paths over one core period (12.42 ns after
uncertainty), because the next capturing edge of the other clock is never
further away.

The internal budgets at the slow corner, with the space-grade derates, are
estimates. The aging part is the 8 points of the 1.13 cell
derate, about 7% of each derated figure.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Estimate ns
     - Aging part ns
     - Limit ns
     - Margin ns
   * - allocation loop
     - 8.8
     - 0.6
     - 12.42
     - 3.6
   * - traversal (staging to output register)
     - 8.6
     - 0.6
     - 12.42
     - 3.8
   * - SRAM read to refill register
     - 8.0
     - 0.1
     - 12.42
     - 4.4
   * - refill register to staging
     - 7.5
     - 0.5
     - 12.42
     - 4.9
   * - mesh input pin to link register
     - 1.0
     - 0.1
     - 6.42
     - 5.4
   * - local input pin to link register
     - 1.0
     - 0.1
     - 7.92
     - 6.9

The SRAM read path starts at the falling edge (6.4 ns). The macro's read
arc is 0.34 to 0.48 ns in its typical view, 0.57 ns with the 1.18 derate,
and about 1 ns of wiring and setup follows, which gives 8.0 ns. That figure
is an estimate because it rests on the typical-only model.


Space-grade view
================

A script applies these settings to every timing run at build time.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Objects
     - Early
     - Late
     - Late at the slow corner
   * - standard cells
     - 0.95
     - 1.05
     - 1.13 (5% OCV and 8% aging)
   * - nets
     - 0.95
     - 1.05
     - 1.05
   * - SRAM macros (typical view only)
     - 0.90
     - 1.10
     - 1.18

* Maximum transition is 1.0 ns on data nets and 0.6 ns on clock nets.
* Clock trunks, every clock net above the last buffer level, use met3 and
  met4 at double width (0.6 um) and double spacing (0.6 um).
* The SRAM's 0.04 ns transition limit on its address and write mask pins is
  met by no kit cell at the real load. Every macro input pin has its own
  driver within about 20 um, the SDC sets a limit on those pins that such a
  driver can meet, and they are listed as macro pins with that reason.

Figures that rest on the macros' timing are estimates.


Floorplan
=========

The outline is a trial until RTL freeze, when it is set from the measured
cell area at 44% utilization. Utilization here is the standard-cell area of
the routed design (taps included, fill and decap excluded) over the core area
less the macros and the keep-out. (The sign-off's own utilization figure
counts the macros in, and would read about 73% for the same layout.)

Outline
-------

Each macro is 479.78 x 397.5 um (the kit's LEF), 190,712 um2, and the eight
take 1,525,700 um2. With the keep-out of 40,000 um2, 580,000 um2 of cells at
44% need a core of 1,318,000 + 1,525,700 + 40,000 = 2,883,700 um2, a square of
1,698 um. We use 1,700 x 1,700 um, which gives 1,324,300 um2 for cells and
43.8% at the estimate. Coordinates below are in um from the lower-left
corner, and the core fills the die.

The macros sit in three rows of sites with 110 um bands at the north and
south edges, 60 um bands at the west and east edges, column gaps of
(1,700 - 120 - 3 x 479.78) / 2 = 70.33 um and row gaps of
(1,700 - 220 - 3 x 397.5) / 2 = 143.75 um.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Site
     - x (lower left)
     - y (lower left)
     - Macros
   * - top west, top centre
     - 60.00, 610.11
     - 1,192.50
     - north low, north high (MX)
   * - top east
     - 1,160.22
     - 1,192.50
     - none (keep-out), logic
   * - middle west, middle centre
     - 60.00, 610.11
     - 651.25
     - west low, west high (R0)
   * - middle east
     - 1,160.22
     - 651.25
     - east low (MX)
   * - bottom west, bottom centre
     - 60.00, 610.11
     - 110.00
     - south low, south high (R0)
   * - bottom east
     - 1,160.22
     - 110.00
     - east high (R0)

The columns span x 60.00 to 539.78, 610.11 to 1,089.89 and 1,160.22 to
1,640.00, and the rows y 110.00 to 507.50, 651.25 to 1,048.75 and 1,192.50
to 1,590.00. The floorplan script places each macro by its instance name and
snaps it to the row grid, keeping each top edge about 0.8 um above a multiple
of 6.9 um, which has routed cleanly for these macros on this kit.

Macro orientation
-----------------

Macros are placed only at R0, MX, MY or R180 (here R0 and MX), so their met4
supply bars stay vertical under the horizontal met5 straps. In R0 a macro's
port-0 pins (write data, write clock, ``addr0[0]`` and the write mask) are on
its bottom edge, with the rest of the port-0 address and selects on its west
edge. Its port-1 read data and read clock are on the top edge, and the port-1
address and select are split between the east and bottom edges. Each pair is turned so that its read
data faces the row gap where that input's refill register and staging sit.

* North (MX) reads into the upper row gap and takes its writes from the north
  band.
* West (R0) reads into the upper row gap and takes its writes from the lower
  row gap and the west band.
* South (R0) reads into the lower row gap and takes its writes from the south
  band.
* East is the only pair split over two rows, because the keep-out takes the
  top east site. Both halves read into the lower row gap (middle east
  mirrored, bottom east upright), and the writes come from the upper row gap
  and the south band.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Region
     - Area um2
     - Expected content
   * - south band (y 0 to 110)
     - 187,000
     - south and local link and output registers, ``cfg_regs``, south and
       east macro drivers
   * - north band (y 1,590 to 1,700, x below 1,500)
     - 165,000
     - north link and output registers, north macro drivers
   * - west band (x 0 to 60)
     - 88,800
     - west link and output registers
   * - east band (x 1,640 to 1,700, y below 1,500)
     - 83,400
     - east link and output registers
   * - upper row gap
     - 227,100
     - north and west refill and staging
   * - lower row gap
     - 227,100
     - south and east refill and staging, local buffer
   * - column gaps
     - 139,800
     - crossbar, clock trunk, port wires to the gaps
   * - top east site beside the keep-out
     - 206,100
     - switch allocation, output VC state and credit counters, error
       counters
   * - total
     - 1,324,300
     -

The crossbar and allocator lie between the staging regions and beside the
keep-out, and this is the tightest spot of the design. The mouths of the
column gaps get soft placement blockages, so the placer does not pack them
solid.

Bands and tracks
----------------

A mesh port has 170 signal pins at ``NUM_VCS`` = 4 (182 at 6). Placed at a
2.76 um pitch it spans about 466 um, centred on its edge, which for every
mesh port lies against a macro. The band carries the port's wires sideways to
the nearest gaps, half to each side.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Region
     - Tracks across it
     - Wires along it
     - Use of the main layer
   * - north or south band, 110 um
     - met3 161, met1 323, met5 32
     - 85 each way
     - 53% of met3
   * - west or east band, 60 um
     - met2 130, met4 65 (less 4 for straps)
     - 85 each way
     - 45% of met2 and met4
   * - row gap, 143.75 um
     - met3 211, met1 422, met5 42
     - staging and crossbar buses
     -
   * - column gap, 70.33 um
     - met2 152, met4 76
     - port wires and the trunk
     -

Keep-out, pins and macro drivers
--------------------------------

* The 200 x 200 um NE corner (x 1,500 to 1,700, y 1,500 to 1,700) is a
  placement and routing blockage up to met4, with no rows, rails or met4
  straps. Met5 straps pass over it.
* Each mesh port is centred on its own edge. The south edge carries the AXI
  port, the clocks and resets, the south port, the local port and the test
  pins, in the order given in the *Mesh router tile integration notes*.
  Clock pins stand at the south mouth of the west column gap.
* Every macro input pin has its own driver, placed by script within about
  20 um of the pin.
* Triplet spacing is held by the replica stripes (Triple modular
  redundancy) and checked on the placed design.

If no arrangement of the eight macros routes at the 44% outline, the smallest
outline that does is recorded with its figures after three distinct attempts.


Power grid
==========

The grid uses met1 rails along the rows, met4 vertical straps and met5
horizontal straps, with vias at every crossing. The met5 straps cross the
macros and land on their vertical met4 supply bars (``vccd1`` and ``vssd1``,
two of each per macro, 1.74 um wide at both side edges). There are no met4
straps over the macros or in the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Reason
   * - met1
     - 0.48 um
     - row pitch
     - cell rails
   * - met4
     - 1.6 um
     - 54.28 um (59 met4 tracks)
     - half the stock density, to free met4 for the trunks and the gaps
   * - met5
     - 3.2 um
     - 54.4 um (16 met5 tracks)
     - 7 straps per net cross each macro

Every column gap holds at least one met4 pair, because the gaps are wider
than the pitch.

The IR estimate assumes the worst feeding that the top can give, at the ends
of every met5 strap on the west and east edges. The power is an estimate of
about 55 mW for the logic at the typical corner (clock pins and internal
clock energy of 10,000 flops, and 10% activity on the rest) plus 6 mW per
macro, about 100 mW or 57 mA at 1.8 V.

* A met5 strap is 1,700 um of 3.2 um wire at 0.0285 ohm/sq, 15.1 ohm. The
  logic's 31 mA over 31 straps per net is 1.0 mA a strap, and a uniformly
  loaded strap fed at both ends drops I R / 8 = 1.9 mV at its middle.
* The straps over the middle row also carry its three macros, 3.3 mA per
  macro over 7 straps, which adds about 3.1 mV at the die centre.
* A met1 rail between met4 straps 54 um apart drops a few microvolts, and the
  met4 segments and via stacks add about 1 mV.

The estimate is about 6 mV per rail, 0.35% of 1.8 V, against the
specification's 2.5% (45 mV). The pitch is therefore set by routing, not by
the drop. The sign-off IR run will give the real figure.


Clock tree
==========

``clk_i`` enters at the south mouth of the west column gap (x about 575). Its
trunk runs north through that gap to the lower row gap and east to the
middle of the lower row gap (850, 579), the root of the distribution, since
the die centre lies on the middle centre macro. From the root the tree
splits west and east to the two column junctions (575, 579) and (1,125, 579),
each of which serves its south quadrant and continues north through its
column gap to the upper junction, (575, 1,121) or (1,125, 1,121), for its
north quadrant. The four junctions are symmetric about the die centre, and
the extra 541 um to the north junctions is balanced by the tree builder in
the south branches.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Target
   * - skew at the slow corner
     - 0.6 ns
   * - insertion delay at the slow corner
     - 3.5 ns
   * - clock transition
     - 0.6 ns
   * - trunk (above the last buffer level)
     - met3 and met4, 0.6 um wide, 0.6 um spacing
   * - link and output registers
     - within 3% of the period (0.38 ns) of the mean arrival

The trunk is about 0.85 mm from the pin to the root and 0.82 mm from the root
to the farthest junction. We estimate 2.5 to 3 ns of insertion at the slow
corner with derates. ``clk_cfg_i`` enters beside ``clk_i`` and follows the
same gap, and its tree is balanced to the core tree's insertion so that the
two clocks stay aligned at the registers of both domains. The clock-gate
cells of gated triplet groups sit below the last trunk level.


Scan
====

Full scan on 16 chains of about 630 flops each, stitched by location after
the first global placement. Chains never mix clock domains. The
configuration domain's few hundred flops form chain 15, and the core's are
spread evenly over chains 0 to 14, about 650 each. No chain ends on the first stage of a reset
synchronizer.

In ``shift`` every copy of ``scan_en_i`` and ``test_mode_i`` is 1. The clock
gates are then open through their test enable, every replica's reset comes
from its pin (which is held high), and the SRAMs are deselected. Both clocks
run at 40 ns. A scan shift simulation flushes every chain.


Protocol models
===============

The link protocol and the input pipeline are each checked by a Murphi model
before their RTL. Their results are not recorded yet. What they find, the
decisions they force and what each model leaves out will be stated here, and
every counterexample becomes a testbench run.


Verification
============

The testbench is self-checking and written from this document and the
interface document. It checks delivery, per-VC order, data after correction,
counters and credit balance against the reference model. Its main runs are:

* ``test=workload``, every output offered one flit per cycle (W to E, E to N,
  N to S, S to local, local to W, traffic spread over the VCs), reporting
  ``FIGURE output_gbps`` for the slowest output (goal at least 4.375),
* ``test=latency``, one uncontended head, reporting
  ``FIGURE head_latency_cycles`` (goal at most 6, expected 3),
* the runs named in the *Mesh router tile design review*, one or more per
  finding.

Sign-off adds equivalence, clock-domain crossings, timing in both modes at
the slow and fast corners, electrical rules, placement, routing, the power
grid and static IR drop, DRC and LVS. The project's own scripts cover the
scan shift simulation, a four-state simulation in which no control output is
unknown after reset, the floorplan and scan targets, the triplet spacing and
the clock trunk layers and widths.
