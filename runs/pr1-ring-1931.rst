=========================================================
pr1-ring-1931: placement to GDS on the open middle at 1,931 um
=========================================================

The open middle arrangement of fp2 is built at the outline chosen in fp4
(1,931 um square, core 10.12 to 1,919.12 by 10.88 to 1,920.32 um). The
netlist is the ``NUM_VCS`` = 2 synthesis, 37,908 cells and 8,007 flops
after the last input-side change (the first round used the earlier netlist
of 37,418 cells). Timing is at ss, 1.60 V, 100 C with the space-grade
derates, hold also at ff, -40 C, 1.95 V.

Macro placement
===============

========================== ========= ========= ======
Macro                      x um      y um      Orient
========================== ========= ========= ======
north high                 40.02     1,459.40  MX
north low                  724.50    1,459.40  MX
west low                   40.02     762.50    MX
west high                  40.02     65.60     R0
south low                  724.50    65.60     R0
south high                 1,408.98  65.60     R0
east low                   1,408.98  679.70    MY
east high                  1,408.98  1,286.90  R180
========================== ========= ========= ======

The keep-out is x and y 1,731 to 1,931 um. The mesh ports are centred on
their edges (748 to 1,182 um), and the clocks and resets stand next to the
south port.

Rounds
======

Each round rebuilt the stages that changed. Sign-off rows are from
``signoff run --only slack,electrical,clocks`` on ``final.def``.

===== ============================================ ======== ======== ======== ======= =====================================
Round Change                                       WNS ns   Hold ns  Util.    DRC     Sign-off subset
===== ============================================ ======== ======== ======== ======= =====================================
1     first full flow                              +0.054   +0.016   27.1%    0       slack pass; 12 slew pins at 1.37 ns,
                                                                                      22 ports without a buffer
2     port buffers, test nets repaired with the    +0.217   +0.083   26.9%    0       slack pass; scan_in_i[15] without
      case analysis lifted, new netlist                                               a buffer; 2 antenna nets left
3     scan input buffers, antenna buffers,         -0.204   +0.047   26.6%    0       electrical pass; setup -0.117 ns,
      clocks beside the south port                                                    21 ends (cfg_clk to core_clk)
4     repair on extracted wires after routing      +0.034   +0.109   26.9%    0       slack and electrical pass; 63 voter
                                                                                      faults in the triplet check
5     replica flop nets kept from repair           +0.029   -0.003   26.6%    0       electrical pass; setup -0.020 ns,
                                                                                      2 ends (allocation loop)
6     trunk rule on every clock net that drives    +0.377   +0.065   27.3%    0       slack and electrical pass
      a buffer or a gate, held to met3 and met4
===== ============================================ ======== ======== ======== ======= =====================================

WNS and hold are the flow's own figures on extracted wires, except in
round 6, where they are sign-off's (func, ss and ff). DRC is the router's
count after detailed routing. Utilization is as the specification defines
it, fill and decap excluded.

Round 6 is the routed database and GDS that the make targets build. Its
own checks give:

=================== ======= ==================================================
Check               Result  Figure
=================== ======= ==================================================
triplets            pass    1,244 triplets, smallest gap 8.16 um, no voter fault
clock trunks        pass    237 trunk nets at 0.60/0.60 um on met3 and met4
clock skew          fail    core_clk 0.946 ns, cfg_clk 0.345 ns (target 0.6)
clock insertion     fail    core_clk 5.37 ns, cfg_clk 4.74 ns (target 3.5)
floorplan           fail    utilization 27.3% against 44%; keep-out, pins,
                            macro orientation, chains and layers pass
=================== ======= ==================================================

Skew and insertion are those of the clock report at the slow corner with
the space-grade derates on extracted wires.

Findings
========

* The test inputs are constant under both modes' case analysis, so repair
  left their nets alone, while sign-off holds them to the 1.0 ns slew limit
  (``_30627_/A`` at 1.369 ns on the ``test_mode_i`` net). Repair now runs
  with the test inputs free.
* Antenna repair on global routes left two long nets into registers
  (``net502``, side-area ratio 3,834 against 3,204). A buffer halfway
  along each cured them.
* The clock tree's insertion at the slow corner is 3.4 to 4.1 ns and its
  own skew 0.68 ns before derates (round 3), against targets of 3.5 and
  0.6 ns. The
  builder delays the trees by up to 1.7 ns to spare hold repair between
  them. Cluster sizes of 12 to 40 sinks and a tighter skew limit
  did not bring the core tree under 3.4 ns.
* Timing repair put inverter pairs between replica flops and their voters,
  which the triplet check reads as voter faults (63 in round 4). The nets
  of the replica flops are now kept from repair from the clock tree stage
  on.
* The trunk rule first went only to nets that drive clock buffers alone.
  Nets that also feed a clock gate lie above the last buffer level too, and
  they now get the rule and are held to met3 and met4.
* Global routing after the tree and repair exceeds the derated capacity
  of 659 gcell edges by 759 tracks (round 6), all within their free
  tracks, and detailed routing ends with no violation.

Not checked here: DRC and LVS of the GDS, the power grid and IR drop, and
the routing, antenna and placement checks of sign-off, which belong to the
whole sign-off run. The clocks check of the sign-off subset had not ended
when this record was written.
