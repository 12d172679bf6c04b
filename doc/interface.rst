============================
Mesh router tile interface
============================

The tile ``mesh_router`` has five router ports with the same link signals
(``north_``, ``east_``, ``south_``, ``west_``, ``local_``), an AXI4-Lite
configuration port, two clocks with their resets, and the test pins. This
document gives every pin, the link protocol as seen at the pins, the register
map, and the outcome wherever two requests can meet on one register or
resource. Function and structure are in the *Mesh router tile specification*.

Widths are given for a general ``NUM_VCS`` with ``VCW = $clog2(NUM_VCS)``,
so ``3*VCW`` is 3 at the built value of 2 VCs. A *cycle* is one ``clk_i`` period,
and cycle *n* is the period that follows rising edge *n*.


Pins
====

Triplicated signals
-------------------

A 3-bit triplicated signal carries copy *r* in bit *r*. A triplicated VC
number carries copy *r* in bits ``[r*VCW +: VCW]``. The tile drives each copy
from its own replica flop. From reset on, the three copies of an output are
equal in every cycle, whether its valid or credit is high or not, unless an
upset hits the tile, and the next edge repairs such a difference. The tile
reads a triplicated input by a bitwise majority of the three copies, taken
after its input register. A sender should drive all three copies equal.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 17 45

   * - Pin
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_i``
     - in
     - 1
     -
     - core clock ``core_clk``, 12.8 ns (40 ns in shift)
   * - ``rst_ni``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``clk_cfg_i``
     - in
     - 1
     -
     - configuration clock ``cfg_clk``, 25.6 ns, rising edges aligned with
       every other ``clk_i`` rising edge (40 ns in shift)
   * - ``rst_cfg_ni``
     - in
     - 1
     - asynchronous
     - configuration domain reset, active low
   * - ``scan_en_i``
     - in
     - 3
     - static in ``func``
     - scan enable, one copy per replica, 0 in ``func``, all 1 in ``shift``
   * - ``test_mode_i``
     - in
     - 3
     - static
     - test mode, one copy per replica, 0 in ``func``, all 1 in ``shift``.
       Selects the reset pins in place of the clearing synchronizers and, by
       the vote of the three copies, deselects the SRAMs
   * - ``scan_in_i``
     - in
     - 16
     - ``clk_i``, chain 15 ``clk_cfg_i``
     - scan chain inputs, unused in ``func``
   * - ``scan_out_o``
     - out
     - 16
     - ``clk_i``, chain 15 ``clk_cfg_i``
     - scan chain outputs. Low in the RTL, chain ends after stitching

Router port
-----------

Each of the five router ports has these pins, with ``P`` standing for
``north``, ``east``, ``south``, ``west`` or ``local``. All are on ``clk_i``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``P_in_flit_i``
     - in
     - 64
     - flit from the neighbour, SEC-DED coded
   * - ``P_in_valid_i``
     - in
     - 3
     - the flit is valid, three copies
   * - ``P_in_vc_i``
     - in
     - 3*VCW
     - VC of the flit, three copies
   * - ``P_in_credit_o``
     - out
     - 3
     - one buffer slot of this input was freed, three copies
   * - ``P_in_credit_vc_o``
     - out
     - 3*VCW
     - VC of that slot, three copies
   * - ``P_out_flit_o``
     - out
     - 64
     - flit to the neighbour, the corrected code word
   * - ``P_out_valid_o``
     - out
     - 3
     - the flit is valid, three copies
   * - ``P_out_vc_o``
     - out
     - 3*VCW
     - VC of the flit, three copies
   * - ``P_out_credit_i``
     - in
     - 3
     - one slot of the neighbour's buffer was freed, three copies
   * - ``P_out_credit_vc_i``
     - in
     - 3*VCW
     - VC of that slot, three copies
   * - ``P_ready_o``
     - out
     - 3
     - this tile accepts flits on port P, three copies
   * - ``P_ready_i``
     - in
     - 3
     - the neighbour accepts flits from this tile on port P, three copies

