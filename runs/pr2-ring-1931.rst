==========================================================
pr2-ring-1931: frozen RTL, mirrored link pins, sized gates
==========================================================

pr2 rebuilds pr1's floorplan (open middle, 1,931 um) from the frozen RTL,
which votes the three test signal copies for the single-copy data path.
Two flow changes went in on the way, each from a report.

Round 1: mirrored link pins
===========================

The pin script placed every edge in the same signal order, so the
``south_in_flit_i`` pins of one tile faced the ``north_in_flit_i`` pins of
the tile below and every link wire would have shifted some 210 um sideways
at the chip level (integration notes). The south and west edges now take the
partner signal where the north and east edges have a signal, so facing pins
of abutted tiles meet at one coordinate.

The full sign-off run on this layout passed placement, macros, grid,
routing, antenna, DRC, LVS, parasitics, corners, slack, electrical, sdc,
constrained, exceptions, structure, crossings, equivalence and power, and
failed one item of clocks::

  fail slew/func/tt_025C_1v80: 293.79 ps (at most 150),
       u_error_counters.g_counter[11].u_count.replica2[15]$_DFF_PP0_/CLK; 1049 of 7716 pins over

Cause: synthesis keeps the clock gates at the size the RTL names (the
smallest) and repair leaves them alone, so each gate drove its branch of up
to 16 flops unbuffered.

Round 2: sized clock gates
==========================

The clock tree stage now gives every clock gate the strongest size before
the tree is built. The clock report improved with it.

========================= ============ ============ =========
Figure                    Round 1      Round 2      Target
========================= ============ ============ =========
gated clock pin slew (tt) 293.79 ps    see below    150 ps
core_clk skew (ss)        0.946 ns     0.774 ns     0.6 ns
core_clk insertion (ss)   5.37 ns      4.131 ns     3.5 ns
cfg_clk insertion (ss)    4.74 ns      3.863 ns     3.5 ns
utilization, routed       27.1%        26.7%        44%
========================= ============ ============ =========

Round 1's clock figures are from pr1's last round, which had the same tree
settings; round 2's are from ``make check-clock-report`` on its final DEF.
The sign-off figures of round 2 are in the runs table (row pr2-ring-1931-r2)
and in the sign-off excerpt of the README.

Skew and insertion stay over their targets and are listed as open. The
registers farthest from the south clock pin are about 1.9 mm of tree away
on a 1,931 um die.
