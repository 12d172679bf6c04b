=============================================================
pr4-ring-1851: the 1,852 um floorplan and a clock tree by design
=============================================================

pr4 takes the floorplan of fp5-frozen-outline (t1851: ring, middle macros
60 um in, bottom centre macro 20 um east, local port west of S) through the
whole flow, on the netlist of the reset change (run rtl-reset). The first
full run (flow1) used the tool's tree builder as in pr3 and routed with no
violation at 1,852 um, so the floorplan holds through detailed routing.

Clock tree
==========

The tree is now built by ``flow/clock_tree.tcl`` (specification, Clock
tree). Each trial below is a whole run from placement, judged by the clock
report on the routed layout (``make check-clock-report``), with the slow
corner and the space-grade derates:

========= =========================================================== ================ ================
Trial     Tree                                                        core skew / ins. cfg skew / ins.
========= =========================================================== ================ ================
full1     one pin buffer, a ``clkbuf_16`` root at the middle, three   1.094 / 4.115    0.448 / 3.561
          four-way ``clkbuf_16`` levels, gates copied to 16
          registers
full2     branch levels of ``clkinv_16``, two halves under the pin    0.832 / 3.515    0.332 / 3.099
          buffer
full3     four quarters, each with its own pin buffer                 1.069 / 3.263    0.441 / 3.070
full4     pin buffers and leaf buffers sized to the latest arrival    0.714 / 3.252    0.312 / 3.037
full6     sized again on global routes, gates sized too               0.699 / 3.176    0.289 / 3.020
full7     quarter roots half way to the pin                           0.956 / 3.418    0.402 / 3.119
full9     sized once more on the routed extraction                    0.795 / 3.320    0.283 / 3.034
full11    delay cells in front of every leaf driver more than         0.509 / 3.839    0.168 / 3.269
          0.15 ns early
full12    delay cells only where more than 0.40 ns early              0.349 / 3.249    0.391 / 3.041
========= =========================================================== ================ ================

* Buffers at the branch levels cost 0.5 to 0.9 ns each on routed branch
  nets of 0.2 to 0.45 pF. ``clkinv_16`` stages take 0.2 to 0.5 ns on the same
  nets, which brought insertion under 3.5 ns (full2).
* The remaining skew came from the quarters' distances to the pin (0.1 to
  0.3 ns between near and far quarters at the first two stages) and from the
  gates, whose own delay exceeds a lightly loaded leaf buffer's by 0.2 to
  0.3 ns. Sizing leaf buffers down was stopped by the sink slew aim, so the
  early leaf drivers get a clock delay cell in front (full11, full12). Aimed
  at 0.15 ns this overshot, with the latest register going from 3.25 to
  3.84 ns; aimed at 0.40 ns it left 0.349 ns of skew and 3.249 ns of
  insertion.
* The balance on the routed extraction did nothing in full8 to full10: the
  session's timer ignored the extraction until it was read back from a SPEF
  file, and the arrival it read was the unextracted one (1.86 against
  2.92 ns on one leaf). The stage now writes and reads the SPEF.

Limits and sign-off
===================

Checked with ``signoff run --only slack,electrical`` in folders of their own:

========= ============================================== ========= ========= ===========================
Run       Layout                                         Setup     Hold      Slew
========= ============================================== ========= ========= ===========================
so-pr4a   flow2                                          pass      pass      13 pins, worst 1.163 ns
so-pr4b   test voters of copied gates moved and sized    +0.197    +0.127    3 pins, worst 1.136 ns
so-pr4c   design repair on the extraction after routing  +0.208    +0.128    3 pins, worst 1.299 ns
so-pr4d   slew rounds on the extraction                  +0.203    +0.124    pass
so-pr4e   a test voter for each gate copy                +0.187    +0.128    pass
========= ============================================== ========= ========= ===========================

* so-pr4a: the test enable voter of a data clock gate drove all the gate's
  copies, up to 600 um apart (``u_entry_gate`` copies at 1.02 ns). Each copy
  now gets a copy of the voter next to it, so every data gate keeps a voter
  of its own, which the triplet check requires (with one shared voter it
  failed on 538 gates). The clock tree stage had not been rerun for that
  change in so-pr4d, because the stage's make rule did not list
  ``flow/clock_tree.tcl``; it does now.
