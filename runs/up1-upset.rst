==========================================
up1-upset: replica upsets in every triplet
==========================================

The *Mesh router tile specification*, section Triple modular redundancy,
states two repairs for every triplet. An ungated triplet writes the voted
value back every cycle, and the gate of replica *r* of a gated group is
forced open for one cycle when voter *r* sees a disagreement anywhere in its
group. The *Mesh router tile interface*, section Triplicated signals, adds
that the next edge repairs a difference between the copies of an output.
Nothing tested either repair. The bench's ``upsets`` run disturbs the link
copies at the pins and ``make check-faults`` forces one header decoder, but
no run flips a replica flop inside the block.

We wrote ``make check-upsets``, which flips one replica of one flop at a time
during bench runs. Both repairs give the same bound: the flipped replica
must agree with the other two after the next edge of its own clock.

The test
========

``tests/upset.py`` copies the RTL into the work folder, and a second copy
with every module renamed, which is the unflipped design. The harness
(``tests/upset_tb.sv``) compiles the bench's files unchanged, with
``mesh_router_tb`` as ``bench`` and the unflipped copy beside it, fed from
the pins of ``bench.dut``. Probes (``tests/upset_probes.sv``) are bound
into every ``tmr_reg`` and ``reset_sync`` of both copies.

* The list of flops is built at run time. A short run lists every probed
  triplet with its width, gating, reset and clock. The clock is told by the
  edges that the probe counts, and every flop must fall into exactly one
  class of the table below.
* A plan per bench run and seed holds one upset of each class, clock and
  gating, the gated ones made only while the replica's own enable is low.
  A seeded sample of all replica bits follows, and then upsets that wait for
  the release of ``u_reset_core``, ``u_reset_readout`` and
  ``u_reset_registers``. Each of these is made in the first cycle after the
  release, on the synchronizer's last stage or on a triplet that it resets.
* The sample waits 1 to 8 core cycles with a flit or an AXI request on the
  pins and no reset active. It then inverts one bit of one replica register
  at 25 to 80% of the core period after an edge. The register keeps the
  value until its next load, as after an upset.
* After the next edge of the flop's clock the replica must agree with the
  other two, and all three must equal the unflipped copy's. Both copies'
  outputs are compared 1 ps before each core edge, a triplicated output by
  its vote and every other output exactly. Every run must end in
  ``BENCH PASS``. The bench's own allowance for an upset copy
  (``test_upset_copy``) is set for that replica until the next edge only, so
  the bench fails a pin copy that stays wrong longer.
* A replica still wrong after that edge is reported at once. A gated replica
  whose enable was low and whose gate did not open fails as "gate not forced
  open", and any other as "not reloaded with the voted value". The test
  follows it for 16 edges and then repairs it, so the next upset starts from
  a whole triplet.

================================ ======== ==== ============== =====================
Class                            Triplets Bits Gating         Clock
================================ ======== ==== ============== =====================
route compute (staging tags)     48       336  gated          core
input pointers and control       5        337  ungated        core
VC and switch allocation         30       101  both           core
credit counters                  5        72   ungated        core
output VC state                  5        10   ungated        core
link registers and readiness     30       70   ungated        core
error counters                   27       270  both           core
port status                      1        10   ungated        core
configuration registers          6        48   both           configuration
reset synchronizer last stages   4        4    free           core, configuration
================================ ======== ==== ============== =====================

That makes 1,258 bits in 161 triplets and synchronizers, and 3,774 replica
flops. The first stages of the synchronizers are not flipped.

Results
=======

``make check-upsets`` is a step of ``make test``. It runs ``workload``,
``core_reset`` and ``cfg_reset`` with seed 1 and a sample of 60 per run.
``make check-upsets-campaign`` is a step of ``make signoff``. Its first run
is ``workload`` over 16,000 cycles, which flips every replica of every bit
once in random order. The other runs then take a sample of 150 on seeds 1
to 3: ``core_reset``, ``cfg_reset``, ``errors``, ``upsets``, ``enables``,
``backpressure``, ``registers`` and ``local``.

============================== ========== ======= ============== ============= =========
Target                         Bench runs Upsets  Gate closed    After release Time
============================== ========== ======= ============== ============= =========
``check-upsets``               3          249     116 of 118     27            26 s
``check-upsets-campaign``      27         8,199   4,100 of 4,275 147           4 min 9 s
============================== ========== ======= ============== ============= =========

