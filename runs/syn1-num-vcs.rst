==================================================
syn1-num-vcs: first synthesis at 2, 4 and 6 VCs
==================================================

The plan leaves ``NUM_VCS`` open between 2 and 6 and sets it from the first
synthesis: the value whose cell count lands nearest the 38,000 cells of the
estimate is taken. We synthesized the complete RTL at each value with
``make synth NUM_VCS=n`` (slow corner, registers kept, voters and clock gates
held), before the link readiness fixes.

Results
=======

======= ========= ===================== ======= ===== ====================== ==================
NUM_VCS all cells without buffers, ties flops   maj3  standard cells (um2)   slack at estimate
======= ========= ===================== ======= ===== ====================== ==================
2       36,150    36,114                7,359   3,428 362,106                +0.001 ns
4       56,003    55,539                11,156  5,172 553,746                +0.05 ns
6       80,861    79,866                14,649  6,907 768,912                +0.21 ns
======= ========= ===================== ======= ===== ====================== ==================

All three carry the eight macros (1,525,700 um2). The estimate's slack is
taken at the slow corner with the 1.13 late derate and 0.38 ns uncertainty.

Decision
========

``NUM_VCS`` = 2 is nearest 38,000 cells, so the top's default is 2: one VC
per message class, 128 entries per VC in each mesh input's SRAM and 8 flits
per VC in the local input. At 4 VCs the cell area matched the plan's area
estimate, but the count ran 47% over the estimate, because the triplicated
staging tags and the allocation state grow with the VC count.

After the readiness fixes and the voted test signals the same synthesis
gives 38,262 cells (``make synth`` at the commit that adds the voted test
signals).
