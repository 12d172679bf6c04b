=================================
Mesh router tile design review
=================================

The plan in the *Mesh router tile specification* was reviewed against the
requirements before any design work, in three readings: ordinary operation,
limits and mode changes, and budgets. Every finding R1 to R14 came with a
worked failing case, and every one was fixed in the plan. No requirement was
eased. Work that later changed the architecture is reviewed the same way and
added here. L1 to L5 are such later findings, counterexamples of the link
model (specification, section Protocol models), which changed the link rules.
S1 to S5 come from a second reading of the plan against the requirements,
after the first full layout. Each case got a directed test or check that
was run on the design as it stood. Three failed and were fixed at the cause,
and two held. P1 to P11 come from a reading of the new floorplan at
1,852 um (specification, sections Floorplan and Power grid) and the
integration notes by a reviewer who had no part in it, with the macro's LEF
and the kit's track pitches.

F1 to F4 come from a reading of the frozen floorplan (specification, section
Turned macros at the frozen outline) by a reviewer who had no part in it,
with the macro's LEF, the kit's track pitches and the layout data of two
frozen runs: fr1, a full flow whose routing did not close, and fr3, which
had reached placement. Nets and cells were counted on the placed design of
fr1.

C1 to C8 come from a reading of the change to the clock tree's balance
(specification, sections Clock tree and Routed cell budget at the frozen
outline, and ``flow/clock_tree.tcl``) by a reviewer who had no part in it,
with the kit's Liberty and the logs and area counts of runs fr13 and fr14.
The first version of the change (run fr14) sized every delay cell again on
the routed design; C1 to C3 led to the version that only shortens or
removes the delay cells of late leaves (run fr15).

T1 to T15 come from a reading of the change that roots the frozen
floorplan's clock trees at the sinks (specification, sections Tree rooted at
the sinks and Margins to sign-off, and ``flow/clock_tree.tcl``,
``flow/cts.tcl``, ``flow/place.tcl``, ``flow/route.tcl``) by a reviewer who had
no part in it, with the requirements, the kit's Liberty and the logs and
databases of runs fr15 to fr18 and t17. The change as read is the one of
runs fr17, t17 and fr18; run fr19 has the fixes.

