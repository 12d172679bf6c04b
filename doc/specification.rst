==============================
Mesh router tile specification
==============================

The mesh router tile (``mesh_router``) is one flat sky130hd block that moves
64-bit coded flits between four mesh neighbours and the local network
interface of a compute tile at 78.125 MHz. It has five ports (north, east,
south, west, local), wormhole switching, two virtual channels (VCs) per input,
one per message class, credit flow control and XY routing. Each mesh input
buffers its flits in two 256x32 SRAM macros, the local input in 16 flit
registers. Route compute, VC and switch allocation and every control flop are
triplicated with a voter per replica, and every stored or transmitted flit
carries its own SEC-DED code. An AXI4-Lite port on a half-rate clock holds the
tile coordinates, the port enables and the error counters. The SoC places nine
of these tiles in a 3x3 mesh.

The pins, the link signalling at the pins and the register map are given in
the *Mesh router tile interface*. This document covers the function, the
structure and the physical design. Figures marked as estimates rest on
hand calculation or on the SRAM's typical-only timing model.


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
     - ``NUM_VCS`` (2, 4 or 6, set to 2), ``LOCAL_OUT_DEPTH`` (8),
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
     - ``u_reset_core``, ``u_reset_readout``, ``u_reset_cfg``,
       ``u_reset_registers`` (``reset_sync``)
   * - SRAM macros
     - ``u_input_<dir>.u_sram_low.u_macro`` (flit bits 31:0) and
       ``u_input_<dir>.u_sram_high.u_macro`` (bits 63:32)

All figures below are for ``NUM_VCS`` = 2 unless stated. The RTL keeps 4 and
6 as legal values, and rules that only matter there are marked.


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
     - flagged, and the word decides no packet boundary (see
       Uncorrectable words)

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
---------

``P_ready_o`` says that this tile accepts flits on port P. The rules below
come from the link model (see Protocol models).

* ``P_ready_o`` falls when port P is disabled, during a core reset, and on a
  falling edge of the voted ``P_ready_i``. It follows the edge and not the
  level, so the two ends of a link cannot hold each other low. A falling edge
  of ``P_ready_i`` while ``P_ready_o`` is low has no effect.
* Once low, ``P_ready_o`` stays low for exactly 4 core cycles if port P stays
  enabled, and otherwise until the first edge after port P is enabled again.
  The model needs 3, the round trip of the ``P_ready_i`` register, the
  allocation register and the output register into the link register, and 4
  leaves one cycle of margin. It does not wait for input P to empty, because
  input P is flushed as it falls (see Flush and abort tails).
* ``P_ready_o`` falls at the second rising edge after the neighbour's
  ``P_ready_i`` pin falls. After a core reset it rises at the fourth edge
  after the internal reset ends, the sixth edge after ``rst_ni`` rises.
* The voted ``P_ready_i`` register resets to 0.

Output P is up only while port P is enabled, the voted ``P_ready_i`` is high
and the tile's own voted ``P_ready_o`` is high. Otherwise it is down, the tile
sends nothing on P, and every credit counter of P is held at the full depth
while credits that arrive are ignored. A credit still on the wire from before
a reset of either tile can therefore never be counted on top of a full
counter. A flit already granted to P is dropped at the output register only
if the voted ``P_ready_i`` has fallen since the grant.

A receiver ignores valid while its own ``P_ready_o`` is low. So once the
voted ``P_ready_i`` is high again and port P stays enabled, output P is up
again within 5 cycles, whatever the tile's other outputs hold. A neighbour
whose ready drops for cycles *n* to *n+4* sees ``P_ready_o`` low from *n+2*
to *n+5*, and output P is up from cycle *n+6*.

Credits
-------

A sender keeps one credit counter per output VC, starting at the receiver's
depth for that VC (``floor(256/NUM_VCS)`` = 128 for a mesh neighbour,
``LOCAL_OUT_DEPTH`` = 8 for the local interface). A receiver returns one
credit when a flit leaves its staging or local buffer (granted or drained),
so at most one credit per cycle returns on a link. No credit returns while
``P_ready_o`` is low, since the sender then counts every place as free, and
none for an abort tail, which consumed none. A flit whose VC number is
``NUM_VCS`` or above is ignored and returns no credit (possible only at
``NUM_VCS`` = 6).

Flush and abort tails
---------------------

When ``P_ready_o`` falls the neighbour's output goes down, and it comes up
again with every counter at the full depth. Input P therefore empties as it
closes, instead of waiting for its flits to leave, which could take as long
as the tile's other outputs are blocked.

* In the first cycle with ``P_ready_o`` low, input P drops every flit that it
  holds: the SRAM queues, reads in flight and the refill register, staging
  or the local buffer, and the flit in the link register. A flit that
  allocation takes from staging in that cycle still leaves. The reset state
  counts as such a cycle.
* In the next cycle each VC whose packet is between head and tail in
  allocation (it holds an output VC or is being drained) owes that packet an
  abort tail. The abort tail stands ahead of the VC's staging or buffer and
  takes no entry. It is granted like any tail to the output VC that the
  packet holds, taking a credit there, or dropped with the packet's drain.
  It returns no credit and counts nowhere.
* A packet whose head had not left is gone with the flush. Flits accepted
  after ``P_ready_o`` rises queue behind the abort tail of their VC.

Downstream therefore sees each packet whole or closed by an abort tail, and
never a body without its head. What a drop of the link costs is bounded by
what input P held when it fell, the flits then in flight on the link and the
heads that reach output P while it is down. Whether a packet is open is still
tracked at the staging or buffer write, from the corrected type of the flit
written, for the uncorrectable words below.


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
(responses), so at ``NUM_VCS`` = 2 VC 0 carries requests and VC 1 responses.
A packet keeps its class from input to output. A head takes the
lowest-numbered free output VC of its class that has at least one credit at
its output, and waits while there is none. A tail frees its output VC when it
is granted. Both round-robin pointers (VCs at an input, inputs at an output)
reset to the last index, so after reset the lowest index wins first.


Pipeline
========

Edges are numbered from the rising edge that samples a head at the input pins
(edge 1). The limit of 6 cycles applies without contention, where the head
bypasses the SRAM: on the input pins in cycle 0 and on the output pins in
cycle 4.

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
     - header-only decode of the link register and the refill register, route
       compute in three replicas, bypass or SRAM choice
     - edge 2, staging entry with triplicated tags (type, route, bad header),
       or SRAM port 0 at address ``VC*depth + write pointer``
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

Each replica has its own header-only decoders, one on the link register and
one on the refill register at a mesh input and one at the local input. A
transient in a decoder shared by the replicas would give all three tag
flops the same wrong type or destination, which no voter can see, so the
decoders are not shared and synthesis keeps every instance apart. Each
replica picks its header after decoding, which keeps the wide source
multiplexer off the tag path. The router holds 27 header-only decoders
(six per mesh input, three at the local input) and 5 full decoders. A
staging entry keeps the raw word for the full decoder.

A staging head can go when it is a head (or head-tail) with a free output VC
of its class that has credit at an output that is up, when it is a body or
tail whose packet's output VC has credit, or when its packet is being drained
(see Draining and closing). A draining VC takes part in its input's
round-robin choice but needs no output.

The stalls and bypasses are exactly these:

* The link register's flit bypasses the SRAM into its VC's staging when the
  VC has nothing in the SRAM, no read in flight, a free staging entry, and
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
the falling edge, is captured raw in the refill register at edge *k+1*, is
decoded and routed like a bypassed flit, and is written into staging at edge
*k+2*. A read counts as in flight from edge *k* to edge *k+2*. With two reads
in flight and one entry at the head, four staging entries let one VC stream
from the SRAM at one flit per cycle without waiting for the same cycle's
grant. A head goes through the SRAM only behind flits of its own VC or when a
refill takes the staging write port, and then reaches the output pins in
cycle 7.

Local input
-----------

The local input has no SRAM. Its 16 flit registers are split statically into
``floor(16/NUM_VCS)`` = 8 entries per VC, written at edge 2 with the same
header correction, route compute and tags as staging, from one header-only
decoder. Allocation and traversal are the same as for a mesh input.


Buffers and credits
===================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Buffer
     - Size per VC
     - Credits advertised per VC
   * - mesh input, SRAM region
     - ``floor(256/NUM_VCS)`` = 128 entries
     - 128
   * - mesh input, staging
     - 4 entries
     - (not advertised)
   * - local input
     - ``floor(16/NUM_VCS)`` = 8 entries
     - 8
   * - local output (interface side)
     - ``LOCAL_OUT_DEPTH`` = 8
     - counter start value

