=======================================================
rtl-reset: synchronous resets for the domain crossings
=======================================================

The frozen RTL let the configuration reset clear the port enables and tile
coordinates asynchronously. Core flops read those registers on paths that
are timed only because the two clocks are synchronous, so a reset falling
late in a core cycle could reach them inside their setup window. We listed
every path between the two reset domains:

=============================================== ===================== =====================
Path                                            Frozen RTL            After
=============================================== ===================== =====================
enables to readiness and output state           cleared at once by    cleared at a
                                                ``rst_cfg_ni``        ``cfg_clk`` edge
coordinates to route compute                    same                  same
counter clear requests to the counters          same                  same
``rst_ni`` to the AXI readys and slave state    cleared at once,      fall at a
(``u_core_ready``)                              also at the pins      ``cfg_clk`` edge
counters to AXI read data                       cleared at once by    cleared at a core
                                                ``rst_ni``            edge
``P_ready_o`` and ``P_ready_i`` to PORT_STATUS  same                  read through a
                                                                      status register
                                                                      cleared at a core
                                                                      edge
=============================================== ===================== =====================

The readys at the pins also reached an AXI master that is not reset with the
core at an arbitrary time.

Each domain now keeps its clearing synchronizer for its own logic and adds a
second one (``reset_sync`` with ``CLEAR`` off) that samples the first on
``cfg_clk`` and has no clear. Every configuration flop, the error counters
with their event and clear registers, and a new status register for
PORT_STATUS take it as a synchronous reset (``tmr_reg`` with
``SYNC_RESET``). The AXI readys are gated by both synchronous resets, so
they fall one edge before the logic behind them takes its reset, and the
``u_core_ready`` triplet is gone. The *Mesh router tile specification* and
the *Mesh router tile interface*, each in section Resets, give the new
timing.

The first version kept the test bypass on the second synchronizers. We ran
the crossings check of sign-off on a DEF written from the synthesized
netlist without placement. It failed, because synthesis had folded the
bypass into the data logic of the configuration flops with a redundant term
that case analysis does not remove::

  fail reset/rst_ni: rst_cfg_ni reaches u_cfg_regs.u_clear.g_gated.g_gate[0].u_gate.u_cell.GATE,
  which is no flip-flop, ... rst_cfg_ni to u_cfg_regs.u_clear.replica0[0]: stage 1 of 2
  (u_cfg_regs.u_clear.replica0[0]) must feed one flip-flop of its own clock and nothing else

A synchronous reset needs no bypass, since scan controls it through the
chain flops, so the second synchronizers now have none, and the check
passes (6 of 6 items).

Tests
=====

``cfg_reset`` now drops ``rst_cfg_ni`` at 10, 30, 50, 70 and 90% of the core
period, after a core edge that is a ``cfg_clk`` edge and after one that is
not. It checks ``P_ready_o`` and the AXI readys after every core edge until
they fall, the counters before and after, and the edge at which an AXI
request from the first cycle after the release is accepted. ``core_reset``
also checks that edge for requests that waited through the core reset. The
bench's AXI monitor holds the readys to the new timing. On the frozen RTL
both runs fail::

  ERROR cycle 148: north_ready_o is 000 at core edge 1 after a configuration reset at 10%, expected up
  ERROR cycle 1527: AXI requests waiting through a core reset accepted at configuration edge 3, expected 4
  BENCH FAIL

On the new RTL every run passes in sign-off's bench check::

  cfg_reset: no errors in 3267 cycles
  BENCH PASS
  PASS  bench        15 of 15 items passed, 40 s

Every run also passes in the simulator on the synthesized netlist, from
unknown state and from a random start, and ``cfg_reset`` from three random
starts. Its first version sampled the pins 1 ns after each edge, which the
netlist's unit cell delays had not yet reached, so it now samples at
mid-cycle.

Figures
=======

============================== ============== ==============
Synthesis                      Frozen RTL     After
============================== ============== ==============
cells                          40,207         40,740
registers                      7,731          7,770
standard cell area (um2)       408,598        405,207
triplet bits                   1,245          1,254
synchronizer stages            4              8
============================== ============== ==============

The added registers are the six chains of the second synchronizers and the
30 status flops, less the three of ``u_core_ready``. The area falls because
the synchronously reset flops need no clear.

The triplet check (before scan), the fault test, the four-state check and
coverage (489 of 489 lines, 186 of 187 branches) pass on the new RTL and
netlist. Equivalence of the new netlist, mutants, sign-off's gate-level
runs, the layout and timing were not run here. The routed layout of
pr3-ring-1931 is older than this RTL and has to be rebuilt.
