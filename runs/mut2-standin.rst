=======================================================
mut2-standin: an own check in place of the mutant proof
=======================================================

The mutant bars of sign-off are 26 of 30 mutants over all modules and 14 of
20 in control logic, and the benches catch 13 and 13 (so-mut1). The command
would set aside a mutant that changes no output by a proof, but that proof
does not finish on this design. In ``mutants/mutants.csv`` every one of the
24 survivors has the verdict ``survived`` with an empty ``run`` column, and
no mutant is set aside::

  fail all: 43.333 % (at least 85), 13 of 30 caught (0 others proved equivalent)
  fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The bench may not look inside the block (sign-off's bench rules), so a bench
of the command cannot watch the voters. We wrote the smallest check that
can, ``make check-mutants``, and keep the bars open on the pending list with
``tool:`` reasons.

The check
=========

``check-mutants`` runs the command's mutant check alone
(``signoff run signoff/mesh_router.toml --only mutants``) into
``build/mutants/draw``. The command writes the mutated design there as one
flat netlist, ``mutants/mutated.v``, which holds every mutant of the draw
behind the plusarg ``+signoff_mutant=N``. For each survivor of
``mutants.csv``, ``tests/mutants.py`` runs every bench run of design.json in
the simulator with that netlist under the bench as ``dut`` and a copy of the
RTL with every module renamed beside it, fed from the same pins. Bind
modules (``tests/mutant_probes.sv``) follow the three inputs of every voter
cell, the enable of every clock gate and both ports of every SRAM macro in
both copies, and the harness compares them and every output pin 1 ps before
each rising core edge.

A survivor passes when, in some cycle, a voter of the mutant sees one replica
disagree with the other two while the same voter of the unmutated design
sees all three agree, and no output differs in any cycle, valid or not. A
survivor whose only difference is extra clock gate openings, with every voter
input and SRAM port equal to the unmutated design's in every cycle, passes as
power only. Anything else fails, and is listed:

* never reached, a gap in the stimulus
* changes an output, a gap in the bench's checks

The unmutated RTL is also run against itself under the same harness and must
show no difference. A run without its summary line or without
``BENCH PASS``, a missing simulator, a missing ``mutants.csv`` or netlist,
a line of the table that is not understood and a survivor number that the
netlist does not hold each fail the check. We saw it fail on a missing
simulator, a missing table, a verdict it does not know, a netlist with 10
mutants and a build without the cell models, in which no run gave a result.

The draw is deterministic. Four runs of the command on this RTL gave the
same ``mutated.v`` byte for byte and the same verdict for every mutant. Only
the run named as catching three of the caught mutants (17, 95 and 100)
varied, because the runs go in parallel.

Results
=======

All 11 bench runs passed on every survivor, 97,450 cycles each. "Split" is
the number of cycles in which a replica of a voter disagreed with the other
two, summed over the runs, and the replica named is the odd input of the
first such voter (r0 to r2, input a of the voter is replica 0).

====== ======= ================================================================ ====== ============= =================
Mutant Draw    Module and the voter that saw it                                 Split  Outputs equal Verdict
====== ======= ================================================================ ====== ============= =================
0      all     ``switch_alloc``, ``g_input[1].u_flags``, r2                     9,349  yes           reached, outvoted
1      all     ``tmr_voter`` pin B, east tag, r1                                97,450 yes           reached, outvoted
6      all     ``reset_sync``, ``u_reset_registers``, r2                        97,426 yes           reached, outvoted
8      all     ``error_counters``, counter 4 saturation                         0      yes           never reached
9      all     ``tmr_reg``, counter 12 bit 0, r2                                59,834 yes           reached, outvoted
10     all     ``link_rx`` decode, west tag, r1                                 32,571 yes           reached, outvoted
11     all     ``link_rx``, south flit register gate                            0      yes           power only
12     all     ``output_port``, ``u_output_west.u_busy``, r1                    72,031 yes           reached, outvoted
16     all     ``switch_alloc``, ``u_output_south.u_busy``, r1                  26     yes           reached, outvoted
18     all     ``tmr_voter`` pin C, east tag, r2                                97,450 yes           reached, outvoted
20     all     ``switch_alloc``, ``g_input[3].u_flags``, r0                     124    yes           reached, outvoted
21     all     ``switch_alloc``, ``g_input[3].u_flags``, r2                     3,090  yes           reached, outvoted
22     all     ``mesh_input`` header, east tag, r1                              8,394  yes           reached, outvoted
24     all     ``switch_alloc``, ``g_output[0].u_grant_hold``, r2               20,547 yes           reached, outvoted
26     all     ``tmr_voter`` mismatch, west tag gate 0                          0      yes           power only
27     all     ``switch_alloc``, ``u_output_east.u_busy``, r0                   5,867  yes           reached, outvoted
28     all     ``secded_decode`` weight, local input r2                         0      yes           never reached
90     control ``error_counters``, counter 12 enable, r1                        30,958 yes           reached, outvoted
92     control ``tmr_reg`` gate enable stuck at 0, held flag r2                 0      yes           never reached
93     control ``tmr_reg`` without reset, ``g_output[4].u_grant_valid``, r1     2      yes           reached, outvoted
94     control ``tmr_reg`` gate enable stuck at 1, local tag gate 0             0      yes           power only
98     control ``cfg_regs`` write state, ``u_clear``, r1                        24     yes           reached, outvoted
104    control ``tmr_reg`` gate enable inverted, local tag, r1                  4,527  yes           reached, outvoted
108    control ``switch_alloc`` ``grant_any``, ``g_output[0].u_grant_hold``, r1 97,280 yes           reached, outvoted
====== ======= ================================================================ ====== ============= =================

The three power-only survivors opened their gate in 18,473 (11), 87,348
(26) and 92,625 (94) cycles in which the unmutated design kept it shut. In
every cycle of every run each voter input, each SRAM port and each output
equalled the unmutated design's. For 26 and 94 the reloaded replica
therefore held the unmutated value throughout. For 11 the south flit
register loaded in cycles in which the unmutated design's did not, and no
voter input, SRAM write or output changed. Mutant 104 also kept replica 1's gate
shut in 4,871 cycles in which the unmutated design opened it, and the voters
outvoted each missed load.

The check fails on three survivors, which no bench run reaches:

* 8: the saturation guard of error counter 4. No run drives that counter to
  its all-ones value.
* 28: bit 1 of the syndrome weight in replica 2 of the local input decoder.
  It can only matter for a syndrome with more than one bit set at the local
  input, and no run makes that replica disagree.
* 92: replica 2's gate of a held flag no longer opens on a disagreement. It
  only matters after an upset inside the block, which the pins cannot make.

Bad inputs
==========

``check-mutants-bad`` runs the same check on two deliberate test mutants,
each a patch of a copy of the RTL in ``tests/cases``. Both must fail for
their own reason and nothing else may fail::

            mutant draw       cycles   split   state   gate+  macro  outputs     s  verdict
  mutant_unreached case        97450       0       0       0      0        0   168  never reached: gap in the stimulus
     mutant_output case        97450       0       0       0      0    26093   141  changes an output: gap in the bench's checks
  MUTANT CHECK FAIL mutant_unreached: never reached: gap in the stimulus
  MUTANT CHECK FAIL mutant_output: changes an output: gap in the bench's checks

The first holds replica 2's test bypass of a reset synchronizer high, which
no run combines with a low reset pin. The second loads the outgoing flit
register in every cycle, so the flit pins change while valid is low, and
all 11 runs still end in ``BENCH PASS``. For the first, the renamed RTL and
the patched copy showed no difference at any probe, so the harness sees
none between two RTL copies.

Time
====

``make check-mutants`` from an empty folder took 36 min 19 s: the draw
2 min 36 s with 4 jobs and the 275 simulations 33 min 16 s, two at a time.
Each simulation keeps two threads busy although the simulator is given
one. We ran it with the simulator's build threads limited to one as well,
which its command line in tools/ does not do yet. The check is therefore a
step of ``make signoff`` and not of ``make test``. In ``make signoff`` it
runs alone after the sign-off command, so it takes six simulations at a time
(``MUTANT_JOBS``, twelve threads).
``check-mutants-bad`` took 3 min 0 s.

What this shows and what it does not
=====================================

* It is simulation on the bench's 11 runs, not a proof. A survivor passes
  when the runs reach it and no output changed in them, which says nothing
  of stimulus that the bench does not make.
* Outputs are compared once per core cycle, 1 ps before the rising edge. A
  difference that starts and ends within one cycle is not seen.
* The simulator runs four-state from unknown values, while the command's
  runs are two-state from all ones, so the two can differ on a mutant that
  acts on the start state. Mutant 93 (no reset) split in 2 cycles of
  ``test=local``, from cycle 1,553.
* 90 voter cells of the RTL have no copy in the command's netlist, whose
  synthesis removed them because nothing reads their output. No mutant can
  be placed in them, and they are not compared.
* Single-copy data flops other than the SRAM ports are only seen through
  the outputs.