A mesh VC holds at most 128 credited flits in 132 places, so its SRAM region
never overflows. An abort tail takes no place. The two macros of a mesh input share address and control and
hold flit bits 31:0 and 63:32.

The local credit loop is five cycles:

1. the interface sends a flit (cycle 0),
2. the link register captures it (edge 1),
3. the buffer is written (edge 2),
4. the flit is granted and its credit registered (edge 3),
5. the interface's credit register captures the credit (edge 4), and the
   interface can spend it on the flit it sends in cycle 5.

With 8 credits per local VC, more than the loop, one VC alone carries one
flit per cycle. (At ``NUM_VCS`` = 4 a local VC would have 4 credits and carry
4 flits in 5 cycles, 0.8 flit per cycle.) The local output uses
``LOCAL_OUT_DEPTH`` = 8, which covers the same loop seen from the interface.
A full output moves one flit per cycle, 56 x 78.125 MHz = 4.375 Gb/s of data.
Mesh VCs, at 128 credits, never limit the rate.


Draining and closing
====================

The decision to forward or drain a packet is taken at its head and held to
its tail, so enables and readiness take effect per VC at packet boundaries.

* A head is drained when its header is uncorrectable, when it routes back out
  of its own mesh port, when its route code is 5 to 7 (only an upset tag can
  give one), or when its output is down. Its packet's flits are popped from
  staging without traversal, their credits are returned, and the packet
  counts once as dropped.
* A packet that holds an output VC when that output goes down is drained from
  then on to its tail, and its tail frees the output VC. It does not count as
  dropped, since its head was forwarded.
* An input VC decides head or body from its own state. At an idle VC a clean
  body or tail is discarded and counts as dropped. An active VC treats every
  readable flit as a body until one with the tail bit, so a head type inside
  a packet is carried as a body.
* When ``P_ready_o`` falls, input P is flushed, and its packets that hold an
  output VC or are being drained are closed with abort tails as in Links.

Uncorrectable words
-------------------

A double error can change the type bits, and the code cannot restore them,
so an uncorrectable word never decides where a packet starts or ends. The
staging write (the buffer write at the local input) tracks open packets per
VC from the corrected type, and it handles an uncorrectable word as follows.

* Inside an open packet the word is written as that packet's tail, with the
  bad tag set, and the packet closes. When it is granted, the abort tail
  leaves in its place and the output VC is freed. The raw word stays in
  staging, so the traversal decoder counts it once as uncorrectable. Its
  credit is returned like any other. If the packet is being drained, the
  drain ends at this word.
* With no open packet the word is tagged bad and opens nothing. The idle VC
  discards it alone and counts it once as dropped.
* The rest of a packet cut this way arrives at an idle VC and is discarded
  as stray bodies and a stray tail, each counted as dropped, until the next
  readable head.

So one uncorrectable tail can no longer join two packets or hold an output
VC, and an uncorrectable head-tail that reads as a head can no longer start
a drain that swallows the next good packet.


Error counting
==============

Each input port has three 16-bit saturating counters in the core domain.

* Corrected: forwarded words whose syndrome is of weight 1 or 3 at the
  traversal decoder.
* Uncorrectable: granted words with any other non-zero syndrome at the
  traversal decoder. A word that was already uncorrectable at the staging
  write leaves as the abort tail (see Uncorrectable words). One that became
  uncorrectable while held in staging leaves unchanged.
* Dropped: one per head drained at an idle VC, one per stray body or tail
  discarded at an idle VC and one per uncorrectable word discarded at an idle
  VC.

Words that are drained are not decoded and count only as part of the dropped
packet. The header-only decoders count nothing, so a word with a single
error is counted once, when it leaves.

Events are registered before the counters, which keeps the allocation loop
and the traversal decoders off the counter adders, so a count lands one core
cycle after its event. A clear wins against the registered event, so an event
in cycle *c* that meets a clear in cycle *c+1* is lost. The clear timing seen
from the AXI port is in the interface document, section Configuration
registers.


Configuration
=============

The configuration registers live in the configuration domain and hold the
tile coordinates and one enable per port. All ports are disabled after reset.
Core logic reads the registers on timed synchronous paths, because
``cfg_clk`` is ``core_clk`` divided by two with aligned rising edges, and the
registers change only on ``cfg_clk`` edges, in reset too (see Resets).

The AXI4-Lite slave keeps AW and W each in its own triplet, in either order,
with the write address held as a decoded register code. The write is
performed at the next ``cfg_clk`` edge after both are held, which also raises
``bvalid``. A write therefore takes 3 ``cfg_clk`` cycles and a read 2. The
readys are gated by both synchronous resets of the next section, which fall
one edge before the registers or the counters take their reset, so the port
accepts nothing while the logic behind it is in reset. PORT_STATUS is read
through a register in the core domain. The map, the access rules and the
timing at the pins are in the *Mesh router tile interface*, section
Configuration registers.


Resets
======

Each domain has its own asynchronous reset input, and either can be used
alone. Each pin passes two synchronizers of three two-flop chains, voted after
the last flop.

* The first clears its chains as the pin falls and releases on an edge of its
  own clock. Its output resets the domain's own logic at once.
* The second samples the first, replica by replica, on ``cfg_clk`` and has no
  clear, so its output asserts and releases on a ``cfg_clk`` edge, which is
  also a ``core_clk`` edge. It is the synchronous reset of every flop that
  the other domain reads.

Every path between the domains therefore starts at a flop that changes only
on a clock edge and is timed like any other path between the two clocks.
Because the second synchronizer samples the first, a pin pulse shorter than
a clock period still reaches both. The readout registers sample core logic
that the first synchronizer clears at once, so they can take that change late
in a cycle. Nothing reads them before the next core edge, so they act as the
first stage of a synchronizer for it.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 46

   * - Synchronizer
     - Clock
     - Samples
     - Resets
   * - ``u_reset_core``
     - ``core_clk``
     - ``rst_ni``
     - all core logic but the readout below, at once
   * - ``u_reset_readout``
     - ``cfg_clk``
     - ``u_reset_core``
     - error counters with their event and clear registers, and the port
       status register
   * - ``u_reset_cfg``
     - ``cfg_clk``
     - ``rst_cfg_ni``
     - only ``u_reset_registers`` and the triplet that holds the AXI
       readys low from c1
   * - ``u_reset_registers``
     - ``cfg_clk``
     - ``u_reset_cfg``
     - every configuration flop

In the rest of this section c1, c2 and c3 are the first three ``cfg_clk``
edges after a reset pin falls. The second synchronizer asserts at c2. The
readys of the AXI port fall with it, and the flops on it take their reset at
the next edge of their clock. The readys also follow a triplet that samples
``u_reset_cfg`` on ``cfg_clk``, so they fall at c1 of a configuration reset.
A pulse that falls and rises between two edges releases ``u_reset_cfg`` at
c2, the edge at which ``u_reset_registers`` asserts, and without that
triplet the readys would be high from c1 to c2 and accept a request that c3
then drops.

Core reset (``rst_ni``)
  Every buffer is emptied and all core control state is cleared at once.
  Every ``P_ready_o`` is low from the assertion of ``rst_ni``, so the
  neighbours see their output towards this tile go down, drain the packets
  that held VCs towards it and flush their inputs from this tile. Flits presented during the reset are ignored. Each enabled port raises
  ``P_ready_o`` at the sixth core edge after ``rst_ni`` rises.

  In the configuration domain the tile coordinates and enables are kept. The
  AXI readys fall at c2, and the error counters and port status are cleared
  at the core edge after it. Transfers accepted up to c2 complete normally. A
  counter read among them may or may not include an event of the core cycle in
  which ``rst_ni`` fell, because that cycle's events come from logic that is
  already clearing. A write whose AW is held completes after the reset (its W
  is held off until then), and a pending response is still delivered.

Configuration reset (``rst_cfg_ni``)
  The AXI readys fall at c1 and the response valids at c2. At c3 the tile
  coordinates return to (0, 0), every enable to 0, and held AW and W, a
  pending response and a counter clear request are dropped without a B
  response, so the AXI master must be in reset whenever ``rst_cfg_ni`` is
  low.

  The core is not reset and the counters are kept. It sees the enables fall
  at c3 as an ordinary change: every ``P_ready_o`` falls at the next core
  edge and every input is flushed, and every output is down, so packets
  already under way are drained (each head drained counts as dropped), while
  the neighbours flush their inputs from this tile.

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
  enables, gate test enables and reset selects. Copy 0 also selects the
  reset of the single-copy logic.
