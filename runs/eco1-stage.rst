=====================================================
eco1: the ECO as a stage, and timing after the route
=====================================================

Until now nothing timed the design after the route stage's last step, the
trunk repair, which routes some clock trunk nets again (setup +0.410 ns at
sign-off before it, +0.288 ns after, so-cv2 and so-cv6). The ECO was a
separate ``make eco`` on sign-off's parasitics, and the finish stage timed
one corner on the platform's nominal extraction rules (+0.358 ns of setup,
70 ps above sign-off).

The ECO is now a stage between route and finish, run by ``make gds``. It
extracts the routed database with the kit's max rules for the slow corner
and min rules for the fast corner, times setup and hold in the functional
mode at each corner with that corner's derates, counts the pins over the
slew and capacitance limits, and repairs only when something fails (setup
under 0.03 ns, hold under 0, a limit). When the repair has nothing to
change, the database goes on byte for byte. The finish stage fills, writes
the final database and times each corner in a session of its own, as
sign-off does, into ``final_timing.rpt``. Sign-off's own parasitics can
still be given to the ECO (``PNR_ECO_PARASITICS``).

All runs below are on a copy of the released layout (so-cv6) with four
threads. The stages were run by make with ``-o`` on the netlist, the routed
database and the run-time views, because a plain ``make -n`` wanted to
redo synthesis (the checkout's time stamps are newer than the netlist) and
the floorplan (the floorplan name file, which is new in the working tree,
is missing in the copy).

Extraction
==========

The layout tool's extraction of the kit's slow rules read the routed
router 0.12 ns of setup below sign-off. Its nets carry a median of 17%
more capacitance than sign-off's SPEF (5% in total). An older engine of the
tool, which the extraction hook in tools/ picks, comes within 1% in total. The platform's technology LEF gives the
vias no resistance, while sign-off sets the kit's (mcon 9.3, via 4.5, via2
and via3 3.41, via4 0.38 ohm), so the flow now sets them too. The table
gives worst slack on the released ``5_route.odb``, each in a session of its
own corner:

=========================================== ============ ===========
extraction                                  setup at ss  hold at ff
=========================================== ============ ===========
current engine, no via resistance           +0.162 ns
current engine, kit's via resistance        +0.122 ns
older engine, kit's via resistance          +0.264 ns    +0.129 ns
sign-off's SPEF read by the layout tool     +0.285 ns    +0.131 ns
sign-off (so-cv6)                           +0.288 ns    +0.131 ns
=========================================== ============ ===========

The engine is chosen in a hook of its own under tools/. The route stage's
repair on extracted wires still uses the current engine, so it works
against slack about 0.12 ns lower than sign-off reads.

The released layout
===================

The ECO stage on the released ``5_route.odb``::

  ECO before repair, fast corner: setup 4.946 ns (TNS 0.000), hold 0.129 ns (TNS 0.000)
  ECO before repair, slow corner: setup 0.264 ns (TNS 0.000), hold 0.475 ns (TNS 0.000)
  ECO before repair: 2 pins over the slew limit, 0 over the capacitance limit
  ECO: repairing slew limit
  ECO nets routed again: 0
  WARNING: ECO: the repair changed nothing, still failing: slew limit

Setup after the trunk repair is +0.264 ns by the flow and +0.288 ns by
sign-off, and hold +0.129 ns against +0.131 ns, so nothing fails on
timing. The two pins over the limit are on the trunk that the trunk repair
lengthened by 144 um::

  core_clk_branch4/A                      0.600    0.732   -0.132 (VIOLATED)
  core_clk_pin4/X                         0.600    0.685   -0.085 (VIOLATED)

This is a real miss of the specification's 0.6 ns on clock nets. Sign-off's
own slow-corner path report of so-cv5q gives ``core_clk_pin4/X`` 0.687 ns,
yet its electrical check lists only the SRAM pins and passes. The repair
leaves clock nets to the tree, so the stage passed its input on unchanged,
and ``final.def`` and ``final.v`` came out byte for byte equal to the
released ones. The trunk's drivers belong to the clock tree and the trunk
repair of the route stage, which this run does not change.

The finish report of that layout:

=================== ============ ============ =============
figure              slow corner  fast corner  sign-off
=================== ============ ============ =============
setup WNS / TNS     +0.264 / 0   +4.943 / 0   +0.288
hold WNS / TNS      +0.432 / 0   +0.129 / 0   +0.131
core_clk skew       0.566 ns     0.192 ns
core_clk insertion  3.500 ns     1.210 ns
cfg_clk skew        0.422 ns     0.116 ns
pins over a limit   2 (slew)     0
=================== ============ ============ =============

Skew and insertion are the spread and the latest of the rising clock
arrival over each clock's registers. On the kit's max rules they are
higher than the clock report's 0.496 and 3.305 ns, which that check reads
on the platform's nominal rules. Insertion delay at the slow corner then
stands at the specification's 3.5 ns.

Repair
======

A run-time SDC that adds 0.30 ns of setup uncertainty
(``tests/cases/eco_setup_tight.sdc``) made the stage repair::

  ECO before repair, slow corner: setup -0.036 ns (TNS -0.040), hold 0.475 ns (TNS 0.000)
  [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 3 down, 0 VT
  ECO nets routed again: 16
  ECO after repair, slow corner: setup 0.032 ns (TNS 0.000), hold 0.473 ns (TNS 0.000)

Four endpoints failed before, and none after. The detailed route ended
with no violation and the antenna check with none. The finish report gave
+0.025 ns at the slow corner on that SDC and hold +0.129 ns at the fast one.

Faults
======

Each of these stopped its session with exit code 1:

================================================ ==========================================================
input                                            message
================================================ ==========================================================
ECO, slow rules file missing                     ECO: no extraction rules for the slow corner at ...
ECO, ``tests/cases/eco_unclocked.sdc``           ECO: no max path is timed at the fast corner
finish at ff, min rules file missing             no extraction rules for the fast corner at ...
finish at ff, ``tests/cases/eco_unclocked.sdc``  no setup_wns at the fast corner: 1.0000000433293989e+39
================================================ ==========================================================

The finish rule deletes the report parts before its sessions start, so a
part left from an earlier run cannot stand in for a failed one.

Not run
=======

* Sign-off was not run on these stages, nor the GDS merge and picture of the copy.
* The clock report was not run after the repaired case. The router's count of
  taper on non-default-rule nets rose from 244.1 to 246.7 um there, which
  may touch a trunk net.
* The ECO on sign-off's parasitics (``PNR_ECO_PARASITICS``) was not run.
* Hold repair in the ECO sees both corners under the slow corner's derates,
  as the route stage does, so it can pad fast-corner hold that sign-off
  would pass. The repaired case needed no hold repair.
