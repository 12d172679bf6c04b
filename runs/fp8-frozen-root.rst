=========================================================
fp8: the frozen outline with the tree rooted at the sinks
=========================================================

fr15 (runs/fp7-frozen-repairs.rst) routed the frozen outline with no
violation, but its clock tree missed skew and insertion delay, and sign-off
missed setup by 36 ps on 2 endpoints. These runs root both clock trees at
the sinks' centroid (specification, section Tree rooted at the sinks), each
from the reports of the one before. Every run is
``make gds PNR_FLOORPLAN=frozen PNR_DIR=build/frN`` on the synthesized netlist
of release 1.2. t17, fr19 and fr20 took fr15's floorplan and placement
unchanged (the same files), which their settings reproduce.

fr15 again
==========

The machine's build folder was empty, so fr15 was built again from commit
f586316. Its finish report equals the recorded one (setup -0.011 ns, hold
+0.109 ns, core skew 0.506 ns, insertion 3.799 ns), and sign-off's slack
check on it (so-fr15-slack, ``--only slack``) gives the same -0.0355 ns on 2
endpoints.

``make paths`` (``flow/paths.tcl``) lists the worst 20 setup paths on
sign-off's parasitics with both clock latencies and the common path credit.
On fr15 the mean credit is 0.063 ns, and 13 of the 20 have none. The worst
path:

::

  slack  crpr   launch  capture  data    start                                  end
  -0.037 0.000  3.691   2.838    10.885  u_output_west.u_credit.replica1[10]    u_input_local.u_control.replica1[23]
                                         (467, 1164) um                          (709, 707) um

  launch: clk_i 0.197, core_clk_pin3 0.625 (0.273 pF), branch3 0.613 (0.437 pF),
          branch3_1 0.681 (0.397 pF), branch3_1_2 0.459, branch3_1_2_4 0.212,
          core_clk_delay_1500 clkdlybuf4s25_2 0.554, core_clk_leaf_78 clkbuf_8 0.348
  capture (early): clk_i 0.179, core_clk_pin2 clkbuf_8 0.506, branch2 0.556 (0.537 pF),
          branch2_2 0.535, branch2_2_2 0.349, branch2_2_2_2 0.203,
          core_clk_delay_1469 clkbuf_2 0.228, core_clk_leaf_29 clkbuf_16 0.278

The two registers hang on different quarters, so no clock path is shared,
and the launch leaf sits behind a 0.554 ns delay cell that the balance gave
it before routing, so it arrives 0.85 ns after the capture register. The
data path is 10.9 ns through 33 cells from the west output's credit
counter to the local input's control, and its wires are short (the largest load on it is 0.298 pF). The cause lies in the
tree, not in the placement of the two registers.

fr16: root at the sinks, pins beside the south port
===================================================

The tree of ``flow/clock_tree.tcl`` with ``clock_root_style centroid``: an
entry ``clkinv_16`` at the pin, 16 root buffers at the centroid of the core
clock's sinks, three four-way inverter levels below each, and the clock pins
moved from east of the AXI port to beside the south port (x 1,005 to
1,035 um), which shortens the entry by about 215 um.

Outcome. Right after the balance the tree read 0.495 ns of skew and 2.848 ns
of insertion on placement estimates, but at the end of the tree stage 1.810
and 4.154 ns: legalizing the tree's cells moved 121 registers by more than
100 um, all but one in the south-west quarter, and one gate copy stood
550 um from one of its two registers, behind a ``clkbuf_2`` delay cell at
0.93 ns of slew. The first global route had 2,992 tracks over 115% and 63
gcell edges short, most of them in the west strip beside west high, and the
tree read 1.062 and 4.228 ns there. The run was stopped in detailed routing.

fr17: room, split nodes and a balance on the branches
=====================================================

From fr16's reports:

* Every register was padded by four sites on each side during global
  placement, for the tree's cells.
* Each branch node got an inverter for each half of its drivers.
* The root buffers were sized by the arrival below them, not at their own
  outputs.

