========================================================
ct1: clock trunk reach, and timing after the last change
========================================================

Two misses of release 1.0 came to light once the finish stage timed the
routed design on the kit's slow extraction rules, as sign-off does (run
eco1):

* The trunk from ``core_clk_pin4`` at the clock pin (792, 35 um) to the
  north-east quarter's first inverter ``core_clk_branch4`` (1,358, 1,102 um)
  is 1,633 um long after the trunk repair. At ss its ``clkbuf_16`` driver's
  output reaches 0.685 ns and the inverter's input 0.732 ns, over the
  specification's 0.6 ns for clock nets. Sign-off's electrical check did not
  list these two pins, while its own path report gives 0.687 ns at the
  driver.
* The clock report measured insertion delay on the platform's nominal
  extraction rules: 3.305 ns. On sign-off's own extraction of the slow
  corner the same layout gives 3.507 ns for ``core_clk``, 7 ps over the
  specification's 3.5 ns, with skew 0.544 ns.

A quarter's first inverter stood at the quarter's middle, so the far
quarter's pin buffer drove the longest wire. It now stands at most 1,100 um
from the clock pin along the way there (``clock_trunk_reach``), and the
inverters below it take the rest. In ``make signoff`` the clock report reads
sign-off's own extraction of the slow corner.

Runs (ring floorplan at 1,852 um, finish report on the kit's rules, ss):

========= ========================================= ======== ======== ========= =========== =========
Run       Tree                                      Setup    Hold ss  Skew      Insertion   Slew pins
                                                    (ns)     (ns)     (ns)      (ns)        over
========= ========================================= ======== ======== ========= =========== =========
eco1      release 1.0 (so-cv6's layout)             +0.264   +0.432   0.566     3.500       2
rs1       first inverter within 1,100 um of the pin +0.257   +0.312   0.418     3.397       0
rs0       rs1 without delay cells                   +0.240   +0.403   0.610     3.418       2
========= ========================================= ======== ======== ========= =========== =========

The north-east quarter's first inverter now stands at (1,152, 732 um). In
rs1 sign-off passed slack, clocks, electrical, corners, parasitics, routing,
antenna, grid and IR (run so-rs1, ``--only``). rs0 shows what the delay cells
buy: without them the skew is 0.610 ns, over the 0.6 ns target.
