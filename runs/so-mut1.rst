=====================================================
so-mut1: mutant survivors after the copy agreement check
=====================================================

The mutant bars of sign-off are 26 of 30 mutants over all modules and 14 of
20 in control logic. Before this work the benches caught 12 and 13 (run
somut). The survivors were read one by one and the bench got the one check
that the pins allow: the three copies of every triplicated output (valid, VC,
credit, credit VC and ready) must be equal in every cycle after reset, valid
or not, except the copy that ``test=upsets`` itself disturbs. The receivers
still take the majority, as the interface says. A broken copy of the RTL in
which replica 1 keeps its old credit VC while idle fails it::

  ERROR cycle 50: north_in_credit_vc_o copies disagree: 010

========== ============ ============== ========
Run        All (bar 26)  Control (bar 14) Time
========== ============ ============== ========
so-mut0    12 of 30      13 of 20         3 min 24 s
so-mut1    13 of 30      13 of 20         3 min 11 s
========== ============ ============== ========

so-mut0 ran on the bench before the new checks, so-mut1 after them and after
the reset change (run rtl-reset), which replaced a few mutants of the draw.
Every mutant that is in both draws has the same verdict, so the extra catch
comes from the replaced mutants and not from the new check.

Survivors
=========

Every input copy is voted right after its input register, and a single-copy
pulse on ``scan_en_i`` or ``test_mode_i`` reloads the voted value, so no
stimulus at the pins makes a second replica of a triplet wrong. A mutant in
one replica is outvoted before it reaches the flops that drive the pin copies.
The bench may not look inside the block (sign-off's bench rules), so a monitor
of the voters' inputs, which would see these mutants, cannot be written as a
bench of the command.

====== ================================================= ===========================================
Mutant Module and change                                 Why no test at the pins shows it
====== ================================================= ===========================================
0, 21  ``switch_alloc``: one replica's drain flag next    outvoted by the flag's voter
       state
20     ``switch_alloc``: replica 0 ``stray`` stuck        feeds only that replica's drain flag
27     ``switch_alloc``: replica 0 ``chosen_tail``        reaches only that replica's busy flop
16     ``switch_alloc``: replica 1 release bit stuck      as 27
12     ``output_port``: west ``busy_d[2]`` stuck          as 27
24,108 ``switch_alloc``: one replica's ``grant_any``      its grant and hold flops are voted before
                                                          the output register
93     ``switch_alloc``: one grant replica without reset  as 24; holds a defined value after the
                                                          first edge
1, 18  ``tmr_voter``: one input inverted                  wrong only while replicas disagree, which
                                                          needs an upset inside the block
10,22, one replica's header decoder                       reaches one tag replica, which is voted
28
8, 90  ``error_counters``: one replica's count enable     outvoted; the value read is voted
9      ``error_counters``: one count replica bit stuck    as 8
98     ``cfg_regs``: replica 1 ``write_fire``             its state is voted; the AXI pins come from
                                                          replica 0
6      ``reset_sync``: replica 2 of the configuration     voted again by the registers' reset stage
       reset inverted
11     ``link_rx``: flit register gate                    loads only while the voted valid is low,
                                                          a word nothing uses (power only)
26, 94 ``tmr_reg``: clock gate enable stuck at 1          the gate reloads the same value (power
                                                          only)
92     ``tmr_reg``: clock gate enable stuck at 0          matters only after an upset inside the
                                                          block
104    ``tmr_reg``: clock gate enable inverted            a missed load is repaired by the mismatch
                                                          reload a cycle later
====== ================================================= ===========================================

The command's proof that would set a mutant aside as changing no output does
not finish on this design, so these count as survivors. The bars stay missed
and listed: the benches as they stand, the copy agreement check (attempt 2)
and the reading of each survivor for a stimulus (attempt 3) did not reach
them.
