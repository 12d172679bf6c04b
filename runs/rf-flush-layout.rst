=============================================================
rf: the layout of the link flush and the trunk rule by place
=============================================================

The RTL change of release 1.4 (the link flush and the configuration ready
triplet) had to go into a new layout, and the trunk rule now judges where a
trunk net leaves its rule, not how much. These runs took the ring floorplan
from the new RTL to a routed layout. Each is ``make gds`` in a checkout of its
commit, on 15 cores with six layout threads.

Synthesis
=========

The flush removes the abort tag bit from every staging and local buffer tag
and the old abort tail writes, and adds the close flags, the holding state
from allocation and the configuration ready triplet. Synthesis reads
40,934 cells and 7,659 registers, against 40,740 and 7,770 for release 1.3,
with the clock met by its layout estimate with 0.02 ns to spare (0.07 ns
before). The latest path is still the allocation loop, from an output's
credit counter to a mesh input's control.

Placement guard
===============

rf1 stopped in placement: repair put a slew buffer (``load_slew60441``)
26.6 um from ``u_input_west.u_sram_low`` pin ``addr0[2]``, past the 20 um that
the placement stage allows a macro pin's driver. The frozen floorplan had met
the same in fr6 and kept repair off the drivers' nets, so both floorplans now
do. rf2 then stopped on three drivers of ``u_input_west.u_sram_high``'s read
port (``addr1[1]`` to ``addr1[3]`` on the macro's east side) at 20.4 to
22.0 um. The first legalization had moved them 16 to 23 um south, because the
replica stripes held flops and voters of the west input in the rows in front
of those pins. The reach is 25 um on both floorplans now, as the frozen one
already had for its stacked 8x drivers. The sign-off electrical check holds
the macro pins' transition as before.

Trunk repair
============

The new rule (specification, section Clock tree) found 8 trunk nets with
off-rule pieces away from their pins on release 1.3's layout (largest 5.5 um
on met3). On a copy of that layout the repair that routes the nets near each
remaining piece again together with the trunk cleared them in two rounds
(9, 3, 0) with the finish timing unchanged (setup +0.061 ns, skew 0.364 ns).

On the new layout the tree's root channel, between west high and south low
above the clock pin, is more crowded, and 31 trunk nets were off after
routing. rf3, the same netlist with the old repair and the old per-pin
allowance, still had 20 nets over that allowance after its first round and
was stopped.

.. list-table::
   :header-rows: 1
   :widths: 10 36 30 24

   * - Run
     - Repair
     - Nets off, round by round
     - Finish (setup, skew, insertion)
   * - rf4
     - neighbours of every net off again, from round 2
     - 31, 10, 20, then 20 after the rounds, largest piece 89.3 um on met3
       along the die's south edge
     - +0.050 ns, 0.576 ns, 3.512 ns
   * - rf5
     - each trunk alone, 3 rounds
     - 31, 10, 5, then 5
     - 0.567 ns, 3.497 ns
   * - rf6
     - each trunk alone, 8 rounds
     - 31, 10, 5, 5, 5, 5, 5, 4, then 4
     - +0.062 ns, 0.567 ns, 3.497 ns
   * - rf7
     - alone, neighbours once the count stops falling
     - 31, 10, 5, 5, 15, 17, 26, 26, then 29
     - -0.127 ns, 0.491 ns, 3.470 ns

Routing 347 to 748 nets again around the pieces overflowed the global routes
of the channel (2,748 to 3,389 over capacity) and pushed the trunks further
off. The flow keeps rf6's repair. Its four nets left:

::

  core_clk_pin4_net            7 pieces, largest 6.150 um on met4 at (1175.110, 44.880) to (1181.260, 44.880)
  cfg_clk_pin3_net             6 pieces, largest 2.460 um on met4 at (717.550, 44.880) to (720.010, 44.880)
  core_clk_delay_413_net       4 pieces, largest 0.615 um on met3 at (554.990, 274.015) to (554.990, 274.630)
  core_clk_branch3_1_2_3_net   2 pieces, largest 0.520 um on met3 at (373.150, 689.850) to (373.150, 690.370)

The two pin trunks run east and west from the clock pins in the strip
between the core's south edge and the south macros (y 10.9 to 44.9 um),
among the south port's pin buffers, and jog on met4 at default width just
under the macros' bottom edge where they turn into the channels. The other
two are jogs of about half a micron across their own track in the root
channel. The trunk rule stays open for this layout (signoff/pending).

Antennas
========

A first release run of rf6's flow (rel14, on commit 363dfd1) failed the
sign-off command's antenna check on one net, and passed every other check
of its sign-off step:

::

  FAIL  antenna  1 nets break an antenna rule: antenna_net_269805 on met5 at
        u_output_west.u_link_tx.u_send.replica2[0]$_DFF_PP0_/D (ratio 8099.58, at most 2778.20)

The flop stands at the west edge (84, 881 um) and its data comes from the
middle of the block, across west low. The route stage had found the net over
the rule and put a buffer halfway, which fell over the macro, and the
legalizer moved it 209 um east to (584, 889 um), so the 500 um of met5 across
the macro still ended at the flop's D pin (0.144 um2 of gate), and the
layout tool's diodes found no place.

rf8 put the route stage's antenna buffers beside the gates instead, as a
``buf_8`` (0.74 um2 of input gate). Its antennas were clean, but the changed
routing moved the clock balance on the extracted wires: the finish read
0.639 and 3.547 ns of skew and insertion and setup -0.001 ns. The route stage
keeps its buffer halfway, and the ECO stage now handles a gate that is still
over the rule after routing with that buffer beside it. rf9, the ECO on
rf6's routed design, inserted one buffer and left no gate over the rule,
with setup +0.049 ns and hold +0.133 ns (slow) and +0.092 ns (fast), and the
clock as in rf6.

Clock and timing
================

The tree on placement estimates reads 0.428 and 2.850 ns after repair, as on
release 1.3's layout (0.440 and 2.860 ns), but on global routes 0.538 and
3.672 ns (release 1.3's netlist: 0.508 and 3.500 ns), and the finish stage
reads 0.567 and 3.497 ns (0.364 and 3.345 ns). The latest registers are the
local input's buffer entries, whose clock gates stand behind a 0.5 ns delay
cell that the balance gave them to match the latest gate of their quarter,
under ``core_clk_pin1``, a ``clkbuf_8`` that the balance sized down. On
sign-off's extraction (rel14) the clock report reads 0.470 and 3.429 ns for
``core_clk`` and 0.509 and 3.144 ns for ``cfg_clk``, within the
specification's 0.6 and 3.5 ns, where release 1.3 read 0.381 and 3.336 ns.
The sign-off figures of the release run are in runs/release-1.4.rst.

so-rf5, the sign-off command's slack check on rf5 (``--only slack``), passed
45 of 45 items, with setup +0.186 ns and hold +0.119 ns.

What was not run
================

No placement or tree setting was changed to relieve the root channel. The
clock figures of rf4 to rf7 are the finish stage's, on the kit's extraction
rules.