* The single-copy data takes the majority of the three copies through local
  voters, never through one shared net. Each data clock gate has its own
  voter for its test enable, and each SRAM macro its own voter for its
  deselect. The scan step gives the data flops of each unit one voter per
  bit position (``scan_vote`` cells), so the voter for bit *i* of a unit
  serves bit *i* of every word in that unit and no other bit. A transient on
  one copy is masked, and a transient on a voter or a buffer after it can
  flip at most one bit of any code word, which the code corrects. A
  transient at a clock gate's own voter can still reload that one word, and
  one at a macro's voter can lose half of one SRAM word, which the code then
  flags as uncorrectable.
* The controls of the single-copy data path (the crossbar select, the output
  flit register's load, the SRAM addresses and enables and the traversal
  select) are taken from voter 0 of their triplets, which also feeds replica
  0. A flop upset is masked there, but a one-cycle transient on such a
  voter's output can lose or interleave a flit (seen with a forced voter
  output in the ``workload`` run). A local voter for each such control is not
  built.
* No cell with two or more inputs lies ahead of two replicas of one
  triplet. Single-input cells on a single-copy net are allowed, since a
  transient there looks like an upset of that net's source.
* Outputs to the pins that travel as three copies are the raw replica flops
  (``raw_o``), one wire per replica.
* One clock tree serves all replicas. Resets are per replica. Each
  synchronizer of Resets has three two-flop chains, voted only after the last
  flop, with one voter per replica's reset tree, and chain *r* of a second
  synchronizer samples replica *r* of the first. ``test_mode_i[r]`` selects
  the raw pin for replica *r* at the first. The second has no bypass, since
  its reset is synchronous and scan controls it through the chain flops.
  Voting after the last stage keeps voters out of the
  metastability path, as in *Revisions to Conventional Clock Domain Crossing
  Methodologies in Triple Modular Redundant Circuits*, sections "LTMR And
  Metastability" and "DTMR And Metastability".
* No two flops of one triplet are closer than 8 um (gap between cell
  outlines). Placement puts each replica's flops in its own stripes (see
  Floorplan, Replica stripes).


Units and size
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - ``mesh_router``
     - top, port wiring
   * - ``link_rx``, ``link_tx``
     - link registers, triplicated valid, VC, credit and ready, voters
   * - ``mesh_input`` (x4)
     - SRAM FIFO per VC, refill register, staging, two header-only decoders
       per replica, route compute at the staging write port, readiness, flush
       and abort tails
   * - ``local_input``
     - 16-flit register buffer, header-only decoder per replica, route
       compute, readiness, flush and abort tails
   * - ``secded_decode``
     - syndrome, correction, flags (5 full, 27 header-only)
   * - ``switch_alloc``
     - VC and switch allocation, three replicas
   * - ``output_port`` (x5)
     - credit counters, output VC state, output register
   * - ``crossbar``
     - 5x5 on the coded flit, without the four U-turn crosspoints
   * - ``cfg_regs``
     - AXI4-Lite slave, coordinates, enables, counter clears
   * - ``error_counters``
     - event registers and 15 counters
   * - ``tmr_reg``, ``tmr_voter``
     - triplets and voters
   * - ``clock_gate``, ``reset_sync``, ``sram_256x32``
     - wrappers of the gate cell, synchronizer and macro

The plan estimated about 37,000 cells at ``NUM_VCS`` = 4. The first synthesis
was run at each legal value, and ``NUM_VCS`` was set to the one nearest the
specification's estimate of 38,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``NUM_VCS``
     - Cells, first synthesis
   * - 2
     - 36,150
   * - 4
     - 56,003
   * - 6
     - 80,861

After the input-side and readiness changes, synthesis gave 37,916 cells,
including the 8 macros, 7,716 registers and 291 clock gates, with
381,312 um2 of standard cells. The review changes after the freeze (own
decoders per replica, local test signal voters, the abort tail for
uncorrectable words) bring it to 40,207 cells, 7,731 registers and
408,598 um2 (run rtl-review). The synchronous resets of Resets give 40,740
cells, 7,770 registers and 405,207 um2 (run rtl-reset). The flush, which
drops the abort tag bit of every staging and buffer entry for a close flag
per VC, and the configuration ready triplet give 40,934 cells, 7,659
registers and 402,261 um2 (run rf6).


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
further away. Every flop at the start of such a path changes only on a clock
edge, in reset too (see Resets).

The internal budgets at the slow corner, with the space-grade derates, are
the plan's estimates at ``NUM_VCS`` = 4 (4:1 VC arbitration, now 2:1). The
aging part is the 8 points of the 1.13 cell derate, about 7% of each derated
figure.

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
is an estimate because it rests on the typical-only model. The routed layout
of run pr1-ring-1931 (round 4) has +0.034 ns of setup slack and +0.109 ns of
hold slack, the flow's own figures on extracted wires.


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
  driver within 25 um, and those pins are listed as macro pins with that
  reason.

Figures that rest on the macros' timing are estimates.


Floorplan
=========

Utilization here is the standard-cell area (taps included, fill and decap
excluded) over the core area less the macros and the keep-out.

Outline at 44%
--------------

The floorplan script derives the specification's 44% outline from the
synthesized netlist. For the netlist above it prints (floorplan stage of
pr1-ring-1931):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - um2
   * - synthesized standard cells
     - 381,312
   * - scan flops, growth over plain flops
     - 48,515
   * - clock tree and repair, 20% of the cells
     - 76,262
   * - routed cells
     - 506,090
   * - free area at 44% (taps take 1.6% of it)
     - 1,194,815
   * - eight macros, 479.78 x 397.5 um each
     - 1,525,700
   * - keep-out inside the core
     - 36,100
   * - core, 1,660.3 um square
     - 2,756,616

With a 10 um margin this gives a die of 1,682 um (fp4-ring-outline). The 20%
growth comes from the placed runs, which measured 506,000 to 515,000 um2 of
cells and taps against 441,600 um2 at the floorplan of the earlier netlist,
whose 44% outline (with 10% growth) was 1,651 um.

Outline at RTL freeze
---------------------

The RTL is frozen at the commit that votes the test signal copies for the
single-copy data path (see the runs table, run freeze-rtl). The routed design
of that RTL (pr2-ring-1931) has 557,072 um2 of standard cells and taps. At the
specification's 44% this gives the square outline below, with the macros and
the keep-out as placed and the same core margins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - free area at 44%
     - 1,266,073 um2
   * - macros
     - 1,525,700 um2
   * - keep-out inside the core
     - 35,615 um2
   * - core
     - x 10.12 to 1,691.60 um, y 10.88 to 1,692.36 um (1,681.48 um square)
   * - die
     - 1,703.48 um square, 2,901,857 um2

The synthesized netlist of the reset change (run rtl-reset) gives 1,701 um by
the same derivation.

The RTL changed after the freeze for review cases S2, S4 and S5 (run
rtl-review) and for the crossings between the reset domains (run rtl-reset).
The outline above stays as fixed at the freeze.

Why the 44% outline does not route
----------------------------------

The SRAM LEF obstructs met1 to met4 over the whole macro, so met5, which
runs horizontally, is the only layer that crosses a macro. Every vertical
wire must pass a channel or a side band. The west and east columns hold
three macros each (1,192.5 um of the 1,681 um core height), so at least
700 um of the height has macros in both, and the centre column would have to
be clear there, which leaves no room for its two macros. Some row of three
macros is therefore unavoidable, and a horizontal line through it leaves
1,681 - 3 x 479.8 = 241.7 um for vertical wires, about 550 tracks on met2
and met4 after the routing adjustments.

The south edge alone has 470 pins, and the cells fill 43% of the free core,
so logic stands on both sides of every macro row. At the frozen outline the
placed design crosses the bottom row with 558 to 656 nets and the row below
the north macros with 1,014. Three arrangements were placed at the frozen
outline and routed globally (run fp5-frozen-outline):

.. list-table::
   :header-rows: 1
   :widths: 18 46 18 18

   * - Run
     - Arrangement
     - Overflow (tracks)
     - Gcells over 100%
   * - a1
     - south slot open, centre column top and middle
     - 40,381
     - 10.4%
   * - a2
     - ring, the open middle of the layout below
     - 28,116
     - 13.9%
   * - t1703
     - ring with the middle macros set in, the bottom centre macro moved
       east and the local port west of S
     - 32,441
     - 10.9%

Keeping the south path clear (a1) puts three macros into the middle row,
which every wire between the two halves of the block must then cross. None
of the three routes, and earlier arrangements at 1,651 um (fp1 to fp3) did
not either, so the specification's 44% outline and die area are missed.

