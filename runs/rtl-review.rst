=========================================
rtl-review: RTL change after the freeze
=========================================

Commit c8d1c4c changes the frozen RTL for three cases of the second reading
of the plan (design review, S2, S4 and S5). Each had a failing test or check
on the frozen design before the change:

* S2, uncorrectable words: ``errors`` failed ("packet 1 flit 2 left at east,
  but its flit 2 was uncorrectable and ends it", and a drain swallowed a
  good packet).
* S4, one header decoder for three replicas: ``make check-faults`` failed on
  both forced decoder outputs, and the triplet check found 1,543 shared
  decoder cells.
* S5, one scan enable voter for all data: the triplet check found 3,984
  flops in 63 words and 57 clock gates on one voter.

================================ ============== ==============
Figure                           Frozen RTL     After
================================ ============== ==============
cells after synthesis            38,254         40,207
registers                        7,716          7,731
standard cell area (um2)         383,363        408,598
header-only decoders             9              27
test enable voters (RTL)         2              65
================================ ============== ==============

Synthesis keeps the decoder module whole, so the 27 decoders stay apart,
and equivalence with the RTL was proved on the new netlist. The bench's
eleven runs, coverage (468 of 468 lines, 175 of 175 branches) and the fault
test pass on the new RTL. The mutant draw catches 12 of 30 and 13 of 20. The
new survivors are faults in one replica's own header decoder, which the
voters now mask.

The outline stays the one fixed at the freeze (1,703.48 um for 44%), and the
layout stays at 1,931 um. The routed area grew from 557,072 to 623,045 um2
of cells and taps (pr3-ring-1931), so utilization at 1,931 um rose from
26.7% to 29.9%.