Outcome. After the tree stage 0.416 ns of skew and 2.559 ns of insertion,
with 559 delay cells against 1,598 in fr15; 41 registers still moved by more
than 100 um, again in the south-west. The global routes read 0.534 and
3.412 ns, with loads 1.3 to 1.5 times those of placement at the entry, root
and first branch level. The west strip stayed crowded (1,901 tracks over
115% and 38 gcell edges short after repair, up to 155%), nets round it were
detoured (an ``or2_4`` with one load drove 0.493 pF), and setup after the
repair on global routes read -2.458 ns, against -0.471 ns in fr15. Stopped.

t17 and fr18: the pins back east of the AXI port
================================================

Two runs tested whether the pin move had crowded the west strip. t17 took
fr15's floorplan and placement with fr17's tree and no padding; fr18 had
fr15's pins with the padding.

==================================== ========= ========= =========
Figure                               fr15      t17       fr18
==================================== ========= ========= =========
tree stage: skew / insertion (ns)    0.507 /   0.476 /   0.441 /
                                     3.142     2.766     2.705
delay cells after the tree stage     1,598     1,887     not read
global routes: tracks over 115%,     1,279, 9  1,165, 6  814, 2
edges short                                              (first)
global routes: skew / insertion (ns) not read  0.629 /   0.575 /
                                               3.812     3.559
setup after repair on global routes  -0.471    -0.645    -0.851
==================================== ========= ========= =========

With the pins east of the AXI port the west strip was no longer crowded, so
the pin move was the cause there, and the pins stay where they were. The
padding cost 8.3% of wire length at placement (legalized 3,542,116 um in
fr18 against 3,271,017 um in fr15) and gained 0.06 ns of insertion, so it
is off. Both runs were stopped once fr19 was under way; t17 was in its
routed repair.

The tree of t17 was read by a reviewer who had no part in it (design
review, T1 to T15). The faults that shaped fr19:

* The root balance probed the branch inverters' rising outputs, which at the
  second level come from the falling edge, so it matched the wrong
  transition (T5).
* Split nodes with one driver left 52 to 54 unloaded inverters on
  ``cfg_clk`` (T1).
* The root buffers reached 0.657 ns of slew on 1.3 mm of trunk (T2).
* The root stood 65 to 75 um south of the registers' centroid (T6).

fr19: the review's fixes
========================

fr15's floorplan and placement, with the fixes of T1, T2, T5, T6, T8 and
T12. The root stands at (807, 817) um.

Outcome. After the tree stage 0.424 ns of skew and 2.645 ns of insertion,
with 567 delay cells. On the last global routes before detailed routing
0.510 and 3.432 ns (all delay cell nets routed), with 1,142 tracks over
115% and 5 edges short, and setup after repair -0.335 ns. The routed repair
reached +0.063 ns of setup with hold at +0.072 ns.

The trunk repair of the limits stage found 17 trunk nets off their rule in
its first round and 15 in its third, 12 of them ``cfg_clk`` root trunks,
40 to 153 um off: the 32 root buffers of both clocks stand at one place,
and their 32 double-width trunks crowd its neighbourhood. The stage first
stopped on a trunk net that its last route had left without a wire
(``dbWire_destroy`` on no wire), which ``flow/limits.tcl`` now skips.

The limits stage's third trunk round was still routing after 40 minutes
with hundreds of violations in each pass, and the run was stopped there.
Its routed database before the limits stage (``5_1_route.odb``), timed as
the finish stage times (the kit's slow extraction rules with the via
resistances):

::

  worst slack max 0.036
  Routed: clock core_clk skew 0.373 ns, insertion 3.201 ns over 7592 registers, mean 2.992 ns
  Routed: clock cfg_clk skew 0.292 ns, insertion 2.943 ns over 178 registers, mean 2.815 ns

  level drivers masters                                    load_pF delay_ns slew_ns
  0     1       clkinv_16 (entry)                           0.449   0.468    0.439
  1     16      clkbuf_16 12, clkbuf_8 4 (root)             0.346   0.851    0.552
  2     32      clkinv_16                                   0.336   0.564    0.345
  3     128     clkinv_16                                   0.258   0.338    0.260
  4     256     clkinv_16                                   0.287   0.370    0.284