Turned macros at the frozen outline
-----------------------------------

The macro LEF declares ``SYMMETRY X Y R90``. Turned by 90 degrees (R90,
R270, MXR90 or MYR90) a macro is 397.5 um wide and 479.78 um tall, so a row
of three leaves 1,680.8 - 3 x 397.5 = 488.3 um of the core for vertical
wires instead of 241.7 um. The ``frozen`` floorplan (``make gds
PNR_FLOORPLAN=frozen``) holds the die to the frozen outline, 1,702 um on the
row grid (2,896,804 um2), with the core at x 10.12 to 1,690.96 um and y
10.88 to 1,691.84 um, and turns every macro that the height allows:

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 12 36

   * - Macro
     - x
     - y
     - Orientation
     - Site
   * - north high
     - 40.02
     - 1,161.59
     - R270
     - west column, top row
   * - north low
     - 651.36
     - 1,161.59
     - R270
     - centre column, top row
   * - west low
     - 99.82
     - 606.03
     - R270
     - west column, middle row, 60 um in
   * - west high
     - 40.02
     - 53.19
     - R270
     - west column, bottom row
   * - south low
     - 651.36
     - 53.19
     - R90
     - centre column, bottom row
   * - south high
     - 1,263.16
     - 53.19
     - R270
     - east column, bottom row
   * - east low
     - 1,121.02
     - 603.80
     - MY
     - east column, middle row, 60 um in
   * - east high
     - 1,180.82
     - 1,073.00
     - R180
     - east column, 31.5 um under the keep-out

The east column has 1,461 um of height below the keep-out, and two turned
macros and one upright need 1,357 + 2 x 60 = 1,477 um, so east low and east
high stay upright. In R90 the write port faces east and the read port west,
in R270 the other way round. The three macros of the west column stand in
R270, so they write from the west pins' side and read into the middle; with
west low in R90 its read mux stood in the west band among the pins' wires,
the most crowded place of the global route (runs fr8 to fr10), and run fr12
turned it. The south
macros write into the channel between them.

Supply. A turned macro's met4 ring bars run east to west, ground 1.36 to
3.1 um and supply 4.76 to 6.5 um inside its bottom and top edges, so no met5
core strap crosses them. Each of the four bars gets a met5 strap of 1.6 um
laid along it (``flow/power.tcl``), with a via to the bar every met4 strap
pitch (13 vias a bar), and the strap runs on over the channels beside the
macro to the nearest core met4 strap of its net within 44 um on each side.
The grid generator cannot draw these, since it drops straps that meet no
other part of their grid before it joins them. A turned macro's bottom edge
must lie 1.0 to 8.8 um past a core met5 strap, so that its bar straps clear
the core straps by a strap width and the met5 spacing. The power grid check
of the floorplan stage finds every supply shape of both nets connected, and
the flow's gate and the floorplan check fail on a turned macro without a
strap along each bar.

Fed from one side only, a bar strap along 397.5 um (7.1 ohm of met5 beside
10.5 ohm of met4 bar) carrying half of a macro's 3.3 mA drops about 3.5 mV at
its far end, and about 8 mV with that current drawn at the end, against the
block's share of the specification's 2.5%. Sign-off's drop analysis covers
the straps with the rest of the grid.

Pin access. A turned macro's met4 pins stand on its east or west edge,
0.19 um past a multiple of 0.68 um from its bottom, where only a via from a
met3 track reaches them. A bottom edge 0.15 um past a multiple of 0.68 um
puts every pin on a met3 track. The floorplan stage counts the access points
of every connected macro pin and stops if one has none: all eight macros
have 121 connected pins with 121 access points.

Elsewhere the frozen floorplan follows the ring's rules at its own size.
The keep-out covers x and y 1,502 to 1,702 um. Each mesh port is centred on
its edge at 851 um, and the south cluster runs from 318.8 to 1,247.1 um in
the same order. The core's met5 straps are 1,680.8 um long, 41 for each net.
The bottom row takes the nearest turned site above its 40 um band, so that
the south band keeps its width for the wires of the pins that face the
bottom centre macro (review case F3), and the drivers of pins that share a
row on a turned macro's side stand one behind the other (F2).

Width left beside the macros, and tracks across it at the frozen
floorplan's global route adjustments (met1 0.30, met2 0.25, met3 and met4
0.15, met5 0.10), which give 2.55 vertical tracks per um of width on met2
and met4. Crossing nets are counted on the placement of run fr1, whose bottom
row stood 13.6 um lower than the one in the table above (review case F3).

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 16 18

   * - Heights
     - Free width
     - Vertical tracks
     - Nets crossing
     - Share
   * - bottom row, y 39.6 to 519.4 um
     - 488.3 um
     - 1,247
     - 900
     - 72%
   * - middle row, y 606.0 to 1,001.3 um
     - 803.6 um
     - 2,053
     - 1,521
     - 74%
   * - top row with east high, y 1,161.6 to 1,470.5 um
     - 406.1 um
     - 1,037
     - 962
     - 93%

The same lines on release 1.0's placement at 1,852 um cross 621, 1,189 and
369 nets. The crossings do not fall with the outline, because the units
stand around their own macros at much the same distances, and most of the
wire length lies inside units (about 10% in each input unit, 9% in the
allocator, 7% in the counters, 5% in all the nets between units).

Nets by unit pair, counted on the synthesized netlist by ``flow/units.py``
(every cell takes the unit of its name, or else of most of its neighbours):

.. list-table::
   :header-rows: 1
   :widths: 52 24

   * - Units
     - Nets between them
   * - configuration registers and counters
     - 140
   * - allocator and each input unit
     - 97 to 123
   * - allocator and each output port
     - 66 to 117
   * - each input unit and its link receiver
     - 82 to 83
   * - each output port and its edge's pins
     - 76 to 77
   * - each link receiver and its edge's pins
     - 70 to 71
   * - crossbar and each input unit, and each output port
     - 64 to 66
   * - configuration registers and the local input
     - 95

The south edge's pin-side units (local input and output, the link receiver
and output of S, configuration registers and resets) have 1,011 nets to the
rest of the block, against 470 pins, and the allocator, crossbar and
counters 1,707. The pin-side units are therefore best on the middle's side of the
bottom row, where only the pins' wires cross it. Held to regions around
their macros and the middle (``flow/regions.tcl``, ``PNR_UNIT_REGIONS=on``)
the units placed with 14% more wire and routed worse (run fp6), so the
frozen floorplan places without them. Unforced, the placer puts the output
ports, the allocator and the crossbar above the bottom row and about half of
the local input into the bottom row's channels.

Routed cell budget at the frozen outline
----------------------------------------

The specification's 44% of the frozen free core (1,263,852 um2) is
556,095 um2 of cells and taps. The netlist alone, with its scan flops, taps
and ties, takes 488,417 um2 (38.6%) at placement, so 67,678 um2 are left
for everything that the layout adds. The layout adds three times that. Cells
by origin in run fr13 (``make area``, ``flow/area_origin.py``), in um2, with
the routed column after the ECO and finish:

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Origin
     - Placed
     - Tree
     - Global route
     - Routed
     - Cut
   * - netlist, scan, taps and ties as synthesized
     - 487,067
     - 480,294
     - 477,269
     - 477,269
     - none: every voter and decoder stays
   * - growth of cells resized by repair
     - 1,350
     - 18,986
     - 25,139
     - 25,268
     - none
   * - slew, capacitance and wire length repair, port buffers, SRAM drivers
     - 26,811
     - 29,301
     - 29,653
     - 30,749
     - none
   * - setup repair (buffers and remapped logic)
     - 0
     - 34,787
     - 55,998
     - 56,283
     - none
   * - clock gate copies and their test voters
     - 0
     - 46,149
     - 46,149
     - 46,149
     - none, see below
   * - clock delay cells
     - 0
     - 8,875
     - 20,244
     - 20,244
     - see Clock tree
   * - other clock tree cells
     - 0
     - 18,161
     - 18,151
     - 18,128
     - none
   * - hold and antenna repair
     - 0
     - 663
     - 11,099
     - 12,475
     - none
   * - total
     - 515,228
     - 637,216
     - 683,702
     - 686,566
     -
   * - share of the free core
     - 40.8%
     - 50.4%
     - 54.1%
     - 54.3%
     - 44% is the budget

The margins below are already in these figures, and each one stops a class
from growing after routing rather than cutting it.

