===================================================================
R21: the speed grade with an LVT tree and resistance-aware routing
===================================================================

R21 runs the grade's own variant (``make speed-cts``, variant speed1067,
FLOW_THREADS 10) with the arbiter change of R20 and two flow changes drawn
from R20's scratch sessions: the tree stage swaps every buffer and clock gate
of the built tree to LVT and repairs setup and hold again
(``speed/cts.tcl``), and global routing keeps the most critical tenth of the
nets on the low-resistance layers (``speed/route_pre.tcl``). The tree was
then routed globally in a scratch session with those settings, to judge it
there.

Run
---

Synthesis, floorplan, placement and tree took 113, 97, 649 and 1,481 s. The
placed database equals R20's byte for byte, since the grade's settings
change nothing before the tree. The tree stage logged
``[INFO FLW-0066] 1602 clock cells swapped to LVT``, and its repair after the
swap ended at -55.4 ps before the last hold pass.

=======================================  ==========  ==========  ============
Class (slack at SS, ps)                  R20 tree    R21 tree    R21 global
                                                                 routing
=======================================  ==========  ==========  ============
Request registers to macro read address  -45.4       -17.2       -20.0
``iss_`` to registers                    -52.8       -41.1       -45.7
``res_tag`` to operand registers         -22.1       -3.3        -8.1
``res_data`` near branch                 -21.2       +2.2        -5.9
``res_data`` far branch                  -22.8       +5.6        -15.0
``ren_`` to registers                    +2.1        +13.8       -5.0
Design TNS                               -3,245      -301        -998
Hold at FF                               +5.6        +10.0       -5.3
=======================================  ==========  ==========  ============

The tree column uses the tree stage's clock wire estimate, and the global
routing column the global router's parasitics before any repair. Global
routing had no overflow, at 31.8% of the routing resources. R21's tree holds
64,478 cells, 8,044 um2 of standard cells, 6.1% SLVT and 31.1% LVT.

Outcome
-------

The two flow changes take the grade's worst slack from -52.8 to -41.1 ps
after the tree and its TNS from -3.2 to -0.3 ns. Every class but the issue
cycle is now within 20 ps, where threshold swaps have shown room (R20's
all-SLVT bound). The issue cycle, -45.7 ps at global routing, is the one
miss that neither swaps nor these settings reach, so the grade was not
routed in detail. R21 is the grade's third attempt at setup after R19
(thresholds and sizing) and R20 (the arbiter change).