The core tree is within the finish bounds of the specification (section
Margins to sign-off: 0.43 ns of skew and 3.40 ns of insertion), and setup
within 6 ps of its 0.03 ns margin, but ``cfg_clk``'s mean arrival stands
0.177 ns before the core clock's, against 0.10 ns, although it was 0.087 ns
after it at the tree stage. The routed wires slow the core tree more than
the configuration tree.

The worst 20 setup paths of this database on the same extraction (not
sign-off's, which needs a finished layout) all share the entry: the common
path credit is 0.094 ns on each, against a mean of 0.063 ns on fr15 with
sign-off's parasitics, where 13 of the 20 had none. Launch latencies are
2.93 to 3.08 ns against 3.69 to 3.73 ns. The path that failed fr15's
sign-off, ``u_output_west.u_credit.replica1[10]`` to
``u_input_local.u_control.replica1[23]``, has +0.423 ns of slack: its launch
leaf has a 0.217 ns delay cell in place of 0.554 ns, both ends share the
entry (0.094 ns of credit), and the launch arrives 0.56 ns after the
capture's early arrival in place of 0.85 ns. The data path is unchanged.

fr20: a smaller configuration tree at the root
==============================================

From fr19's reports:

* ``cfg_clk`` takes 4 root buffers in place of 16
  (``clock_cfg_root_split_levels``), so 20 root trunks leave the root in
  place of 32. Its 52 leaf drivers had filled 16 groups with 3 or 4 each.
* ``cfg_clk``'s mean arrival is aligned to the core clock's again on the
  global routes (``clock_cfg_align_on_routes``), with the same balance
  buffers at its pin.

Outcome. The configuration tree stood aligned after the tree stage
(mean arrivals 2.375 and 2.276 ns, one balance buffer) and again on the
global routes after two more (3.122 and 3.103 ns before repair, 3.180 and
3.134 ns after it). But the repair on the global routes left the design far
more crowded than fr19's: 3,510 tracks over 115% and 7 gcell edges short, up
to 188% near (649, 166) um at the mouth of the bottom row's west channel,
against 1,142 and 5, and setup -1.149 ns after repair against -0.335 ns, on
the same placement. The core tree read 0.532 ns of skew and 3.527 ns of
insertion there, and a root buffer drove 0.530 pF at 0.799 ns of slew, over
the 0.6 ns limit, on a trunk routed round the crowding. The run was stopped at the global routes, since the
release run needed the machine and the run was not converging better than
fr19.

Summary
=======

=================================== ========= ========= ========= =========
Figure                              fr15      fr17      fr19      fr20
=================================== ========= ========= ========= =========
clock pins                          east of   beside    east of   east of
                                    AXI       south     AXI       AXI
tree                                pin       root      root      root
tree stage: skew / insertion (ns)   0.507 /   0.416 /   0.424 /   0.415 /
                                    3.142     2.559     2.645     2.663
global routes: skew / insertion     not read  0.534 /   0.510 /   0.532 /
(ns)                                          3.412     3.432     3.527
setup after repair on global        -0.471    -2.458    -0.335    -1.149
routes (ns)
routed: skew / insertion (ns),      0.506 /   not       0.373 /   not
finish stage's extraction           3.799     routed    3.201     routed
routed setup (ns)                   -0.011    not       +0.036    not
                                              routed              routed
cells and taps on global routes     not read  not read  53.2%     not read
=================================== ========= ========= ========= =========

fr15's routed figures are its finish report; fr19's are its routed
database before the limits stage. Three full flows with the tree rooted at
the sinks (fr16, fr17, fr19), each changing the causes found in the one
before, did not close, so the ring stays the default floorplan. The best
tree is fr19's, which meets the finish bounds once routed but whose trunk
repair did not converge at the crowded root. The next run would be fr20's
change on a placement whose repair on the global routes does not crowd the
west channel's mouth.

Not done here: sign-off of any run of this campaign, since none finished;
the common path credit on sign-off's parasitics after the change (the one
above is on the finish stage's extraction).