A port has 158 signal pins at ``NUM_VCS`` = 2. On a mesh link, ``P_out_*`` of
one tile drives ``P_in_*`` of the neighbour (``north_out_*`` to the northern
neighbour's ``south_in_*``), the credit pins pair up the same way, and
``P_ready_o`` drives the neighbour's ``P_ready_i``.

AXI4-Lite port
--------------

All on ``clk_cfg_i``. Addresses are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``axi_awvalid_i``, ``axi_awready_o``
     - in, out
     - 1, 1
     - write address handshake
   * - ``axi_awaddr_i``
     - in
     - 12
     - write address
   * - ``axi_awprot_i``
     - in
     - 3
     - ignored
   * - ``axi_wvalid_i``, ``axi_wready_o``
     - in, out
     - 1, 1
     - write data handshake
   * - ``axi_wdata_i``
     - in
     - 32
     - write data
   * - ``axi_wstrb_i``
     - in
     - 4
     - byte strobes, only bit 0 is used
   * - ``axi_bvalid_o``, ``axi_bready_i``
     - out, in
     - 1, 1
     - write response handshake
   * - ``axi_bresp_o``
     - out
     - 2
     - OKAY (00) or SLVERR (10)
   * - ``axi_arvalid_i``, ``axi_arready_o``
     - in, out
     - 1, 1
     - read address handshake
   * - ``axi_araddr_i``
     - in
     - 12
     - read address
   * - ``axi_arprot_i``
     - in
     - 3
     - ignored
   * - ``axi_rvalid_o``, ``axi_rready_i``
     - out, in
     - 1, 1
     - read data handshake
   * - ``axi_rdata_o``
     - out
     - 32
     - read data
   * - ``axi_rresp_o``
     - out
     - 2
     - OKAY (00) or SLVERR (10)

Output values in and after reset
--------------------------------

During a core reset every ``P_out_valid_o``, ``P_in_credit_o`` and
``P_ready_o`` is 0, and they stay 0 after it until the tile drives them. The
AXI port follows either reset from the second ``clk_cfg_i`` edge after its
pin falls: ``axi_awready_o``, ``axi_wready_o`` and ``axi_arready_o`` are then
0, and a configuration reset also holds ``axi_bvalid_o`` and ``axi_rvalid_o``
at 0 (see Resets). Credit VC and output VC pins are known after reset.
``P_out_flit_o`` is unspecified while ``P_out_valid_o`` is 0, as are
``axi_rdata_o`` and the response codes while their valid is 0.


Link protocol
=============

Transfers
---------

* A flit is transferred on input P in a cycle in which the majority of
  ``P_in_valid_i`` is 1 and ``P_ready_o`` is 1, whatever ``P_ready_i``.
  Valid in a cycle where ``P_ready_o`` is 0 is ignored. The flit is not
  stored, no credit returns and no counter changes.
* A flit whose VC number (majority of ``P_in_vc_i``) is ``NUM_VCS`` or above
  is ignored in the same way. At ``NUM_VCS`` = 2 no such number exists.
* The sender must hold a credit for the VC of every flit it sends. The tile
  never sends a flit on P without a credit for its output VC.
* The tile sees ``P_ready_i`` through its link register. If the majority of
  ``P_ready_i`` falls in cycle *n*, the tile may still send a flit in cycle
  *n+1*, and sends nothing on P from cycle *n+2* until output P is up again
  (see Readiness). A flit granted before the fall but not yet in the output
  register is dropped there. That is the one flit granted at edge *n+1*,
  whose credit is on its input's ``P_in_credit_o`` in cycle *n+1*. Any other
  flit that returns a credit is on the output pins in the cycle after that
  credit, unless it is drained. A receiver whose ready is low ignores the
  late flit (see Readiness and closing).
* One credit returns in each cycle in which the majority of ``P_in_credit_o``
  is 1, for the VC on ``P_in_credit_vc_o``. At most one credit per cycle
  returns on a link.
* Flits of one VC keep their order, and each VC carries whole packets (a head
  or head-tail first, a tail or head-tail last). Flits of different VCs
  interleave freely.
* ``P_ready_o`` concerns only the input direction. The tile may send on
  ``P_out_*`` while its own ``P_ready_o`` is 0.

Credit depths
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Buffer
     - Credits per VC
   * - each mesh input of the tile
     - ``floor(256/NUM_VCS)`` (128 at 2 VCs)
   * - the local input of the tile
     - ``floor(16/NUM_VCS)`` (8 at 2 VCs)
   * - the neighbour's mesh input, seen by a mesh output
     - ``floor(256/NUM_VCS)``
   * - the local interface, seen by the local output
     - ``LOCAL_OUT_DEPTH`` (8)

A sender starts with these credits. While output P is down, every counter
of P is held at its full depth and credits arriving on P are ignored. The
tile empties input P when ``P_ready_o`` falls and returns no credit while it
is low, so the full depth never overstates the space once it rises. A credit
on ``P_out_credit_i`` in cycle *t* counts from cycle *t+2*, so the first flit
that spends it is on ``P_out_*`` in cycle *t+4*.

A head through the tile
-----------------------

A head-tail flit on ``west`` VC 0 to the eastern neighbour, with no
contention, the VC empty and credit at the east output:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - West pins
     - East pins
   * - 0
     - ``west_in_valid_i`` = 111, ``west_in_vc_i`` = 0, flit
     -
   * - 1
     - (in the link register)
     -
   * - 2
     - (in staging)
     -
   * - 3
     - ``west_in_credit_o`` = 111, ``west_in_credit_vc_o`` = 0
     - (in traversal)
   * - 4
     -
     - ``east_out_valid_o`` = 111, ``east_out_vc_o`` = 0 (the class-0 VC),
       ``east_out_flit_o`` = corrected flit

The head is on the output pins three cycles after the edge that sampled it
(edge 1 to edge 4). When the VC already has flits in the SRAM, or a refill
writes staging in cycle 1, the flit goes through the SRAM and reaches the
output pins in cycle 7. A body or tail follows the same timing as a head.

Local credit loop
-----------------

For a local interface that registers its output and the credits it receives,
a credit spent on a flit sent in cycle 0 is back on ``local_in_credit_o`` in
cycle 3 and can be spent again in cycle 5. With 8 credits per VC, one local
VC alone sends a flit in every cycle. (At ``NUM_VCS`` = 4 it would have 4
credits and send 4 flits in every 5 cycles.) The local output starts each VC
at ``LOCAL_OUT_DEPTH`` = 8, which covers the same loop seen from the
interface.

Readiness and closing
---------------------

* ``P_ready_o`` falls at the second rising edge of ``clk_i`` after the
  majority of ``P_ready_i`` falls, at the first edge after port P is
  disabled, and with a core reset. A falling edge of ``P_ready_i`` while
  ``P_ready_o`` is low has no effect. It follows a falling edge of
  ``P_ready_i``, not its level, so it may rise again while ``P_ready_i`` is
  still low.
* ``P_ready_o`` stays low for exactly 4 cycles and then rises if port P is
  enabled, or otherwise at the first edge after port P is enabled again. It
  does not wait for the tile's buffers or other outputs.
* In the first cycle with ``P_ready_o`` low, input P drops every flit that it
  holds, the last flit it accepted included, and from the next cycle on it
  returns no credit until it takes flits accepted after the rise. A flit
  that the tile takes from the buffer in that first cycle still leaves.
* Every VC of input P whose packet has started through the tile (head gone
  on, tail not yet) is closed with an abort tail, 0x2FBF_FFFF_FFFF_FFFF,
  which leaves on that packet's output VC ahead of any later flit of the VC.
  It takes no place in input P, and no credit returns and no counter changes
  for it. A packet whose head had not left is dropped with the flush and is
  not counted.
* Output P is up while port P is enabled, the majority of ``P_ready_i`` is 1
  and ``P_ready_o`` is 1. While it is down the tile sends nothing on P,
  drains every packet that holds one of P's output VCs from then on to its
  tail, and drains every new head routed to P. Once the majority of
  ``P_ready_i`` is 1 again and port P stays enabled, output P is up within
  5 cycles. If the majority of ``P_ready_i`` is 0 in cycles *n* to *n+4*
  only, ``P_ready_o`` is 0 in cycles *n+2* to *n+5* and output P is up from
  cycle *n+6*.
* Each head drained counts once in DROPPED of its input. A packet whose drain
  starts after its head left is not counted.
* The neighbour is expected to do the same, so a packet that the tile
  receives is always whole, or closed by the neighbour's abort tail.


Configuration registers
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 34 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - TILE
     - read, write
     - [3:0] x, [7:4] y
     - 0
   * - 0x004
     - PORT_ENABLE
     - read, write
     - [0] north, [1] east, [2] south, [3] west, [4] local
     - 0
   * - 0x008
     - PORT_STATUS
     - read only
     - [4:0] ``P_ready_o`` per port (voted), [12:8] voted ``P_ready_i`` per
       port, bit order as PORT_ENABLE
     - live
   * - 0x100 + 0x10 *p*
     - CORRECTED[*p*]
     - read, a write clears
     - [15:0] corrected words at input *p*
     - 0 (core reset)
   * - 0x104 + 0x10 *p*
     - UNCORRECTABLE[*p*]
     - read, a write clears
     - [15:0] uncorrectable words granted at input *p*
     - 0 (core reset)
   * - 0x108 + 0x10 *p*
     - DROPPED[*p*]
     - read, a write clears
     - [15:0] drained packets, stray flits and uncorrectable words
       discarded at input *p*
     - 0 (core reset)

Input *p* is 0 north, 1 east, 2 south, 3 west, 4 local, so the counters lie
at 0x100 to 0x108 (north), 0x110 to 0x118 (east), 0x120 to 0x128 (south),
0x130 to 0x138 (west) and 0x140 to 0x148 (local). TILE and PORT_ENABLE are
reset by ``rst_cfg_ni``, the counters by ``rst_ni``.

Access rules
------------

* Address bits [1:0] are ignored. Every other address is unmapped (0x00C,
  0x10C, 0x14C and everything from 0x150 up, for example).
* A read of an unmapped address returns 0 with SLVERR. A write there changes
  nothing and returns SLVERR. A write to PORT_STATUS changes nothing and
  returns SLVERR. Every other access returns OKAY.
* Unused bits read 0. Writes to them are ignored.
* TILE and PORT_ENABLE are written only when ``axi_wstrb_i[0]`` is 1. A write
  with ``axi_wstrb_i[0]`` = 0 leaves them unchanged and returns OKAY.
* A counter is cleared by any accepted write to its address, whatever the
  data and strobes.
* Counters saturate at 0xFFFF.

Handshakes and timing
---------------------

All edges in this section are rising edges of ``clk_cfg_i`` unless stated.

* AW and W are accepted in either order, each held until the write is
  performed. ``axi_awready_o`` is high only while no write address is held
  and no B response is pending, ``axi_wready_o`` likewise for write data,
  and ``axi_arready_o`` only while no R response is pending.
* The write is performed at the edge after both AW and W are held, and
  ``axi_bvalid_o`` rises at that edge. With AW and W together and
  ``axi_bready_i`` high, a write takes 3 cycles. A read returns its data with
  ``axi_rvalid_o`` at the edge after the AR handshake and takes 2 cycles.
* Read data is taken at the AR handshake edge from the state before that
  edge.

Let F be the edge that raises ``axi_bvalid_o`` of a write.

* TILE and PORT_ENABLE change at F. A read whose AR handshake is at or
  before F returns the old value, and one after F the new value.
* A counter is cleared at the ``clk_i`` edge F + 12.8 ns. The count that
  would land at that same edge (an event in the core cycle that ends at F)
  is lost, and every count that lands from F + 25.6 ns on is kept. Each
  accepted write clears exactly once. A read whose AR handshake is at or
  before F returns the count before the clear.
* A corrected or uncorrectable word counts at the ``clk_i`` edge that ends
  its cycle on ``P_out_flit_o``, or the cycle it would have had there if it
  was dropped at the output register. A word counted in DROPPED counts at the
  edge that ends the cycle of its credit on ``P_in_credit_o``. A clear
  therefore loses the count of a word seen in the ``clk_i`` cycle that starts
  at F and keeps the count of one seen in the next cycle.
* A counter read returns the value as it stood at the AR handshake edge. A
  PORT_STATUS read returns the value one ``clk_i`` cycle older, because the
  status passes a register in the core domain.


Resets
======

Each reset asserts at once in its own domain and is released through a
two-flop synchronizer. The configuration registers, the AXI port, the error
counters and PORT_STATUS follow a second, synchronous copy of each reset
instead, which asserts and releases on ``clk_cfg_i`` edges. Below, c1, c2 and
c3 are the first three ``clk_cfg_i`` edges after a reset pin falls, and e1 to
e5 the first five after it rises. If a pin changes within the setup window of
an edge, every step may come one edge later.

Core reset
----------

* When ``rst_ni`` falls, every ``P_ready_o``, ``P_out_valid_o`` and
  ``P_in_credit_o`` goes to 0 at once, every buffer is emptied and all core
  control state is cleared. TILE and PORT_ENABLE keep their values.
* ``axi_awready_o``, ``axi_wready_o`` and ``axi_arready_o`` are 0 from c2
  until e3, so the last request that can be accepted is one at c2. Every
  error counter and PORT_STATUS are cleared at the ``clk_i`` edge
  c2 + 12.8 ns. A counter read accepted between the fall and c2 returns the
  count before the reset, with or without an event of the ``clk_i`` cycle in
  which ``rst_ni`` fell.
* When ``rst_ni`` rises before ``clk_i`` edge *a*, the internal reset ends
  after edge *a+1*, and each enabled port raises ``P_ready_o`` at edge
  *a+5*, the sixth edge after the release.
* The first flit accepted after the reset is one whose valid is high in the
  first cycle with ``P_ready_o`` at 1 (cycle *a+5*). It is handled like any
  other flit.
* Output credit counters are at the full depth, and the tile sends on P only
  once output P is up.
* The counters count again from the ``clk_i`` edge e3 + 12.8 ns, before any
  flit can be accepted. An AXI request made in the first cycle after the
  release, or one that waited through the reset, is accepted at e4. A write
  whose AW is held completes after the reset, with its W held off until then.
  A pending B or R response is still delivered during the reset.
* If ``rst_ni`` falls and rises between the same two ``clk_cfg_i`` edges, c2
  is e2, and a request made in the first cycle after the release is accepted
  at c2 and completes normally.

Configuration reset
-------------------

* When ``rst_cfg_ni`` falls, ``axi_awready_o``, ``axi_wready_o`` and
  ``axi_arready_o`` are 0 from c1. The registers and a pending B or R
  response go on as before until c2, and after c2 ``axi_bvalid_o`` and
  ``axi_rvalid_o`` are 0 too.
* At c3, TILE and every enable go to 0, and held AW and W, a pending B or R
  response and a counter clear request are dropped, without a B response.
  A write performed at c2 takes effect, and its counter clear lands at
  c2 + 12.8 ns, but it gets no B response. The AXI master must be in reset
  whenever ``rst_cfg_ni`` is low. It may present a request from the first
  ``clk_cfg_i`` cycle after the pin rises.
* The core sees the enables fall at c3. Every ``P_ready_o`` is 0 from the
  ``clk_i`` edge c3 + 12.8 ns, every input is flushed and every output is
  down, as in Readiness and closing. The counters and the rest of the core
  state are kept, and count the drained packets.
* After ``rst_cfg_ni`` rises, the readys are 0 until e4, and an AXI request
  made in the first cycle after the release is accepted at e5. This holds
  for a pulse that falls and rises between two ``clk_cfg_i`` edges too. Every
  port stays disabled until PORT_ENABLE is written, so a flit presented in
  the first cycle after the reset is ignored.

AXI requests across a reset
---------------------------

The readys are 0 while either synchronous reset is asserted, and from c1 of
a configuration reset. A request that waits through both resets is accepted at the later of the two edges above (e4
after ``rst_ni``, e5 after ``rst_cfg_ni``), and then completes normally.



Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - AXI write to a counter and a counted event
     - The clear wins against the count that lands at the same ``clk_i``
       edge (F + 12.8 ns, see Handshakes and timing), and that event is lost.
       Counts landing later are kept.
   * - Read and write of one register
     - Decided by edges. A read whose AR handshake is at or before F returns
       the old value, and a later one the new value, never a mix.
   * - AW, W and AR valid together
     - With nothing pending, all three are accepted at the same edge. The
       read returns the old value, because the write is performed at the
       next edge.
   * - Two heads in one cycle for the same output port
     - One output grant per cycle. The winner takes the lowest free output VC
       of its class with credit (at ``NUM_VCS`` = 2 the one VC of its class).
       The other head waits for a free VC. Which input wins is free, but a
       requesting input is granted within four grants of that output (five
       at the local output). After reset the lowest-numbered requesting
       input wins first.
   * - A tail freeing an output VC and a head wanting it
     - A VC freed by a tail granted at edge *n* can be taken by a head
       granted at edge *n+1* or later.
   * - Two VCs of one input ready in the same cycle
     - One pop per input per cycle, grants and drains alike, chosen round
       robin among the VCs. VC 0 goes first after reset.
   * - PORT_ENABLE bit P cleared while a packet crosses P
     - From the ``clk_i`` cycle after the write edge, output P is down. The
       packet that holds an output VC of P is drained from then on to its
       tail, and the neighbour closes it with an abort tail. ``P_ready_o``
       falls at the next ``clk_i`` edge. Flits accepted before that stay and
       are forwarded or drained by their own outputs, and a packet cut on
       input P gets an abort tail.
   * - PORT_ENABLE bit P set
     - ``P_ready_o`` rises at the first ``clk_i`` edge at which every input
       buffer of P is empty, no packet of P is open and it has been low for
       4 cycles. Output P is up from then on if ``P_ready_i`` is high.
   * - TILE written while traffic flows
     - A head keeps the route computed when it entered staging or the local
       buffer. Heads written later use the new coordinates.
   * - Refill and arrival at one input in the same cycle
     - The refill writes staging. The arrival goes to the SRAM, so its VC
       keeps its order, and its flits leave three cycles later than a
       bypassed flit would.
   * - Arrival and refill of the same VC
     - Cannot meet. An arrival bypasses only when its VC has no flits in the
       SRAM and no refill in flight.
   * - SRAM write and read of one address
     - Never in the same cycle. A word can be read from the edge after its
       write.
   * - A credit for P while output P is down
     - Ignored. Every counter of P holds the full depth.
   * - A flit granted to P and a fall of ``P_ready_i`` before it reaches the
       output register
     - The flit is dropped at the output register, and its credit is
       restored by the full depth. It passed the traversal decoder, so it
       still counts in CORRECTED or UNCORRECTABLE of its input. If it is a
       head, its packet is drained and not counted in DROPPED.
   * - Body or tail at an idle input VC
     - A readable one (clean or corrected) is discarded and counted in
       DROPPED, and no output VC is touched.
   * - Uncorrectable word at an input VC with no open packet
     - Discarded alone and counted once in DROPPED, whatever its type bits
       say. The VC stays idle, so the bodies and tail that follow are
       discarded as strays until the next readable head.
   * - Uncorrectable word inside an open packet (head accepted, tail not
       yet)
     - It ends the packet. The abort tail 0x2FBF_FFFF_FFFF_FFFF leaves in
       its place, the output VC is freed, its credit is returned and it
       counts once in UNCORRECTABLE. The rest of the packet is discarded as
       strays at the idle VC.
   * - Uncorrectable word of a packet that is being drained
     - It ends the drain like a tail, and its credit is returned.
   * - Abort tail due while a flit arrives or the refill register writes
       staging
     - The abort tail waits. It is written in a later cycle with the VC's
       SRAM part empty, no read in flight, a free staging entry, an idle
       refill register and no arrival.
   * - Flit in the cycle before ``P_ready_o`` rises (during or after a
       reset, or while a port is disabled)
     - Ignored. No credit and no count.
   * - Flit in the first cycle with ``P_ready_o`` high after a core reset
     - Accepted and forwarded like any other flit.
   * - Flit in the first cycle after a configuration reset
     - Ignored, because every port is disabled.
   * - AXI request in the first cycle after either reset
     - Held off by its ready and accepted at the fourth ``clk_cfg_i`` edge
       after ``rst_ni`` rises or the fifth after ``rst_cfg_ni`` rises,
       whichever is later. After a core reset pulse between two
       ``clk_cfg_i`` edges alone, it is accepted at c2 (see Core reset).