Every upset in both targets was repaired at the next edge of its clock.
That is a core edge, or a configuration edge for the configuration registers
and three of the synchronizers. Every triplet then equalled the unflipped
copy, no output differed in any cycle, and all 30 runs ended in
``BENCH PASS``. The campaign's classes::

  class                            flops  bits upsets  gated closed  core   cfg reset  edges to recovery
  route compute                       48   336   2100   2100   1954  2100     0     8  1
  input pointers and control           5   337   2113      0      0  2113     0     0  1
  VC and switch allocation            30   101    659    287    268   659     0    12  1
  credit counters                      5    72    456      0      0   456     0     1  1
  output VC state                      5    10     89      0      0    89     0     2  1
  link registers and readiness        30    70    463      0      0   463     0     8  1
  error counters                      27   270   1713   1588   1585  1713     0    25  1
  port status                          1    10     96      0      0    96     0     2  1
  configuration registers              6    48    383    300    293     0   383    37  1
  reset synchronizer last stages       4     4    127      0      0    48    79    52  1
  ...
  UPSET CHECK PASS: 8199 upsets, each replica back with the other two at its next edge, no output changed

Of the 147 upsets after a release, 45 followed the core release, 45 the
readout release and 57 the configuration registers' release. Among them,
52 hit a synchronizer's last stage and 43 a gated triplet with its gate
closed. A lone wrong copy at an output pin was counted in 76 cycles of the
run that flips every bit and in 0 to 8 cycles of each other run, always in
the cycle of an upset of that replica, which the bench allows until the
next edge.

Bad designs
===========

``make check-upsets-bad`` runs the ``workload`` run of ``check-upsets`` on
two patches of a copy of the RTL in ``tests/cases``. It passes only when the
test fails on each one for its own reason.

================================ ================================================= ==============================================
Patch                            Change                                            Outcome
================================ ================================================= ==============================================
``upset_feedback_cut.patch``     replica 0 of every ``tmr_reg`` reads its own flop fails: the first late replica is replica 0 of
                                 instead of voter 0                                ``g_output[1].u_grant_hold`` (ungated, holding),
                                                                                   then replica 0 of a gated ``u_held`` whose gate
                                                                                   opened and reloaded its own value
``upset_gate_not_forced.patch``  a disagreement no longer opens the replica's gate fails: 37 of 40 gated upsets left after the
                                                                                   next edge, 17 of them still wrong 16 edges later,
                                                                                   no output changed
================================ ================================================= ==============================================

Without its feedback, replica 0 drifts. The crossbar select and the flit
register load come from voter 0, which the patch replaces by replica 0's own
flop, so the drift reached the flit pins and the bench lost a flit at the
south output in cycle 47, three cycles after the second late upset. Neither
patch changes a run without upsets: both pass ``workload``, ``core_reset``
and ``cfg_reset`` of the bench.

A check that cannot run fails. We saw the test fail on a missing simulator,
on a time-out of one run (3 s), on probes that bind to nothing (empty flop
list), on a class that matches no flop, on an unparsed ``UPSET`` line and on
a plan that names a flop that does not exist. The first campaign also ran
``latency``, whose single packets left too few busy cycles, and it failed on
"the run ended after 87 of 164 upsets" on each seed. The campaign now leaves
``latency`` out, and ``saturate``, which counts for 75,000 cycles. A flop in
no class and a plan line that is not understood are rejected too, but we did
not provoke them.

Time
====

The fixed seed takes 26 s in ``make test`` and the bad designs 18 s. The
campaign takes 4 min 9 s. Each runs one simulation at a time
(``UPSET_JOBS``), and a simulation keeps up to two threads busy.

What this shows and what it does not
=====================================

* Every replica flop of every triplet, in both clock domains, is reloaded
  from its voter at the next edge, through the forced gate opening where the
  gate is shut. One upset at a time leaves every flit, every AXI response
  and every register read as in the unflipped design.
* It is simulation of the RTL with the kit's functional cell models and
  unit delays, not of a netlist, and on the bench's stimulus only.
* Upsets are made between 25 and 80% of the period after an edge. One that
  lands too close to the next edge for the disagreement to reach the gate
  latch or the flop's setup is not modelled, and a real flop could then take
  one edge more.
* Only one replica of one flop is wrong at a time. Two upsets in one
  triplet, or one in each of two triplets that feed each other in the same
  cycle, are not tried.
* Transients on voter outputs, clock gates, resets and the single-copy data
  are outside this test, and so is the first stage of each synchronizer
  chain. Voter 0 of several triplets also drives single-copy logic (the
  crossbar select, the flit register load, the SRAM addresses), so a
  transient at such a voter is not masked. We forced voter 0 of the east
  output's ``u_grant_hold`` to another input for one cycle by hand, and the
  bench lost a flit.