* so-pr4b and so-pr4c: the routed repair of the layout tool undoes rounds
  that lose slack, and the design repair judges nets by estimates. The
  remaining net (``output1122`` to an antenna buffer) is 440 um apart but
  routed round the south low macro with 0.364 pF. The route stage now checks
  the slew on its own extraction against the limit less 15%, and gives each
  failing net's driver the next buffer size, or a ``buf_16`` after a driver
  that is no buffer, then routes those nets again (so-pr4d).

IR feed points
==============

The sign-off configuration feeds the grid at both ends of every met5 strap.
``flow/power_sources.py`` writes those points from the routed DEF (90 straps,
180 points on the 1,852 um die), and ``make check-feed-points``, the first
step of ``make signoff``, fails when they differ from the layout. With one
point moved by 0.02 um in a copy of the configuration it failed::

  /tmp/bad.toml: feed points differ from the straps of build/pnr/final.def

Area
====

Cells and taps grow from 523,039 um2 at placement to 666,119 um2 routed
(37.2%, layout flow16). The placer keeps none of its trial buffers now (6,460
of them at the frozen outline before), and setup repair after the tree adds
them back instead (5,305 ``rebuffer`` cells), since the placed slack without
them is lower. The tree brings 1,408 gate copies with their test enable
voters (1,022 on data gates), 225 leaf buffers, 478 branch inverters, 8 pin
buffers and 1,140 delay cells. Hold repair adds 913 buffers and the slew
rounds on the extraction 2.

Clock pin slew at the typical corner
===================================

The first full sign-off run on this floorplan (so-pr4, layout flow8) passed
25 checks and failed the clock pin slew of 150 ps at the typical corner::

  fail slew/func/tt_025C_1v80: 219.82 ps (at most 150),
       u_input_local.g_vc[1].g_entry[5].entry_data[53]$_DFF_P_/CLK; 1133 of 7770 pins over

By the typical Liberty on the router's extraction, 835 of those pins were on
``sdlclkp_4`` gates and 291 on ``clkbuf_8`` leaves: clusters of eight
registers over a 200 um half perimeter, and of 24 sinks, loaded the gates
beyond the 39 fF at which a ``sdlclkp_4`` reaches 130 ps, and the leaves
beyond the 69 fF of a ``clkbuf_8``. Clusters are now bounded by an estimate
of their load (1.8 fF a clock pin, 0.18 fF/um over 1.5 times the half
perimeter), 32 fF on a gate and, with ``clkbuf_16`` leaves, first 100 and
then 75 fF on a leaf. Pins over 150 ps by that estimate of the layout:

========= ========================================================== ============
Layout    Change                                                     Pins over
========= ========================================================== ============
flow8     clusters by count and span                                 1,139
flow9     clusters by load, 32 fF on a gate, 100 fF on a leaf         168
flow10    75 fF on a leaf, leaf sizing held to 0.20 ns at ss          19
flow11    leaf sizing held to 0.17 ns at ss                           1
flow12    leaves sized down to ``clkbuf_8`` at most                   0
========= ========================================================== ============

The gates now number 1,371 copies on ``core_clk``, each with its own test
enable voter.

Slew rounds on the slow corner's rules
=====================================

so-pr4f failed one net at 1.036 ns that the route stage's slew rounds had
measured at 0.847 ns. Sign-off extracts the slow corner with the kit's
slow-corner rules, the flow with the platform's nominal ones. Raising the
rounds' margin instead, to 25% and 20%, made them resize 874 to 1,357 pins
and route 5,000 to 6,000 nets again, which cost setup (so-pr4h: -0.762 ns at
323 endpoints) and left buffers that legalization had moved away from their
drivers (1.05 to 1.73 ns). The rounds now extract with the kit's slow-corner
rules and a 5% margin: 38 pins, 38 nets routed again, and sign-off's slack
and electrical checks pass (so-pr4j: setup +0.221 ns, hold +0.125 ns). They
also leave clock nets alone now, which flow15 had buffered (core skew 0.568
against 0.468 ns without).

Result
======

The last layout (flow16) routes with no violation. Its clock report passes
(core skew 0.468 ns, insertion 3.211 ns; cfg 0.393 and 3.107 ns), the
router's extraction shows no register clock pin over 150 ps at the typical
corner on flow12, whose tree flow16 keeps, and sign-off's slack and
electrical checks pass (so-pr4j). The full sign-off run is that of
``make signoff`` on a clean checkout (runs/so-pr4.rst).
