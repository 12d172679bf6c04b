=================================
Mesh router tile design review
=================================

The plan in the *Mesh router tile specification* was reviewed against the
requirements before any design work, in three readings: ordinary operation,
limits and mode changes, and budgets. Every finding below came with a worked
failing case, and every one was fixed in the plan. No requirement was eased. Work that later changes the
architecture is reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - East output without credit. Flits 1 to 3 of a west VC 0 packet bypass
       into a three-entry staging queue, and flit 4 still meets the bypass
       condition and overwrites flit 1.
     - high
     - Bypass only into a free staging entry with no refill in flight for the
       VC, otherwise write the SRAM.
     - Pipeline model (staging never overflows). ``test=blocked_output``
       holds an output at zero credit for 10 cycles in mid-packet and checks
       order, data and credit balance.
   * - R2
     - With east blocked, packets to east and then north queue in one VC's
       SRAM region. The north head comes back by refill without header
       correction or route compute and leaves on the east route.
     - high
     - Header correction and route compute at the staging write port, fed by
       the link register or the refill register. Four staging entries per
       VC for full-rate refill.
     - Pipeline model. ``test=refill_routes`` queues packets to several
       outputs behind a blocked output and checks that each arrives at its
       own port.
   * - R3
     - Four credits per local VC against a five-cycle credit loop carry 0.8
       flit per cycle on one VC. A local interface depth of 4 limits the
       local output the same way.
     - medium
     - Loop derived in the specification, one local VC alone stated at 0.8
       flit per cycle, local interface depth 8, traffic spread over VCs,
       allocation prefers a free output VC with credit.
     - ``test=workload`` (``FIGURE output_gbps`` at least 4.375).
       ``test=local_single_vc`` checks the stated 0.8 rate.
   * - R4
     - The local output arbitrated only the mesh inputs, so a local-to-local
       head was never granted and blocked its VC.
     - high
     - Full 5x5 crossbar for the local port, the local output arbitrates
       five inputs.
     - ``test=self_addressed`` sends a self-addressed packet, then ordinary
       packets on the same and another VC.
   * - R5
     - Clearing east's enable after a packet's head has left drains the
       rest, so the neighbour's VC waits for a tail forever. Enabling again
       in mid-packet forwards headless bodies.
     - high
     - Drain or forward decided at the head and held to the tail. An output
       going down drains the packets that hold its VCs. Bodies at an idle VC
       are discarded and counted. Cut packets are closed with an abort tail.
     - ``test=enable_toggle`` toggles every enable by AXI at random flit
       positions, and ``test=config_reset`` pulses ``rst_cfg_ni`` the same
       way. Neighbour models check whole packets and released VCs.
   * - R6
     - The tile resets its core with neighbours' flits in its buffers. The
       neighbours keep sending into link registers held in reset and later
       overflow its buffers.
     - high
     - Triplicated ``P_ready_o`` and ``P_ready_i``. Senders hold while not
       ready, drain and close cut packets, and reload their credits when
       ready rises.
     - Link model with reset and disable in mid-packet. ``test=core_reset``
       pulses ``rst_ni`` during sustained traffic, checks credit balance and
       sends a flit in the first cycle after release.
   * - R7
     - A double error turns destination x from 0 to 3 at tile (1, 1), so an
       east input routes back east and is never granted. A corrupted type
       takes a second output VC.
     - high
     - Head or body decided by the input VC's state. Uncorrectable heads and
       U-turns drained and counted.
     - ``test=ecc_inject`` injects double errors into heads, bodies and
       tails, and checks the counters and later delivery on the same VC.
   * - R8
     - A pulse on the shared scan enable tree at a clock edge loads scan data
       into all three replicas of many triplets.
     - high
     - ``scan_en_i`` and ``test_mode_i`` triplicated, copy *r* wired only to
       replica *r*.
     - The triplet check queries the netlist so that no buffer of one copy
       drives two replicas of a triplet. A gate-level run,
       ``test=scan_en_pulse``, forces a pulse on one copy during traffic.
   * - R9
     - A rotated east pair 999.6 um tall starting at y 482.5 ends at
       1,482.1 um, inside the keep-out that starts at 1,412 um.
     - high
     - No rotated macros. Three rows of sites, with the keep-out's site left
       to logic.
     - Floorplan script and the floorplan check in CI (no macro in the
       keep-out, spacing held), and no illegal macro at global placement.
   * - R10
     - The north pair covers x 45 to 1,045 under the north pins, and a 45 um
       band has 66 met3 tracks for about 140 wires. The clock trunk is
       blocked at the south.
     - high
     - Bands of 110 um where pins face macros, gaps that carry the ports
       inwards, clock pins at a gap.
     - Global route without overflow in the bands and gaps, then detailed
       route without violations (sign-off routing check).
   * - R11
     - Cell area underestimated. 8,600 scan flops and 3,750 voters alone
       take 282,300 of the 450,000 um2 planned, and the real total is about
       505,000 um2 before four-entry staging.
     - medium
     - Area per unit from Liberty areas. Outline set from the measured area
       at RTL freeze, about 580,000 um2 and 1,700 um on a side.
     - First synthesis area report with the tap count, and the utilization
       check in CI.
   * - R12
     - A macro turned by 90 degrees has its met4 bars parallel to the met5
       straps, so no via lands and the macro has no supply.
     - high
     - Macros keep R0, MX, MY or R180.
     - Power grid script, the supply check in CI, and the sign-off grid and
       IR reports per macro.
   * - R13
     - Derates of 0.95 and 1.13 applied to the SRAMs, which have only a
       typical view, fall short of the rule for typical-only cells.
     - low
     - Macros at 0.90 early, 1.10 late and 1.18 late at the slow corner, and
       their figures marked as estimates.
     - ``signoff run --only timing``, its sdc check.
   * - R14
     - One address net to both macros of a pair carries about 60 fF, and no
       kit cell reaches the macros' 0.04 ns transition there.
     - low
     - A driver per macro pin placed by script, and the pins listed as macro
       pins with the reason.
     - Sign-off electrical check on every macro input pin.

The floorplan at the 44% outline remains the highest risk. If the eight
macros cannot be arranged at 44% after three distinct attempts, the smallest
outline that routes is recorded with its figures.
