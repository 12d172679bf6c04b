=========================================================
mut3-standin: directed cases for the unreached survivors
=========================================================

The mutant stand-in of run mut2 failed in the release run of 1.1 on three
survivors of the sign-off command's draw that no bench run reaches:

* 8, the saturation guard of error counter 4 (UNCORRECTABLE of the east
  input), stuck at 1 in one replica. No run takes that counter to 0xffff.
* 28, bit 1 of the first partial sum of the syndrome weight in replica 2 of
  the local input's header decoder, stuck at 0. That replica then counts a
  syndrome with bits 0 and 1 both set two lower, so weight 5 reads as 3, a
  single error. No run sends more than two errors in a word.
* 92, the mismatch term of the clock gate enable of replica 2 of
  ``u_switch_alloc.g_input[3].g_vc[1].u_held`` (output port and VC held
  for west VC 1), stuck at 0. It only matters once that replica holds a
  wrong value, which needs an upset inside the block.

The bench is locked and may not reach inside the block, so we added
directed cases that the stand-in runs beside the bench runs. The command
itself does not run them.

The command's own result
========================

We ran the command's mutant check again with signoff 1.6d (``signoff run
signoff/mesh_router.toml --only mutants -j 2``, 5 min 18 s). The draw is the
one of run mut2, and so of rel-1.1, whose RTL and configuration of the
mutant check are the same: ``mutated.v`` is byte for byte that of the three
mut2 runs, and ``mutants.csv`` has the same 50 numbers, changes and
verdicts. Only the run named as catching six caught mutants differs. The
sign-off configuration's IR feed points changed while the full check below
ran. A second run on the new configuration gave the same ``mutated.v`` and
table again. The bars are unchanged::

  fail all: 43.333 % (at least 85), 13 of 30 caught (0 others proved equivalent)
  fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

All 24 survivors have the verdict ``survived`` with an empty ``run`` column.
The proof that would set such a mutant aside does decide, and it did so in
mut2 as well. Each survivor has a thorough proof in ``mutants/proofs``, and
every one ends in the first frame, in at most 0.03 s::

  Output 0 of miter "proof_proof_miter" was asserted in frame 1. Time =     0.00 sec
  Networks are not equivalent.

The analysis of differences that no output uses also finds one for each
survivor. The proof cuts out cell instances (``signoff help function``), and
every voter is a kit majority cell, so a fault in one replica differs at the
inputs of the voter that masks it, and no survivor of this design can ever be
proved equivalent. The pending rows said the proof was undecided, which was
wrong. They now give this cause.

The directed cases
==================

``tests/directed_tb.sv`` is a test top that drives the block's pins, with
neighbours that take every flit and return its credit at once, and an AXI4-Lite
master. It reads its case from ``+case=FILE``, a list of commands in
``tests/cases``, and checks every output word, every counter read and the
agreement of the three copies of every triplicated output against a model of
the tile written from the specification (sections Flits and the SEC-DED
code, Draining and closing, Error counting). A case that finds any error
ends in ``DIRECTED FAIL``.

===================================  ======================================================  =========
Case                                 Stimulus and expected outcome                           Cycles
===================================  ======================================================  =========
``directed_saturate_errors``         every input sends heads with one error and bodies with  132,148
                                     two to the output across the tile. CORRECTED and
                                     UNCORRECTABLE of every input read 1,000, then 0xffff
                                     after 65,535 pairs, and stay at 0xffff over 300 more.
                                     21,615 reads while the pairs go never fall. A clear
                                     starts the count again.
``directed_saturate_dropped``        the same for DROPPED with headless bodies at idle VCs   66,188
``directed_local_syndromes``         115 packets at the local input with a clean head, one   504
                                     error at every bit of a head, one error in each bit
                                     class of a body and a tail, 26 double errors in heads,
                                     bodies and tails (weights 2, 4 and 6) and 15 words
                                     with three to five errors (weights 5, 7 and 8, with
                                     syndrome bits 0 and 1 both set and not). Corrected
                                     words leave corrected, a bad head is dropped with the
                                     rest of its packet, a bad body or tail leaves as the
                                     abort tail, and the counters read 73, 16 and 63.
``directed_upset_held``              a long packet on every input. After ten words of west   238
                                     VC 1 have left, bit 0 of replica 2 of that VC's held
                                     output port is flipped. Every word leaves in order,
                                     no counter moves and every triplicated output agrees.
===================================  ======================================================  =========

The flip is made by the harness that holds both copies, which finds the
flop in each: in the RTL as ``replica2`` of the triplet, in the command's
flat netlist as the net on pin C of the triplet's first voter, which must be
a flop of the netlist. A case that asks for a flip that nobody makes fails.
``make check-mutants`` now runs the four cases on each survivor beside the
11 bench runs, and also runs them and the bench runs on the netlist with no
mutant on and on the RTL itself, against the renamed RTL. Those two must pass
every run and differ nowhere, so a case with a wrong expectation fails the
check. A survivor that fails a directed case fails the check as well, since
it changes something at the pins that no bench run checks.

Results
=======

``make check-mutants`` passes::

  unmutated none (the netlist with no mutant on): 15 runs passed, 296596 cycles, no difference
  unmutated rtl (the unmutated RTL): 15 runs passed, 296596 cycles, no difference
  390 runs in 2115 s with 6 jobs
  MUTANT CHECK PASS: 24 mutants, each reached and outvoted or power only, no output changed

"Split" is the number of cycles in which a replica of a voter disagreed with
the other two while the unmutated design's voter saw all three agree, summed
over the runs. The bench columns repeat run mut2's figures exactly.