The gate copies are weighed against one gate per enable with a buffer below
it for each cluster. A copy and its test voter take 32.5 um2
(``sdlclkp_4`` and ``maj3_1``), a ``clkbuf_8`` 13.8 um2, so the buffers
would save 20,900 to 24,900 um2 of the 46,149 um2 (1.7 to 2.0 points of the
free core, depending on how many buffers each original gate needs).
They would add a stage of 0.3 to 0.5 ns at the slow corner to every gated
register, which the free leaves must then match with more delay cells, and
insertion delay is the tighter of the two clock targets at this outline. The
copies therefore stay. No class that can be cut reaches the 130,471 um2
between the routed cells and the budget, so the utilization target stays
open at the frozen outline as at 1,852 um.

The margins of the routed flow at this outline come from its runs:

* a slew margin of 20% on the global routes, since the routed slews at the
  slow corner reached 1.22 to 1.26 times those on the global routes for the
  worst 1% of the nets above 0.5 ns (run fr5);
* a wire length bound of 800 um on the global routes, since every net over
  the slew limit after routing above 880 um failed whatever drove it, and
  none under 466 um (run fr10);
* 8x drivers on the address and mask pins of a turned macro, whose routed
  nets ran 50 to 220 um from a 4x driver (run fr10);
* a routed setup margin of 0.05 ns on the extraction engine that read setup
  within 25 ps of sign-off (run eco1).

With these margins, the trunks routed first and the limits mended as an ECO,
the frozen floorplan routes with no violation, and its repairs converge
(runs fp7, fr12 to fr15): fr15 ends with hold met at both corners, no pin
over a transition limit and every trunk net on its rule, and sign-off passes
everything on it but setup (36 ps short on 2 endpoints) and the mutant bars.
On sign-off's extraction its core clock has 0.669 ns of skew and 3.882 ns
of insertion delay against 0.6 and 3.5 ns (3.799 ns in its finish report).
The latest
register sits behind the NE quarter's full branch, whose first three levels
each drive 0.37 to 0.49 pF of trunk, because the clock pins stand at the
east end of the south cluster in front of the bottom row's east channel, 1.2
to 1.8 mm of trunk from the north quarters. The tree rooted at the sinks
(section Tree rooted at the sinks) brought the routed tree of fr19 within
the finish bounds (0.373 ns of skew, 3.201 ns of insertion), but its trunk
repair did not converge at the crowded root, and no run of it finished, so
the layout stays at 1,852 um below. Its tree's cells took 80,644 um2 on
fr19's global routes, about the pin-rooted tree's 81,533 um2 on fr15's
routed design.

Outline as built
----------------

The die is the smallest outline at which the trial route came near closing
(run fp5-frozen-outline): 1,852 x 1,852 um, with the core at x 10.12 to
1,840.46 and y 10.88 to 1,841.44 um on the site and row grid. Its global
route leaves 1,399 tracks of overflow in the bottom row's channels and the
south band, with no gcell edge short of real tracks, and detailed routing
clears it. At 1,811 um and below the bottom row's channels overflow over
their whole height. Utilization is 29.2% at placement and 36.2% routed
(run rel-1.2) against the specification's 44%. Coordinates are in um
from the lower-left corner of the die.

The ring leaves the middle of the die open for the crossbar, the allocator,
the staging of all inputs and the counters. Macros stand in three columns
with 30 um side bands, bands of about 80 um at the north edge and 35 um at
the south edge. Each macro's top edge is snapped 0.8 um above a multiple of
6.9 um, where its met4 pins meet the tracks. The met3 pins on the macros'
sides then stand 0.07 to 0.23 um off the met3 tracks, which detailed routing
reaches with a jog.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 26

   * - Macro
     - x
     - y
     - Orientation
     - Site
   * - north high
     - 40.02
     - 1,362.80
     - MX
     - west column, top row
   * - north low
     - 684.94
     - 1,362.80
     - MX
     - centre column, top row
   * - west low
     - 99.82
     - 707.30
     - MX
     - west column, middle row, 60 um in
   * - west high
     - 40.02
     - 44.90
     - R0
     - west column, bottom row
   * - south low
     - 705.18
     - 44.90
     - R0
     - centre column, bottom row, 20 um east
   * - south high
     - 1,330.32
     - 44.90
     - R0
     - east column, bottom row
   * - east low
     - 1,270.52
     - 631.40
     - MY
     - east column, between bottom and under, 60 um in
   * - east high
     - 1,330.32
     - 1,211.00
     - R180
     - east column, 43.5 um under the keep-out

The open middle spans x 579.6 to 1,270.5 um and y 442.4 to 1,362.8 um. The
keep-out takes the east slot of the top row.

Macro orientation
-----------------

In the ring at 1,852 um, macros are placed only at R0, MX, MY or R180, so
their met4 supply bars stay vertical under the horizontal met5 straps. A
turned macro (frozen floorplan) is legal only with a met5 strap laid along
each of its bars, as described above, and the flow's gate and the floorplan
check fail on one without. In R0 the write port faces down
and the read data up. The north pair (MX) and the south pair (R0) take their
writes from their own edge and read into the open middle, so the input data
of N and S passes through the macros and not through a channel. The two
halves of the west pair face each other across the west column channel, and
those of the east pair across the upper east channel.

Channels and bands
------------------

Rows stop 4 um from the macros (their halo), and no row piece narrower than
14 um is kept. Channels take no density cap. The widths follow the wires that
must pass, at the kit's pitches (met1 0.34, met2 0.46, met3 0.68, met4
0.92 um) less the global route's adjustments (met1 0.45, met2 0.35, met3 and
met4 0.20, met5 0.10) and less the met4 straps. Every macro has used pins on
all four edges (in R0: write data, mask and port 0 address at the bottom,
read data and port 1 address at the top, port 0 controls and address on the
west side, port 1 controls and address on the east side), so each edge faces
a band or channel of at least 29.9 um:

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Channel or band
     - Width
     - Tracks across it
     - Wires that pass
   * - bottom row, west channel
     - 185.4 um
     - about 420
     - most of the local port (158), clocks, half of S
   * - bottom row, east channel
     - 145.4 um
     - about 330
     - AXI (112), scan outputs (16), the south input unit between
       its macros, half of S
   * - west and east bands beside the middle macros
     - 89.8 um
     - about 200
     - 79 wires of the port each way
   * - top row, the two channels beside north low
     - 165.1 and 165.6 um
     - about 370 each
     - the north port's wires and the north input unit's read data
   * - north band
     - 81.1 um
     - met3 96, met1 132
     - 79 wires of the north port each way
   * - south band
     - 34.0 um
     - met3 40, met1 55
     - the test pins (22) and 42 local pins in front of west high, and the
       42 used pins of west high's bottom edge

Setting the middle macros in by 60 um took the west band's overflow from 946
tracks to none (run fp5-frozen-outline, s1851 and t1851), and moving the
local port west of S split the south edge's wires between the two bottom-row
channels. The south band is the tightest: 106 wires against 95 tracks at the
west end of the south cluster, and the trial route's last overflow (231
tracks) lies there. Detailed routing clears it (pr4-ring-1851).

Keep-out
--------

The 200 x 200 um NE corner (x and y 1,652 to 1,852) is a placement blockage
and a routing obstruction on met1 to met4. Rows are cut at it, so it has no
cells, taps or rails. The floorplan script stops if a row or any supply shape
other than met5 lies in it.

Replica stripes
---------------

Rows are grouped in periods of 12: a stripe row for replica 0, three gap
rows, a stripe row for replica 1, three gap rows, a stripe row for replica 2
and three gap rows. Replica *r*'s flops (``tmr_reg`` replicas and
synchronizer chains) may only go into the rows of stripe *r*, which other
cells may share. The three gap rows (8.16 um) keep any two flops of one
triplet at least the 8 um apart. The script stops if the three replicas' flop
counts differ.

Pins
----

North and south pins are on met4, west and east pins on met3. Each mesh port
is centred on its edge at 926 um. North pins and every south edge group stand
at a 1.84 um pitch (2 met4 tracks), west and east pins at 2.72 um (4 met3
tracks), with 10 um between the south groups. The south cluster runs from 394
to 1,322 um: the test inputs and the west end of the local port (394 to
520 um) face west high, the rest faces the bottom row's channels and south
low. Within the north and east ports the order is ``in_flit_i``,
``in_valid_i``, ``in_vc_i``, ``in_credit_o``, ``in_credit_vc_o``,
``out_flit_o``, ``out_valid_o``, ``out_vc_o``, ``out_credit_i``,
``out_credit_vc_i``, ``ready_o``, ``ready_i``, each bus from bit 0, running
west to east on the north and south edges and south to north on the west and
east edges. The south and west ports take each signal's partner in the same
place, so that facing pins of abutted tiles meet. The south edge order is
given in the *Mesh router tile integration notes*. The clock and reset pins
stand at a 10 um pitch just west of the south port.

