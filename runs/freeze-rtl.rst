=====================
freeze-rtl: RTL freeze
=====================

The RTL is frozen at commit 7256ac8 ("Vote the test signal copies for the
single-copy data path"). From here on an RTL change needs a reason from a
report, a review or a failing test, and is recorded as a run of its own.

What the frozen RTL has been through:

- the testbench, all eleven runs passing, with coverage of 100% of lines and
  branches (456 lines, 165 branches);
- the mutant draw, 15 of 30 and 13 of 20 caught, the survivors being
  single-replica faults masked by the voters (listed as open);
- equivalence of the synthesized and the routed netlist with the RTL, and
  the full sign-off run on the routed layout pr2-ring-1931.

The square outline that 44% utilization gives from the routed cell area of
pr2-ring-1931 (557,072 um2 of cells and taps) is a die of 1,703.48 um
(2,901,857 um2), core x 10.12 to 1,691.60 um and y 10.88 to 1,692.36 um.
The derivation is in the specification, section Floorplan. That outline did
not route in any of the three arrangements (fp1 to fp3 at 1,651 um, fp4 up
to 1,891 um), so the layout stays at 1,931 um.