====== ======= =========== ============== ============= =================
Mutant Draw    Split bench Split directed Outputs equal Verdict
====== ======= =========== ============== ============= =================
0      all     9,349       99,206         yes           reached, outvoted
1      all     97,450      199,146        yes           reached, outvoted
6      all     97,426      199,138        yes           reached, outvoted
8      all     0           300            yes           reached, outvoted
9      all     59,834      132,338        yes           reached, outvoted
10     all     32,571      58,769         yes           reached, outvoted
11     all     0           0              yes           power only
12     all     72,031      32,969         yes           reached, outvoted
16     all     26          0              yes           reached, outvoted
18     all     97,450      199,146        yes           reached, outvoted
20     all     124         0              yes           reached, outvoted
21     all     3,090       32,919         yes           reached, outvoted
22     all     8,394       2,023          yes           reached, outvoted
24     all     20,547      67,350         yes           reached, outvoted
26     all     0           0              yes           power only
27     all     5,867       32,919         yes           reached, outvoted
28     all     0           3              yes           reached, outvoted
90     control 30,958      132,636        yes           reached, outvoted
92     control 0           27             yes           reached, outvoted
93     control 2           0              yes           reached, outvoted
94     control 0           0              yes           power only
98     control 24          0              yes           reached, outvoted
104    control 4,527       18             yes           reached, outvoted
108    control 97,280      199,098        yes           reached, outvoted
====== ======= =========== ============== ============= =================

The three that no bench run reaches:

* 8: ``directed_saturate_errors`` from cycle 131,330, in 300 cycles. Each of
  the 300 events after saturation wraps replica 1 of counter 4 to 0, the
  voters outvote it and its gate reloads 0xffff at the next edge (600 extra
  openings of that gate). Every read stayed at 0xffff.
* 28: ``directed_local_syndromes`` from cycle 410, in 3 cycles, one for
  each local word whose syndrome has weight 5 and bits 0 and 1 set
  (0x2f, 0x1f in heads and 0x4f in a body). Replica 2 of the buffer entry's
  tag took each for a single error (its bad bit, and for the body the type
  bit too), and the voters outvoted it.
* 92: ``directed_upset_held`` from cycle 50, in 27 cycles. The unmutated
  design reloads the flipped replica at the next edge. The mutant keeps it
  wrong until the next head of west VC 1 loads the flag, and the voters
  outvote it meanwhile.

Bad inputs
==========

``check-mutants-bad`` runs every bench run and the four cases on four test
mutants, each a patch of a copy of the RTL in ``tests/cases``, and the case
``directed_bad_double_upset`` alone on the RTL. That case flips replicas 1
and 2 of the same flop in one cycle, which the voters cannot mask. Each must
fail for its own reason and nothing else may fail::

            mutant draw       cycles   split   cases   state   gate+  macro  outputs     s  verdict
  mutant_unreached case       296596       0       0       0       0      0        0   534  never reached: gap in the stimulus
     mutant_output case       296596       0       0       0       0      0    92820   573  changes an output: gap in the bench's checks
  mutant_saturation case      296596       0       0     730     300      0       48   489  fails directed case directed_saturate_errors: ...
  mutant_weight_five case     296596       0       0     112       7      0      110   588  fails directed case directed_local_syndromes: ...
  MUTANT CHECK FAIL mutant_saturation: fails directed case directed_saturate_errors: cycle 131335: counter 1 of input 1 fell from 65535 to 10
  MUTANT CHECK FAIL mutant_weight_five: fails directed case directed_local_syndromes: cycle 395: output 1 VC 0 sent a8484000000004de, expected be484000000000f1
  MUTANT CHECK FAIL rtl: fails directed case directed_bad_double_upset: cycle 34: output 0 VC 1 sent 080000000000000e, no word expected

``mutant_saturation`` drops the guard of counter 4 in all three replicas,
and ``mutant_weight_five`` makes every decoder take weight 5 for a single
error. All 11 bench runs still pass on both, so each is caught by a directed
case's own check alone. After the double upset the rest of the packet left
at the north output.

The check also failed, with its reason, on a missing simulator, a missing
table, a verdict it does not know, a missing case file, a flip of a flop that
the netlist does not hold, a netlist that does not compile (no result from
the run), and a case with an unknown command (no pass line). A case with an
upset that runs outside the harness fails on the flip that nobody made.

Time
====

``make check-mutants MUTANT_JOBS=6`` from an empty ``build/mutants`` took
38 min 44 s: the draw 3 min 21 s with 4 jobs and the 390 simulations
(26 designs, 15 runs each) 35 min 15 s, six at a time. The load average was
19 to 32 on 15 cores during the run, from layout runs beside it, so the time
is longer than on an idle machine. In the release run of 1.1 the 275
simulations without directed cases took 22 min. ``check-mutants-bad`` took
20 min 7 s with two simulations at a time.

What this shows and what it does not
=====================================

* Every survivor of the draw is now reached, outvoted or power only on the
  stand-in, and no output changed in any run. It remains simulation on 11
  bench runs and 4 directed cases, not a proof.
* The directed cases run only in the stand-in. The command counts the
  bench alone, so the bars stay at 13 of 30 and 13 of 20 and stay open on
  the pending list as ``tool:`` rows.
* The upset flips one bit of one flop, by a hierarchical assignment in both
  copies. Other flops and other moments of the clock are not tried.
* The saturation cases reach 0xffff on every counter of every input, but
  only through the traffic patterns named above.
* Outputs are compared once per core cycle, 1 ps before the rising edge,
  as in run mut2.