Each macro input pin has its own driver (``buf_4``), placed by script within
25 um of the pin, and every port has its own buffer.


Power grid
==========

The grid uses met1 rails along the rows, met4 vertical straps and met5
horizontal straps on the nets ``VPWR`` and ``VGND``. The macros' supply pins
(``vccd1``, ``vssd1``) join the same nets. The met5 straps cross the macros
and land on their vertical met4 supply bars. The core's met4 straps stop at
the macros, and no supply shape below met5 enters the keep-out. The met5
straps are the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Layer
     - Width
     - Pitch per net
     - Reason
   * - met1
     - 0.48 um
     - row pitch (2.72 um)
     - cell rails
   * - met4
     - 1.6 um
     - 40.48 um (44 met4 tracks)
     - about 38 of every 44 tracks stay free for the clock trunks and the
       channels
   * - met5
     - 1.6 um
     - 40.8 um (12 met5 tracks)
     - 9 to 10 straps per net cross each macro

Straps start half a pitch in from the core edge. Vias join met1 to met4 and
met4 to met5 at every crossing.

The IR estimate assumes that every met5 strap is fed at both ends, at the
west and east edges. The power is an estimate of about 55 mW for the logic at
the typical corner plus 6 mW per macro, about 100 mW or 57 mA at 1.8 V.

* A met5 strap is 1,830 um of 1.6 um wire at 0.0285 ohm/sq, 32.6 ohm. The
  logic's 31 mA over 45 straps per net is 0.69 mA a strap, and a uniformly
  loaded strap fed at both ends drops I R / 8 = 2.8 mV at its middle.
* A strap over the bottom row also carries part of three macros, 3.3 mA per
  macro over about 9.7 straps. Solved along the strap, logic and macros
  together drop about 7 mV at its middle.
* The met1 rails between met4 straps 40 um apart, the met4 segments and the
  via stacks add about 1 mV.

The estimate is about 8 mV per rail, under 0.5% of the supply, against the
specification's 2.5%. Sign-off measures 6.3 mV, 0.35%, with the grid fed at
the strap ends (rel-1.2).


Clock tree
==========

Each clock has a tree of fixed depth that the flow builds itself
(``flow/clock_tree.tcl``), not the layout tool's tree builder. The depth
follows from three figures:

* 7,592 registers and 16 macro clock pins on ``core_clk``, 178 registers on
  ``cfg_clk``;
* the clock pin slew of sign-off, 150 ps at the typical corner. By the
  typical Liberty a ``sdlclkp_4`` reaches 130 ps at 39 fF and a
  ``clkbuf_16`` at 113 fF, and the slow corner's slews are about 1.6 times
  the typical ones. The flow holds a gate to 32 fF and a ``clkbuf_16`` leaf
  to 75 fF, estimated as 1.8 fF a clock pin plus 0.18 fF/um of wire over 1.5
  times the sinks' half perimeter, which is about eight registers on a gate
  and twenty on a leaf buffer;
* the stage delay at the slow corner with the 1.13 late derate. A
  ``clkbuf_16`` takes 0.30 ns unloaded and 0.5 to 0.7 ns on a branch net of
  0.2 to 0.35 pF, a ``clkinv_16`` 0.05 ns unloaded and 0.2 to 0.5 ns on the
  same nets.

The leaf drivers are the clock gates themselves and ``clkbuf_16`` leaf
buffers for the free sinks, so a gated register sees no more stages than a
free one. A gate with more registers, or with registers farther apart, is
copied, each copy taking a compact share of them with the same clock, enable
and test inputs, the test enable voter included: the 279 gates on ``core_clk``
become 1,650 leaf gates, and 215 leaf buffers serve the free sinks. The leaf drivers are split in quarters by
place, first across the clock pin's edge and then along it. Each quarter has
a ``clkbuf_16`` of its own at the clock pin and below it four levels of
``clkinv_16``, each splitting its drivers four ways, so 256 inverters drive
about seven leaf drivers each. From the pin a register sees six stages: the
pin buffer, four inverters and its leaf driver. The number of inverter levels
is even, so the leaf drivers see the clock's true edge. The depth gives an
insertion delay of about 0.2 ns at the port, 0.6 for the pin buffer, 0.5,
0.4, 0.3 and 0.2 for the inverters and 0.5 for the leaf driver, 2.7 ns in
all, against the specification's 3.5 ns.

At the ring floorplan the tree is rooted at the clock pin as described
here. The frozen floorplan roots it at the sinks (section Tree rooted at the
sinks below).

A quarter's first inverter stands on the way from the pin to the quarter's
middle, at most 1,100 um from the pin: a ``clkbuf_16`` at the pin reaches the
0.6 ns clock slew limit at the slow corner on about 1.2 mm of trunk (run
ct1), and the far quarter's trunk was 1,633 um long before that rule.

The quarters lie at different distances from the pin, and the gates are
slower than the leaf buffers, so the tree is balanced in three places: the
near quarters' pin buffers are taken down a size, leaf buffers that arrive
early are taken down to ``clkbuf_8`` while their slew at the slow corner
stays within 0.17 ns, and a leaf driver that
still arrives more than 0.40 ns before the latest one gets a clock delay
cell in front of its clock input. The latest is taken over the leaf drivers
that have no delay cell. The balance runs on placement estimates after the
tree and again on global routes, and its sizing of pin drivers and leaf
buffers twice more on the extraction of the routed design, where only the
nets it touches are routed again. Delay cells are sized before routing, on
estimates in which their own new nets have no route yet, so on the routed
wires a delay cell can make its leaf the latest: at the frozen outline the
latest register sat behind a 1.06 ns delay cell, and insertion was 4.24 ns
(run fr13). On the routed design a
delayed leaf that arrives after the latest undelayed one therefore takes
the delay cell that brings it nearest to 0.20 ns before it without passing
it, or loses the cell where even the smallest passes it. No other delay cell
changes there, since every change routes the trunk net above it again.
``cfg_clk`` has the same structure, and ``clkbuf_4`` cells
at its root hold its mean arrival within 0.10 ns of the core tree's at the
tree stage. On the ring the routed wires then slow the core tree more: in
the finish report of release 1.4's layout the mean arrivals are 3.250 ns on
``core_clk`` and 2.855 ns on ``cfg_clk``, 0.395 ns apart, while the hand-off
latency files of the same layout, on sign-off's extraction and without the
ports' driving cells, give 2.883 and 2.761 ns (rel-1.4). The cause of the
difference was not found. The paths between the two clocks are
timed as they stand and pass.