Tests are testbench runs (``+test=`` name), the protocol models
(``make model``), the floorplan runs (fp1 to fp4, pr1), the floorplan check
and the flow gate in CI, and the sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - East output without credit. Flits 1 to 3 of a west VC 0 packet bypass
       into a three-entry staging queue, and flit 4 still meets the bypass
       condition and overwrites flit 1.
     - high
     - Bypass only into a free staging entry with no read in flight for the
       VC, otherwise write the SRAM.
     - Pipeline model (staging never overflows, and fails within 4 cycles
       with the rule removed). ``backpressure`` holds east at zero credit in
       mid-packet and closes a full VC, checking order, data and credits.
   * - R2
     - With east blocked, packets to east and then north queue in one VC's
       SRAM region. The north head comes back by refill without header
       correction or route compute and leaves on the east route.
     - high
     - Header correction and route compute at the staging write port, fed by
       the link register or the refill register. Four staging entries per
       VC for full-rate refill.
     - Pipeline model (every staging head carries a route, and fails without
       route compute on refill). ``backpressure`` queues packets to north,
       south, local and east behind a blocked east on one VC and checks that
       each arrives at its own port.
   * - R3
     - Four credits per local VC against a five-cycle credit loop carry 0.8
       flit per cycle on one VC. A local interface depth of 4 limits the
       local output the same way.
     - medium
     - At ``NUM_VCS`` = 2 each local VC has 8 credits, more than the loop,
       so one VC alone carries one flit per cycle. Local interface depth
       ``LOCAL_OUT_DEPTH`` = 8. Allocation prefers a free output VC with
       credit.
     - ``workload`` (``FIGURE output_gbps`` at least 4.375). ``local``
       checks one local VC alone, two VCs and one stream into the local
       output at one flit per cycle.
   * - R4
     - The local output arbitrated only the mesh inputs, so a local-to-local
       head was never granted and blocked its VC.
     - high
     - Full 5x5 crossbar for the local port, the local output arbitrates
       five inputs.
     - ``local`` sends self-addressed packets on both VCs between ordinary
       ones.
   * - R5
     - Clearing east's enable after a packet's head has left drains the
       rest, so the neighbour's VC waits for a tail forever. Enabling again
       in mid-packet forwards headless bodies.
     - high
     - Drain or forward decided at the head and held to the tail. An output
       going down drains the packets that hold its VCs. Bodies at an idle VC
       are discarded and counted. Cut packets are closed with an abort tail.
     - ``enables`` toggles every enable by AXI at random flit positions, and
       ``cfg_reset`` pulses ``rst_cfg_ni`` the same way. Neighbour models
       check whole packets and released VCs.
   * - R6
     - The tile resets its core with neighbours' flits in its buffers. The
       neighbours keep sending into link registers held in reset and later
       overflow its buffers.
     - high
     - Triplicated ``P_ready_o`` and ``P_ready_i``. Senders hold while not
       ready, drain and close cut packets. Credit handling as fixed by L1 to
       L4.
     - Link model with reset and disable in mid-packet. ``core_reset`` and
       ``local`` pulse ``rst_ni`` during sustained traffic, check credit
       balance and send a flit and an AXI request in the first cycle after
       release.
   * - R7
     - A double error turns destination x from 0 to 3 at tile (1, 1), so an
       east input routes back east and is never granted. A corrupted type
       takes a second output VC.
     - high
     - Head or body decided by the input VC's state. Uncorrectable heads and
       U-turns drained and counted.
     - ``errors`` injects single and double errors into heads, bodies, tails
       and check bits, including that case, and checks counters and later
       delivery on the same VC.
   * - R8
     - A pulse on the shared scan enable tree at a clock edge loads scan data
       into all three replicas of many triplets.
     - high
     - ``scan_en_i`` and ``test_mode_i`` triplicated, copy *r* wired only to
       replica *r*. Flops of no triplet, their clock gates and the SRAM
       deselect take the vote of the three copies (see T1).
     - The triplet check on the placed netlist (no buffer of one copy drives
       two replicas of a triplet). ``upsets`` pulses one copy of
       ``scan_en_i`` and of ``test_mode_i`` for a cycle during traffic.
   * - R9
     - A rotated east pair 999.6 um tall starting at y 482.5 ends at
       1,482.1 um, inside the keep-out that starts at 1,412 um.
     - high
     - No rotated macros, and no macro site in the keep-out.
     - Floorplan script (stops on a row or supply below met5 in the
       keep-out), fp1 to fp4 and pr1, the floorplan check in CI and the flow
       gate (no illegal macro).
   * - R10
     - The north pair covers x 45 to 1,045 under the north pins, and a 45 um
       band has 66 met3 tracks for about 140 wires. The clock trunk is
       blocked at the south.
     - high
     - Bands where pins face macros, channels that carry the ports inwards,
       clock pins beside the south port. The 44% outline does not route, so
       the layout uses 1,931 um.
     - fp1 to fp3 (no arrangement routes at 1,651 um), fp4 (outline search),
       pr1 (detailed route with no violation), sign-off routing check.
   * - R11
     - Cell area underestimated. 8,600 scan flops and 3,750 voters alone
       take 282,300 of the 450,000 um2 planned, and the real total is about
       505,000 um2 before four-entry staging.
     - medium
     - Outline derived by the floorplan script from the synthesized area,
       with scan growth and 20% for the tree and repair.
     - First synthesis, fp4 (506,000 to 515,000 um2 placed), the
       utilization figure in the floorplan check in CI.
   * - R12
     - A macro turned by 90 degrees has its met4 bars parallel to the met5
       straps, so no via lands and the macro has no supply.
     - high
     - Macros keep R0, MX, MY or R180.
     - Power grid script, the floorplan check (macro orientation), the flow
       gate (no open supply pin), and the sign-off grid and IR checks.
   * - R13
     - Derates of 0.95 and 1.13 applied to the SRAMs, which have only a
       typical view, fall short of the rule for typical-only cells.
     - low
     - Macros at 0.90 early, 1.10 late and 1.18 late at the slow corner, and
       their figures marked as estimates.
     - Sign-off sdc check (``signoff run --only timing``).
   * - R14
     - One address net to both macros of a pair carries about 60 fF, and no
       kit cell reaches the macros' 0.04 ns transition there.
     - low
     - A driver per macro pin placed by script, and the pins listed as macro
       pins with the reason.
     - Sign-off electrical check on every macro input pin (passes in pr1,
       round 4).
   * - L1
     - The sender's core is reset for one cycle while a head it sent sits in
       the receiver's link register. The receiver keeps ``P_ready_o`` high,
       the sender loads full credits, and the old head's credit then takes
       the counter to 3 with a depth of 2.
     - high
     - ``P_ready_o`` also falls on a falling edge of the voted ``P_ready_i``.
       It first rose only with the input buffers empty and no packet open,
       and since L5 input P is flushed as it falls.
     - Link model. ``backpressure`` and ``registers`` lower a neighbour's
       ready and check that ``P_ready_o`` falls and comes back, and
       ``core_reset`` resets the sender side.
   * - L2
     - The sender is reset for one cycle while a credit is on the wire. It
       sees ``P_ready_i`` still high, so no reload takes place, and the stale
       credit takes the counter past the depth.
     - high
     - Every credit counter of P is held at the full depth while output P is
       down, and arriving credits are ignored. The voted ``P_ready_i``
       register resets to 0.
     - Link model. ``core_reset`` and ``local`` pulse ``rst_ni`` with
       credits in flight and check that no output sends beyond its credits.
   * - L3
     - The sender's own ``P_ready_o`` is still low while the receiver is
       ready. It grants a head that the receiver ignores, and the body is
       then accepted at an idle VC. The head's credit never returns.
     - high
     - Output P is up only when port P is enabled, the voted ``P_ready_i``
       is high and the own ``P_ready_o`` is high.
     - Link model. ``enables`` disables and re-enables a port whose input
       holds flits behind a blocked output, with a neighbour that keeps its
       ready up.
   * - L4
     - The receiver's core is reset for one cycle right after the sender
       granted a head and a body. ``P_ready_o`` is low for two cycles, the
       head is ignored and the body lands at an idle VC.
     - high
     - ``P_ready_o`` stays low for at least 3 cycles once it falls (the
       round trip of the ready, allocation and output registers). The RTL
       uses 4.
     - Link model (fails with a minimum of 2). ``core_reset`` and ``local``
       pulse ``rst_ni`` for a few cycles right after traffic and check that
       no headless body is delivered or counted.
   * - L5
     - A neighbour drops its ready for five cycles while the tile's input
       from it holds flits for a local port that returns no credits.
       ``P_ready_o`` follows the fall and waits for that input to empty,
       which it never does, so output P stays down with it. In 2,000 cycles
       999 heads from the west for the healthy east neighbour were drained
       and 2 flits reached it.
     - high
     - Input P drops what it holds in the first cycle with ``P_ready_o``
       low and returns no credit while it is low. Each VC whose packet
       holds an output VC owes it an abort tail, which stands ahead of the
       VC's buffer and takes no place. ``P_ready_o`` rises after exactly 4
       cycles when port P is enabled, so output P is up within 5 cycles of
       the neighbour's ready coming back. The local input follows the same
       rules.
     - Link model with a receiver whose downstream takes nothing for any
       number of cycles (fails with the old rule). ``enables`` drops the
       east neighbour's ready for five cycles behind a local output without
       credits, ``local`` does the same at the local port, and both check
       the ready, the output and that no head for the port is drained once
       it is up again. Both fail on the RTL before the change.
   * - T1
     - A one-cycle pulse on ``scan_en_i[0]`` during traffic opens the clock
       gates of the flit and staging data registers, and a pulse on
       ``test_mode_i[0]`` deselects the SRAMs. Traffic is corrupted beyond
       what SEC-DED corrects (found by ``upsets``).
     - high
     - The single-copy data registers, their clock gates and the SRAM
       deselect take the majority of the three copies, and scan insertion
       gives a voted enable to every flop outside a triplet. The one shared
       voter of this fix was later split into local voters (S5).
     - ``upsets`` pulses one copy of each test signal in traffic; the
       triplet check holds every flop's scan enable to its copy or the vote.

   * - S1
     - The core of tile A alone is reset while tile B's west VC 0 holds
       60 flits behind a busy output. If B kept its ready high, A would see
       a rise after its reset, load full credits and overwrite B's stored
       flits.
     - high
     - Already in the plan from L1 to L4. B's ``P_ready_o`` follows the fall
       of A's ready, stays low for at least 4 cycles and rises only once its
       input buffers are empty and no packet is open, and A's counters sit
       at the full depth while its output is down. No change. Since L5, B
       drops the 60 flits as its ready falls instead of waiting for them.
     - ``core_reset`` resets the west neighbour's core for ten cycles while
       the west input holds 65 of its flits, and the own core while the
       east neighbour holds 60, checking ready, order and that the sender
       never has more flits out than credits. Passed before and after.
   * - S2
     - A double error hits a stored tail and one flipped bit is a type bit,
       so the tail reads as a body. The VC stays active, the next packet's
       head is carried as a body to the first packet's output, and without
       a next packet the output VC stays held here and downstream. An
       uncorrectable head-tail that reads as a head starts a drain that
       swallows the next good packet.
     - high
     - An uncorrectable word inside an open packet is written as its tail
       and leaves as the abort tail. Outside a packet it is discarded alone,
       and what follows is discarded as strays until the next readable head
       (specification, Uncorrectable words).
     - ``errors`` injects uncorrectable tails, a head-tail, a body and a
       drained tail, each followed by a clean packet on its VC. Failed on
       the design as it stood (the next packet was carried inside the first,
       and a drain swallowed a good packet), passes after the fix.
   * - S3
     - At one input, VC 0 drains a packet whose output is down while VC 1
       streams to another output. If both left in one cycle, two credits
       would be due and the link carries one, so VC 0's sender would lose a
       credit each time and hang after 128.
     - high
     - Already in the plan. A draining VC takes part in its input's VC
       round robin without needing an output, so one flit leaves an input
       per cycle, granted or drained. No change.
     - ``enables`` drains west VC 0 for a neighbour whose ready is low while
       VC 1 streams east from a backlog of its own, checks credits returned
       against flits sent per VC, and checks that the credits alternate
       between the VCs while both hold 8 flits or more. Passed before and
       after. A copy whose VC pointer advances on grants only fails it
       ("west VC 0 popped twice running while VC 1 held 102 flits").
   * - S4
     - One header decoder per input fed all three replicas' route compute
       and tag flops. A transient in it before edge 2 turns a tail into a
       body, or changes a destination, in all three tag replicas alike, so
       no voter sees it.
     - high
     - Each replica has its own header-only decoders (27 in all), and
       synthesis keeps the decoder module whole so that the instances are
       not merged.
     - ``make check-faults`` forces one replica's decoder output for one
       cycle (a tail's type, a head's destination). Both failed on the
       design as it stood and are masked after the fix. The triplet check
       fails on any multi-input cell ahead of two replicas of one bit (1,543
       shared decoder cells on pr2, none on pr3).
   * - S5
     - About 4,000 single-copy data flops took their scan enable from one
       voted net. A transient near its root loads every data flop from its
       scan neighbour, and a quarter of the corrupted words pass as good or
       are miscorrected.
     - high
     - The scan step adds a voter for each unit and bit position (the link
       registers apart), so a voter or a buffer behind it serves one bit of
       any code word. Each data clock gate and each SRAM macro votes the
       copies itself. A transient at a gate's own voter can still reload
       that one word (listed as a weakness).
     - The triplet check (``make check-triplets``) on the layout holds each
       single-copy flop to a voter that serves one bit of each word and
       each data gate to a voter of its own. It failed on pr2 (one voter
       for 3,984 flops and 57 gates) and passes on pr3.
   * - P1
     - The integration notes gave a 1,931 um block with the ports centred at
       965.5 um and the keep-out at 1,731 um. Placed by those figures on the
       1,852 um die, S would sit 39.5 um off centre and the monitor site
       79 um off.
     - high
     - The notes now give the 1,852 um outline, the keep-out at 1,652 um
       and every south group's span from the floorplan stage's own report.
     - Floorplan log of pr4-ring-1851; the floorplan check holds the pin
       sides and the centring in CI.
   * - P2
     - At the west end of the south cluster the test pins and 42 local pins
       face west high, whose own 42 bottom-edge pins also need the south
       band. At x 520 um about 106 wires must run along a 34 um band of
       95 tracks.
     - high
     - The demand is now in the channel table. The trial route's last
       overflow (231 tracks) lies there, and detailed routing clears it.
     - pr4-ring-1851 routes with no violation; sign-off routing and DRC
       (so-pr4).
   * - P3
     - Assuming VPWR and VGND straps interleaved at half the 40.48 um pitch,
       the row pieces in the 30 um side bands beside the corner macros are
       crossed by one net's strap only, so the other net's rails there
       would be open.
     - high
     - No fault: the grid script places both nets' straps so that every
       row piece reaches both. The floorplan stage's grid check reports
       every shape of both nets connected.
     - ``check_power_grid`` in the floorplan stage; sign-off grid and LVS
       (so-pr4).
   * - P4
     - met4 straps that stop at a macro's edge can land on its edge pins:
       north low ``din0[15]`` lies under the strap at x 879.6 to 881.2 um.
     - medium
     - The macro grid stops the core straps 2 um from each macro (its
       halo), so no strap reaches a pin.
     - Sign-off DRC and LVS (so-pr4).
   * - P5
     - North pins at 2.76 um and south pins at 1.84 um, both centred at
       926 um, put facing pins of abutted tiles up to 72 um apart. The
       specification also gave the north order for every port.
     - medium
     - The north port now uses the south port's 1.84 um pitch, and the
       specification states the partner order on the south and west edges.
     - Pin positions in the floorplan log of pr4-ring-1851
       (``north_in_flit_i[0]`` at 781.54 um, ``south_out_flit_o[0]`` at
       781.56 um before snapping).
   * - P6
     - The specification and the notes gave different south orders, the
       specification called the whole south cluster clear of the side
       macros, and it counted 42 test pins where there are 22.
     - medium
     - One order (test, local, clocks, S, AXI, scan outputs) in both
       documents, the claim and the count corrected.
     - Document change only.
   * - P7
     - The IR estimate used 1,909 um straps, 34.0 ohm and 47 straps a net
       of the 1,931 um die.
     - medium
     - 1,830 um, 32.6 ohm and 45 straps now; the result stays near 7 mV.
     - Sign-off IR on the layout (so-pr4).
   * - P8
     - The routed utilization is 37.2% on a 1,852 um die against 44% on
       1,703.48 um.
     - high
     - None in the floorplan: the frozen outline does not route with the
       eight macros (specification, Floorplan). Listed as missed.
     - fp5-frozen-outline.
   * - P9
     - With top edges snapped for the met4 pins, the macros' met3 side pins
       stand 0.07 to 0.23 um off the met3 tracks.
     - low
     - No change: detailed routing reaches every pin with a jog.
     - pr4-ring-1851 routes with no violation.
   * - P10
     - The routing adjustments behind the track counts were not stated, and
       the top row's channels were missing from the table.
     - low
     - Both added.
     - Document change only.
   * - P11
     - The text gave bands of 80 and 40 um and 40 um under the keep-out
       against 81.1, 34.0 and 43.5 um in the macro table, and described
       macro pins on two edges where the LEF has used pins on four.
     - low
     - Text corrected.
     - Document change only.
   * - F1
     - The first and last via along each supply bar of a turned macro stand
       1.36 um in from the macro's sides, where only the ground bar
       reaches. The supply bar starts 4.76 um in, so on west high the bottom
       supply bar (y 45.22 um) spans x 44.78 to 432.76 um, and its vias at
       x 42.18 and 435.36 um land on the macro's met4 obstruction. Of the
       11 vias along a supply bar 9 land on it. The detailed route of fr1
       keeps these 24 met4 shorts of ``VPWR`` on the six turned macros
       through every call and does not close. The grid check passes, since
       the other vias connect every bar, and the flow gate and the
       floorplan check look only for the strap.
     - high
     - Fixed: the vias of each bar start and end half a via inside that
       bar's own ends (1.36 um from the macro's sides for ground, 4.76 um
       for supply). The flow gate and the floorplan check fail on a supply
       via inside a turned macro that does not stand on one of its bars.
     - Detailed route report of fr1 (24 shorts on met4 between ``VPWR`` and
       a turned macro, the first at x 41.38 to 42.98 um, y 44.63 to
       45.81 um). The floorplan check fails on fr1's placed design with 24
       vias off their bars and passes on fr4's. fr4 and fr5 route with no
       short at a macro.
   * - F2
     - Drivers of turned macros' side pins stand farther than the 20 um
       that the specification gave then. In fr1 the drivers of north high
       ``addr1[4]``, ``addr1[5]`` and ``addr1[7]`` stand 20.7, 21.9 and
       28.6 um from their pins, and ``addr1[6]`` is driven by a repair buffer 32.9 um
       away. These four pins lie 0.68 um apart on the macro's east edge. In
       fr3 west high ``din0[5]``, ``din0[9]``, ``din0[10]`` and
       ``din0[17]`` have their drivers 21.2 to 26.4 um away. The place stage
       only prints the count, and it measures each driver to its own load,
       so a pin behind a repair buffer is not counted. The ring's placement
       had none.
     - medium
     - Fixed: drivers of pins that share a row on a macro's side stand one
       behind the other, each a cell width further out. The place stage
       fails on a macro input pin whose driving cell, driver or repair
       buffer, stands beyond 25 um.
     - Place logs of fr1 (3 drivers beyond 20 um) and fr3 (5). fr4 failed
       the check, then set at 20 um, with two drivers at 20.7 and 24.4 um
       before the stepping was limited to the sides, and passed with none
       after. The ring's placement is unchanged by the rule, byte for byte.
   * - F3
     - The bottom row takes the nearest turned site below the 40 um band
       that the settings ask for, so its macros stand at y 39.59 um, 28.7 um
       above the core. In front of south low (x 651.4 to 1,048.9 um) the
       placer puts 447 cells, and 263 nets leave this band sideways, 115 at
       its west end and 150 at its east end, within 39.6 um of the die
       edge. They include every S pin, the clock and reset pins, and five of
       the eight clock root trunks for 280 to 390 um each. The global route
       of fr1 peaks at 144% near (648.6, 27.6) um, and 20 of the 21 signal
       violations of its last detailed route lie at x 634 to 675 um and y 3
       to 44 um (``south_out_flit_o[57]`` shorted to
       ``south_out_flit_o[58]`` at (651.5, 39.5) um). The specification
       counts the crossings of the macro rows but not of this band.
     - high
     - Fixed: the bottom row takes the nearest turned site above (y
       53.19 um, a 42.3 um band). Cells were not kept out of the band: a
       partial placement blockage of 20% or 50% in front of the bottom and
       top macros raised the trial route's overflow (run fp6, t4 and t5).
     - Route log and congestion report of fr1. The same count on the
       ring's placement gives 290 nets out of a 44.9 um band, and that
       layout routed with no violation. fr4 and fr5 leave no violation in
       the band.
   * - F4
     - The sections Keep-out, Pins and Power grid give the ring's figures
       only. In the frozen floorplan the keep-out starts at 1,502 um, not
       1,652 um, the ports are centred at 851 um, not 926 um, the south
       cluster runs from 318.8 to 1,247.1 um, not 394 to 1,322 um, and the
       met5 straps are 1,680.8 um long with 41 a net, not 1,830 um and 45.
       No core met5 strap lands on a turned macro, whose supply comes only
       through its bar straps, and the IR estimate does not cover these.
     - low
     - Fixed: the specification, section Turned macros at the frozen
       outline, gives the frozen floorplan's keep-out, pins and straps, and
       the drop along a bar strap fed from one side (about 3.5 mV at its far
       end, 8 mV with the current drawn there).
     - Floorplan log of fr1 (macro placement, south edge groups, bar
       straps). Document change only.
   * - C1
     - Sizing every delay cell towards 0.40 ns before the latest leaf pulls
       leaves that were inside the band out of it. A gate leaf behind a
       ``clkdlybuf4s50`` at 0.10 ns before the latest takes a
       ``clkdlybuf4s25`` (0.595 against 1.051 ns at ss, derated) and lands
       0.556 ns before it; with other leaves 0.05 ns after the latest the
       balance alone spreads 0.68 ns against the 0.6 ns target.
     - high
     - Fixed: only a delayed leaf that arrives after the latest undelayed
       leaf changes, towards 0.20 ns before it, and leaves in the band stay.
     - fr15's finish report: core skew 0.506 ns (0.669 ns on sign-off's
       extraction, over the target for the reason of C5 and Clock tree)
   * - C2
     - On the routed design a delay cell of another size has another width
       (1.84, 3.68 or 4.14 um), so each resize routes its trunk net again:
       the first routed balance of fr14 routed 2,575 nets again, 2,115 of
       them trunk nets, against 3 in fr13, and its second round changed 51
       leaf buffers and stopped without converging.
     - medium
     - Fixed: on the routed design only late delayed leaves change (C1).
     - fr15's route log: 1,345 late leaves shortened, 2,442 nets routed
       again in the first routed round, 100 in the second
   * - C3
     - A delayed leaf within 0.207 ns of the latest cannot get back under it
       with the smallest delay cell, and the choice fell back to that cell
       unreported, leaving the leaf up to 0.257 ns late and outside the
       reference.
     - medium
     - Fixed: such a leaf loses its delay cell, and the balance prints the
       cells added, shortened and removed.
     - fr15's route log (one removed on cfg_clk), rel-1.2 (3 on core_clk)
   * - C4
     - The stated cause was wrong: fr14's tree and global route databases
       equal fr13's, so no delayed leaf set the reference before routing.
       The delay cells are sized on estimates in which their own new nets
       have no route yet, and the overshoot shows only on the routed wires.
     - medium
     - Fixed: the specification and the code comment give this cause, and
       the routed balance (C1) is what acts on it.
     - fr13 and fr14 route logs; document change
   * - C5
     - With a tolerance of 0.05 ns a delayed leaf may stand after the
       latest, at 3.54 ns where fr13's latest undelayed leaf is at about
       3.49 ns, over the 3.5 ns insertion target.
     - medium
     - Fixed: a late delayed leaf is held to the latest undelayed leaf with
       no tolerance. The tolerance stays for the cells added before routing.
       The frozen tree's latest undelayed leaf is itself at 3.80 ns, so the
       insertion target is still missed there.
     - fr15's finish report (3.799 ns)
   * - C6
     - The ring floorplan uses the same procedures, and release 1.1's figures
       were made without the change.
     - medium
     - The ring was rebuilt with the change for release 1.2, where it removed
       3 late delay cells.
     - rel-1.2: core skew 0.381 ns and insertion 3.336 ns on sign-off's
       extraction
   * - C7
     - The routed budget column did not add up (686,554 against 686,566),
       the slew row matched neither stage, the netlist row held 25,268 um2 of
       repair growth, the cuts named margins that were already in the
       figures, and the gate copy saving is an upper bound.
     - low
     - Fixed: the table takes the final column of fr13 with the repair growth
       on a row of its own, the cuts say none where none is made, and the
       saving is given as 20,900 to 24,900 um2.
     - Document change
   * - C8
     - Wording: the turned macro text cited runs fr8 to fr12 where fr12 made
       the change, the heights table's bottom row did not match the macro
       table, and the text said the routed sizing ran once where it runs
       twice.
     - low
     - Fixed in the specification.
     - Document change

   * - T1
     - A split branch node that gets a single driver below it makes an
       empty half and a full one, and its main inverter drives nothing:
       ``cfg_clk``, with 16 groups of 3 or 4 leaf drivers, had 52 to 54
       unloaded ``clkinv_16`` in fr17, t17 and fr18, each on the trunk rule
       of nothing, and the hand-off clock report would list them as trunk
       nets without the rule.
     - high
     - Fixed: a node splits only into halves that both hold drivers.
     - fr19's tree stage (no unloaded inverter)
   * - T2
     - A root trunk had no length bound. Root to group middle was up to
       1,374 um (fr17) and 1,284 um (t17), and on the global routes the root
       buffers reached 0.648 and 0.657 ns of slew, over the 0.6 ns clock
       limit, with nothing in the flow to mend it.
     - high
     - Fixed: a group's first node stands at most 1,000 um from the root
       (``clock_root_reach``), and the branch inverter drives the rest.
     - fr19: 0.537 ns at the root buffers on the global routes
   * - T3
     - The insertion budget was not met on the global routes: every level of
       t17 was over its load bound and delay budget (entry 0.486 pF, root
       0.434 pF, first branch 0.544 pF), 3.812 ns in all. The placement
       estimates price the double-width trunks at about two thirds of what
       the global routes and the extraction give.
     - high
     - The budget is rebuilt on the global routes, and the specification
       states where the tree misses it. Not closed: see the run record.
     - t17, fr19 global routes; runs/fp8-frozen-root.rst
   * - T4
     - The measured column came from fr17, whose pins stand where the same
       section rejects them, mixed a report before repair with one after it,
       and gave a port row that was never measured.
     - medium
     - Fixed: the column is fr19's, from one report, and the port's driving
       cell is counted apart.
     - Document change
   * - T5
     - The root balance probed every branch inverter's rising output. At the
       second level that rise comes from the clock's falling edge, 6.4 ns
       later, so it always won, and the last level was never seen: the root
       buffers were matched on the wrong transition.
     - high
     - Fixed: the probes are the clock inputs of the leaf drivers and delay
       cells below each root buffer, which see the rising edge, and a root
       buffer without probes is left alone.
     - fr19: 567 delay cells at the tree stage against 1,887 in t17 on the
       same placement, skew 0.424 ns against 0.476 ns
   * - T6
     - The root was taken after the leaf buffers had taken the free
       registers, so each leaf buffer counted as one sink and the root stood
       65 to 75 um south of the registers' centroid.
     - medium
     - Fixed: the root is taken before the leaf buffers, over every final
       sink.
     - fr19: root at (807, 817) um
   * - T7
     - The reason given for padding the registers in global placement did
       not hold: the registers that legalization moved were in the south-west
       quarter of the runs with the pins moved (fr16, fr17). With the pins
       where they are, t17 moved none by more than 100 um without padding,
       and fr18 with padding moved 10, for 8.3% more wire length.
     - medium
     - Fixed: the padding is a trial setting and is off.
     - fr19 (placement of fr15)
   * - T8
     - Sizing a root buffer on the routed design changes a pin on the entry
       and on a trunk of up to 1.4 mm, and both routed wires are taken up
       again (as in C2).
     - medium
     - Fixed: root buffers keep their size on the routed design.
     - fr19's route log
   * - T9
     - The polarity was right, but its check assumed which cells invert, and
       the pin-rooted tree had none. The reports count only rising-edge
       registers, so a register on the wrong edge would drop out unseen.
     - low
     - Fixed: the tree stage fails where a register's or macro's rising
       clock arrival comes half a period late. An inverter put in front of a
       leaf buffer on t17's database made it fail.
     - fr19's tree stage; the failing case in runs/fp8-frozen-root.rst
   * - T10
     - The layout picture coloured the entry inverters and root buffers by
       their neighbours' unit.
     - low
     - Fixed in ``flow/picture.py``.
     - fr19's picture
   * - T11
     - The ring's pin drivers took their reference arrival through a new
       expression that failed on an empty or infinite arrival where the old
       one skipped it.
     - low
     - Fixed: without probes the reference is taken as before.
     - The release run on the ring
   * - T12
     - The probe walk followed cell names, so a repair buffer on a root net
       would cut it short, and a root buffer without probes was stepped down
       every round.
     - low
     - Fixed with T5: the walk follows the inverters by cell, and a driver
       without probes is skipped.
     - Code change
   * - T13
     - The tree report on the global routes came before the delay cells'
       nets had routes (712 nets without one in fr17), and left out
       ``cfg_clk``.
     - low
     - Fixed: the report follows the last incremental global route and
       covers both clocks.
     - fr19's route log
   * - T14
     - Wording: the trunk rule paragraph and the results table fell under
       the new margins heading, "below" for "above", "three levels, each
       splitting four ways" for split nodes, fr17's congestion given for
       fr16 too, runs cited without records, a stale routed budget, and
       settings comments that disagreed with the specification.
     - low
     - Fixed in the specification and the settings.
     - Document change
   * - T15
     - The worst path report stopped on a path from an input port
       (STA-2200) and sat under the area heading of the make include.
     - low
     - Fixed: a port start has no launch latency and no place, and the
       rule has a heading of its own.
     - fr15's report with 3,000 paths ran to its end; none of them starts
       at a port, so the port case itself was not run

The floorplan was the highest risk, and it is the one requirement missed.
No arrangement of the eight upright macros routes at the 44% outline: three
at 1,651 um (fp1 to fp3) and three more at the frozen outline of
1,703.48 um (fp5-frozen-outline) overflowed. With turned macros the frozen
outline routes with no violation (fp6, after F1 to F3 were fixed), and with
the trunks routed first and the limits mended as an ECO its repairs converge
(fp7), but its clock tree misses skew and insertion delay there, so the
layout stays at 1,852 um (fp5), at 36.2% routed (rel-1.2).
