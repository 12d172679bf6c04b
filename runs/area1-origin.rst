=====================================================
area1: cells by origin, placed and routed
=====================================================

Release 1.0 is routed at 36.8% of the free core against the specification's
44%, and its cells grow from 522,733 um2 at placement to 657,886 um2 routed.
At the frozen outline that growth would be about 52% of the free core. The
placed and routed area is now counted by origin with ``make area``
(``flow/area_origin.py``), which names every cell by the stage or step that
made it and fails on a cell of no known origin (seen on a copy of the clock
tree stage's DEF with one prefix renamed). Utilization is by the
specification's definition: cells and taps, no fill or decap, over the core
less the macros and the keep-out.

Release 1.0 (run so-cv6's layout, build of this session)
=========================================================

======================================= ========= ========= ========= =========
Origin (um2)                            placed    tree      routed    count
                                                                      routed
======================================= ========= ========= ========= =========
synthesized cells as synthesized        405,072   401,908   401,722   40,168
scan flops, growth over plain flops     48,853    48,853    48,853    7,770
resized by repair, growth               1,398     16,503    20,795    6,978
scan enable voters and trees            13,056    12,257    12,489    1,318
port buffers and SRAM pin drivers       6,994     9,703     9,709     1,230
slew and capacitance repair             18,289    21,565    22,552    2,520
setup repair (rebuffer, remap)          0         27,361    37,710    6,067
clock tree: pin, branch, leaf, balance  0         18,485    18,429    712
clock tree: delay cells                 0         1,822     5,705     1,135
clock tree: gate copies                 0         32,409    32,409    1,439
clock tree: test voters of the copies   0         10,570    10,570    1,056
hold repair                             0         631       6,228     1,377
antenna repair                          0         0         1,645     249
tie cells and taps                      29,070    29,070    29,070    23,106
total                                   522,733   631,137   657,886   80,377
utilization of 1,789,145 um2            29.2%     35.3%     36.8%
======================================= ========= ========= ========= =========

What the tree's copies and delay cells buy
==========================================

* Gate copies (1,439) and their test enable voters (1,056), 42,979 um2
  together. A clock gate drives at most 32 fF by the tree's estimate, so a
  gate with more sinks is copied beside each cluster. Without that bound
  1,133 of 7,770 register clock pins were over sign-off's 150 ps at the
  typical corner (run so-pr4, flow8 1,139 by the estimate), and with it none
  (flow12). Each copy keeps a test enable voter of its own, which the
  triplet check and the design review require, so none of these can go.
* Delay cells (1,135, 5,705 um2). They hold the leaf drivers to within
  0.40 ns of the latest clock gate. Skew at the slow corner is 0.544 ns on
  sign-off's extraction against the specification's 0.6 ns, and insertion
  3.507 ns against 3.5 ns (so the insertion target is missed by 7 ps, see
  below), so the delay cells are what keeps the skew inside its target.
* Setup repair (6,067 cells, 37,710 um2) and hold repair (1,377, 6,228 um2)
  follow the wires.

At the frozen outline
=====================

The frozen floorplan's full flows (run fp6) place the same cells in the
smaller core and grow them more, not less:

======================================= ========= ========= =========
Origin (um2), run fr4                   placed    tree      global
                                                            route
======================================= ========= ========= =========
total                                   517,234   638,083   677,198
utilization of 1,263,852 um2            40.9%     50.5%     53.6%
======================================= ========= ========= =========

The half perimeter of the placement is the same as at 1,852 um (3.33 m
against 3.27 m), because each unit stands around its own macros at much the
same distances, so the shorter outline shortens no wire that repair buffers,
and the setup repair after the tree added 5,221 buffers in fr1 against 3,994
in release 1.0. The growth at the frozen outline is 52 to 54% of the free
core, against the specification's 44%.