Every clock net that drives a buffer, an inverter, a delay cell or a clock
gate lies above the last buffer level and is a trunk net. Trunk nets take a
rule of 0.6 um width and 0.6 um spacing on met3 and met4, and every clock net
is routed on met3 and met4. The nets of the replica flops are kept from
timing repair, so each voter input stays on its own replica's net.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Target
     - rel-1.4 (clock report, sign-off's extraction)
   * - skew at the slow corner
     - 0.6 ns
     - 0.471 ns ``core_clk``, 0.508 ns ``cfg_clk``
   * - insertion delay at the slow corner
     - 3.5 ns
     - 3.430 ns ``core_clk``, 3.144 ns ``cfg_clk``
   * - clock transition
     - 0.6 ns
     - no pin over, by the finish report on the kit's slow rules and by
       sign-off's electrical check
   * - trunk layers and rule
     - met3 and met4, 0.6 / 0.6 um, off the rule only within 10 um of a pin
     - 1,966 of 1,971 trunk nets; 5 with 2.5 to 12.9 um away from their
       pins (open)

The router writes a trunk net's wire at default width (taper) where crowding
leaves no room for the rule. Such wire, wire on other layers and vias to other
layers may lie only within 10 um of a pin of the same net, which is inside the
outline of the pin's shapes grown by 10 um on every side. Instance pins are
taken from the cell LEF and the placement, and block pins from the DEF. Wire is
measured along its centre line and a via at its centre, so a via stack or a
wire end at a pin counts as pin access when it lies in the zone. A wire that
runs out of a zone is split at its edge, and every piece outside the zones is a
violation, however short. Lengths are exact on the 1 nm database grid, so no
rounding tolerance applies. After the last repair the limits stage routes
each trunk net with such a piece again on its own, ahead of the other nets,
for up to eight rounds.

The tree builder of the layout tool, with cluster sizes of 12 to 40 sinks,
sized gates, buffer spacing and cloned gates, had not come within 0.7 ns of
the insertion target on the 1,931 um die (pr1 to pr3).


Tree rooted at the sinks
------------------------

At the frozen outline the clock pins stand at x 1,220 to 1,250 um on the
south edge, in front of the bottom row's east channel, and the pin-rooted
tree put the NE and NW quarters 1.2 to 1.8 mm of trunk away (fr15: 3.799 ns
of insertion delay in the finish report, 3.882 ns on sign-off's extraction).
The frozen floorplan therefore roots both trees at the centroid of the core
clock's final sinks: every register behind its gate or leaf buffer, and the
macro clock pins, by place. On fr15's placement it lies at (807, 817) um, in
the open middle between west low, east low and north low.

* Entry. A ``clkinv_16`` at the clock pin drives one trunk to the root, up
  the bottom row's east channel (x 1,049 to 1,263 um) and along the street
  between the bottom and middle rows (y 533 to 604 um), about 1.2 mm. The
  west channel holds the local port's pins, and no other edge is nearer.
  The pins stay east of the AXI port. Next to the south port (x 1,005 to
  1,035 um) they would save about 215 um of entry, but the two runs that
  tried it (fr16, fr17) crowded the west strip beside west high, where
  global routing reached 148 to 155% with 38 to 52 gcell edges short after
  repair, against 5 to 9 with the pins where they are.
* Root. At the root a ``clkbuf_16`` for each sixteenth of the leaf drivers
  drives a trunk towards that group's middle. The groups are halved across
  and along the pin's edge twice. A buffer loads the entry with 7.5 fF, a
  ``clkinv_16`` with 38 fF. A group's first node stands at most 1,000 um
  from the root, since the root buffers reached 0.657 ns of slew on 1.3 mm
  of trunk on global routes (t17).
* Branches. Below each root buffer come three levels of inverter nodes and
  then the leaf drivers. Each node splits its drivers four ways and has a
  ``clkinv_16`` for each half of them, both at the node, so each inverter
  drives half of the node's wire. The last level drives about eight leaf
  drivers. With the entry inverter these are four inverting stages. The
  tree stage fails where a register's or a macro's rising clock arrives half
  a period late.
* Balance. A root buffer is sized by the latest clock input of the leaf
  drivers and delay cells below it, so that the groups' branches arrive
  together, and keeps its size on the routed design. Leaf buffers and delay
  cells follow the rules above. ``cfg_clk`` has the same root and comes in
  the same way from its own pin beside ``clk_i``, with 4 root buffers for
  its 52 leaf drivers: with 16, the 32 root trunks of both clocks crowded
  the root, and 12 of ``cfg_clk``'s ran 40 to 153 um off their rule (fr19).
  Its mean arrival is aligned to the core clock's at the tree stage and
  again on the global routes, since the routed wires had slowed the core
  tree 0.26 ns more than the configuration tree (fr19). Shift uses both
  trees as they are.

The double-width trunks carry about 0.3 fF/um once routed, where placement
estimates price them at about two thirds of that, so the budget is set on
global routes. It is for the slow corner with the derates, and its sum
leaves the margin of the section Margins to sign-off below the 3.5 ns
target. Loads are the largest of a level. The port's driving cell is the
SDC's and is counted in the insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 12 30 13 13 16 16

   * - Level
     - Driver
     - Load bound (pF)
     - Budget (ns)
     - Placement, fr19 (pF / ns)
     - Global routes, fr19 (pF / ns)
   * - port
     - ``buf_4`` driving cell of the SDC
     - 0.04
     - 0.20
     - 0.04 / 0.20
     - 0.04 / 0.20
   * - entry
     - ``clkinv_16`` at the pin
     - 0.45
     - 0.50
     - 0.302 / 0.403
     - 0.464 / 0.489
   * - root
     - 16 ``clkbuf_16``, some sized down to ``clkbuf_8``
     - 0.35
     - 0.80
     - 0.251 / 0.683
     - 0.350 / 0.844
   * - branch 1
     - 32 ``clkinv_16``
     - 0.40
     - 0.55
     - 0.296 / 0.481
     - 0.385 / 0.576
   * - branch 2
     - 128 ``clkinv_16``
     - 0.30
     - 0.40
     - 0.228 / 0.312
     - 0.315 / 0.378
   * - branch 3
     - 256 ``clkinv_16``
     - 0.30
     - 0.40
     - 0.191 / 0.305
     - 0.317 / 0.405
   * - leaf
     - ``sdlclkp_4`` gate, ``clkbuf_16`` or ``clkbuf_8`` leaf buffer
     - 0.12
     - 0.50
     - 0.096 / 0.457
     - 0.112 / 0.503
   * - total
     -
     -
     - 3.35
     - 2.645 (insertion)
     - 3.432 (insertion)

The placement column is fr19's tree stage after repair, the global route
column its last global route before detailed routing. Each level's largest
delay lies on a different path, so the levels do not add up to the
insertion delay. On fr19's routed database, before the limits stage, the
finish stage's extraction reads 0.373 ns of skew and 3.201 ns of insertion
delay, with the entry at 0.449 pF and the root buffers at up to 0.346 pF
and 0.851 ns (runs/fp8-frozen-root.rst).

Margins to sign-off
-------------------

Sign-off reads the routed design on its own extraction, and its figures
differ from the finish report's. Over the runs that have both:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off less finish report
     - fr13
     - fr15
     - ring (rel-1.2, finish report of rg2)
   * - setup WNS (ns)
     - +0.12
     - -0.025
     - -0.004
   * - core skew (ns)
     - not read
     - +0.163
     - +0.020
   * - core insertion delay (ns)
     - not read
     - +0.083
     - -0.011

So the finish report of a frozen run must show setup of at least
+0.03 ns, core skew of at most 0.43 ns and core insertion delay of at most
3.40 ns before it goes to sign-off, and the ECO stage repairs setup to a
margin of 0.03 ns. The skew and insertion margins are the largest spreads
seen, those of fr15. The ring's finish figures come from rg2, a rebuild of
release 1.2's layout whose finish setup (+0.059 ns) and utilization equal rel-1.2's.

Scan
====

Full scan on 16 chains, stitched by location after the first global
placement. Every flop is swapped for its scan twin after the floorplan. A
flop of replica *r* takes ``scan_en_i[r]`` as its scan enable. A flop of no
triplet takes the output of a ``scan_vote`` majority cell that the scan step
adds for its unit and bit position (see Triple modular redundancy), and the
bit position is the flop's last index. Each copy of the scan enable gets its
own buffer tree, so no buffer serves two replicas, and repair buffers after a
voter serve only that voter's bit.

* Chains 0 to 14 hold the core domain, cut into vertical stripes of equal
  flop count, one chain a stripe. Chain 15 holds the configuration domain.
  Gated clocks count with the port that they come from.
* Each chain is ordered nearest neighbour first, starting at its scan input
  pin.
* A synchronizer's first stage is always followed directly by its second, so
  no chain ends on a first stage.
* A lockup latch is placed only where the clock root changes along a chain
  (or where a chain would pass from a rising-edge to a falling-edge flop,
  which the design does not have).
* Each ``scan_out_o`` pin is driven by its own buffer after the last flop.

In ``shift`` every copy of ``scan_en_i`` and ``test_mode_i`` is 1. The clock
gates are then open through their test enable, every asynchronous reset
comes from its pin (which is held high), and the SRAMs are deselected. The
synchronous resets follow the shifted chain flops, which shift ignores
because they act only through the functional data inputs. Both clocks
run at 40 ns. A scan shift simulation flushes every chain.


Protocol models
===============

The link protocol and the mesh input pipeline were checked in Murphi before
their RTL was written. Both models step one clock cycle per rule, with the
environment's choices as rule parameters, and leave idle fields undefined so
that a tag never computed fails the run. ``make model`` builds and runs them
outside CI. Their contents, sizes and faulty variants are described in the
notes *Protocol models* kept with the models.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Model
     - Contents and size
     - States
     - Time (``make model``)
   * - link
     - one direction of one link, sender output port and receiver input
       port, 2 VCs, 2 credits and 2 slots per VC, packets of 2 or 3 flits,
       one reset or disable per run, a receiver whose downstream may take
       nothing for any number of cycles, recovery within 5 cycles
     - 693,635
     - 50 s
   * - pipeline
     - one mesh input cycle by cycle with every table of the Pipeline
       section, 2 VCs, 2 outputs, 3 SRAM entries and 2 staging entries per
       VC, packets of head and tail, a close at any cycle with the flush
     - 253,036
     - 17 s

The pipeline passes as specified. The link rules of the plan needed five
changes, each found as a counterexample with one fault, and each is now in
Links, Readiness and Flush and abort tails:

* L1. ``P_ready_o`` fell only with its own reset or enable. A one-cycle reset
  of the sender while its head sat in the receiver's link register let the
  sender reload full credits and then take the old head's credit on top.
  ``P_ready_o`` now also falls on a falling edge of the voted ``P_ready_i``.
* L2. Credits were reloaded when ``P_ready_i`` rose. A one-cycle sender reset
  with a credit on the wire saw no rise, so the stale credit pushed the
  counter past the depth. Counters are now held at the full depth while the
  output is down, and arriving credits are ignored.
* L3. A sender sent whenever the voted ``P_ready_i`` was high. With its own
  ``P_ready_o`` still low, the receiver dropped the head and then accepted
  the body at an idle VC, and the head's credit never returned. The output
  is now up only with its own ``P_ready_o`` high too.
* L4. ``P_ready_o`` could rise in the cycle after it fell, so a head was
  ignored and its body accepted. It now stays low for at least 3 cycles
  (2 fails), and the RTL uses 4.
* L5. ``P_ready_o`` rose only once input P was empty, and a closed input
  wrote abort tails behind what it held. A receiver whose downstream takes
  nothing then holds the link down for as long as that lasts, and every head
  routed to the neighbour is drained meanwhile. The first model's liveness
  check only asked that recovery be reachable, so it passed. With a bound of
  5 cycles on recovery the old rule fails, and the flush passes.

Decisions taken while writing the models:

* The flush takes the first low cycle and the abort tails are marked in the
  second. A reset state counts as a first low cycle.
* An abort tail is a flag ahead of its VC's buffer and takes no place.
* The voted ``P_ready_i`` register resets to 0.
* A refill counts only entries written at earlier edges, so no separate
  read-write interlock is needed.
* The bypass uses the staging occupancy before the same edge's pop.

The RTL departs from the models in one place, not model-checked. The
receiver writes a flit that arrives while only the voted ``P_ready_i`` is low
and drops it with the flush a cycle later, where the model drops it at once.
The models leave out data coding and drains of bad heads and U-turns,
triplication (each triplet is one voted bit), round-robin fairness, more than
one fault per link run, more than one input contending for an output, body
flits, head-tail packets and packets of four or more flits in the pipeline
model, and the local input.


Verification
============

The testbench is self-checking and written from this document and the
interface document. It checks delivery, per-VC order, data after correction,
counters and credit balance against the reference model. Its runs, selected
with ``+test=``, are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - every output offered one flit per cycle (W to E, E to N, N to S, S to
       local, local to W), reporting ``FIGURE output_gbps`` for the slowest
       output (goal at least 4.375)
   * - ``latency``
     - one uncontended head from every input to every output, reporting
       ``FIGURE head_latency_cycles`` (goal at most 6, expected 3)
   * - ``backpressure``
     - an output held at zero credit in mid-packet, a VC flushed while full
       and closed by its abort tail, packets to several outputs queued behind
       a blocked one, four inputs against one output, random stalls
   * - ``local``
     - self-addressed packets, one local VC alone, two VCs, one stream into
       the local output, core resets under sustained traffic, and
       ``local_ready_i`` low for five cycles while the local input waits
       behind a stalled output and the west input streams to the local port
   * - ``core_reset``
     - ``rst_ni`` pulsed during traffic, an AXI read that waits through it, a
       flit and an AXI request in the first cycle after the release with the
       edge at which the requests are accepted, counters after the reset, the
       west neighbour's core reset for ten cycles while the west input holds
       about 60 of its flits behind a blocked output, the router's own core
       reset for ten cycles while the east neighbour holds about 60 of its
       flits and returns their credits slowly, and a pulse of ``rst_ni``
       that falls and rises between two ``cfg_clk`` edges with an AXI read
       or write in the first cycle after it, accepted at c2
   * - ``cfg_reset``
     - ``rst_cfg_ni`` falling during traffic at 10, 30, 50, 70 and 90% of the
       core period after a core edge, once where that edge is a ``cfg_clk``
       edge and once where it is not, with ``P_ready_o`` and the AXI readys
       checked at every core edge until they fall, the counters before and
       after, a flit and an AXI request in the first cycle after the release
       with the edge at which the request is accepted, and a pulse of
       ``rst_cfg_ni`` that falls and rises between two ``cfg_clk`` edges with
       an AXI read or write held from the next edge, with and without
       traffic, whose readys must stay 0 until e4 and which is accepted at
       e5 and answered
   * - ``enables``
     - enables toggled by AXI at random flit positions, a port held
       disabled, a neighbour that keeps its ready up, one VC of the west
       input draining packets for a neighbour whose ready is low while the
       other VC streams to a working output, and the east neighbour's ready
       low for five cycles while the east input waits behind a local output
       without credits and the west input streams to east, after which
       ``east_ready_o`` is low exactly from *n+2* to *n+5*, output east
       sends again and no head for east is drained
   * - ``errors``
     - uncorrectable tails that read as a body or as a head, a head-tail
       that reads as a head at an idle VC, a body in mid-packet and the
       tail of a drained U-turn packet, each followed by a clean packet on
       its VC, and an uncorrectable tail with nothing behind it, directly,
       through the SRAM and at the local input, and single and double errors in
       headers, bodies, tails and check bits, U-turns, stray bodies and
       tails, counters and clears
   * - ``upsets``
     - one copy of a triplicated link wire wrong, one-cycle pulses on one
       copy of ``scan_en_i`` and ``test_mode_i`` during traffic
   * - ``registers``
     - reset values, fields, strobes, channel order, unmapped addresses,
       PORT_STATUS, counter clears against counted words, a read meeting a
       write
   * - ``saturate``
     - every corrected counter driven past 65,535, then cleared

Every receiver in the testbench takes the majority of the three copies of
valid and credit, as a neighbour does. Outside sign-off, ``make
check-faults`` runs the ``latency`` run with one replica's header decoder
at the west input forced for one cycle, once turning a tail into a body and
once changing a head's destination, and the voters must mask both.

The AXI ready monitor follows the reset pins themselves, so it judges pulses
that fall and rise between two clock edges too. ``make check-vc-count`` runs
every testbench run at ``NUM_VCS`` = 6 (``VC_COUNT``) on a copy of the top
with that default, since the testbench may not override the design's
parameters.

``make check-upsets`` flips one replica of one triplicated flop at a time
during the ``workload``, ``core_reset`` and ``cfg_reset`` runs, with an
unflipped copy of the router beside the one under the testbench, fed from
the same pins. Each run upsets every class of triplet in both clock domains,
gated triplets while their gate is closed, a seeded sample of the rest, and a
flop in the first cycle after each synchronizer's release. The flipped
replica must agree with the other two after the next edge of its clock,
which for a gated replica is the forced opening, the triplet must equal the
unflipped copy's, and no output may differ. ``make check-upsets-campaign``, a
step of ``make signoff``, flips every replica of every bit once and then
samples eight more runs on three seeds (run up1-upset). Transients on a
voter's output are not tested (see Triple modular redundancy for voter 0 of
the single-copy controls).

``make check-mutants`` runs every testbench run and four directed cases on
each survivor of the sign-off command's mutant draw, beside the unmutated
RTL, and compares every voter's inputs and every output pin in each cycle. A
test top in ``tests/`` reads the directed cases from ``tests/cases`` and
checks them against this document. Every corrected, uncorrectable and
dropped counter of every input is driven to 0xffff and held there over 300
more events, and its AXI4-Lite reads never fall. Local flits carry a clean
syndrome, one error at every bit, double errors in heads, bodies and tails,
and three to five errors for syndrome weights 5, 7 and 8. One replica flop
of the output port held for west VC 1 is flipped in mid-packet, and every
flit must still leave in order. A survivor passes when one of its voters
sees a replica disagree where the unmutated design's voter does not, or when
it only opens clock gates, and no output changes (run mut3-standin).

Sign-off adds equivalence, clock-domain crossings, timing in both modes at
the slow and fast corners, electrical rules, placement, routing, the power
grid and static IR drop, DRC and LVS. The project's own scripts cover the
scan shift simulation, a four-state simulation in which no control output is
unknown after reset, the floorplan and scan targets, the triplets (three
flops and voters per bit, no logic with two or more inputs ahead of two
replicas of one bit unless a written reason allows it, each replica on its
own scan enable copy, every data flop on a voter that serves one bit of
each code word, and 8 um between replicas) and the clock trunk layers and
widths.
