=================================================================
R30: the base revision with wide branch nets split
=================================================================

R30 runs the base flow again from the tree stage on R29's placement, with
one change to the tree stage (3a0090c, flow/cts.tcl): every tree net that
drives more than eight buffers is split in two along its longer side, and
the half away from the driver gets a copy of the driver, fed from the same
net. R29's record gives the cause.

Tree
----

``make cts FLOW_THREADS=8`` (3a0090c) kept synthesis, the floorplan and
placement by their keys and ran the tree stage in 827 s. It split five nets
(FLW-0038), clknet_3_1__leaf_core_clk among them, which now drives six leaf
buffers, the other six hanging on the copy ``clock_split_1``. Balancing then
went 67.1, 47.4, 35.3 and 33.2 ps over 540 branches with 792 delay buffers,
as R29's had (67.3 to 33.0 ps, 800 buffers).

Routing onward
--------------

``make close FLOW_THREADS=14`` (3a0090c) kept the earlier stages by their
keys. Routing took 3,562 s (detailed routing 37,263, 11,040, 10,623, 838,
70, 10, 10, 0 violations), the final stage 290 s and the closing round
1,674 s, whose route session routed 260 nets in one attempt.

The closing round's own figures at SS, from the routed SPEF, beside R29's:

=====================================  ==========  ==========  ==========
Session                                R29 setup   R30 setup   R30 TNS
                                       (ps)        (ps)        (ps)
=====================================  ==========  ==========  ==========
Routed database                        -66.55      -28.04      -137.1
Stronger drivers                       -66.55      -37.52      -227.6
Vt swaps                               -36.19      -23.33      -27.4
Routed again, trim                     -39.88      -21.17      -23.1
=====================================  ==========  ==========  ==========

Sign-off
--------

``signoff run signoff/glaslyn_prf.toml -j 14`` (signoff 1.6d, 3a0090c's
flow) on the closed database: **SIGNOFF FAIL**, 25 checks passed, and
slack, clocks, electrical and record failed, each now on one or a few
items.

==============================  ==================  ==================  ============
Figure                          R29                 R30                 Limit
==============================  ==================  ==================  ============
Setup at SS                     -39.9 ps, 2 ends    -21.2 ps, 2 ends    0
Hold at SS / TT / FF            +17.6 / +5.3 /      +13.5 / +7.1 /      0
                                -2.5 ps             +3.5 ps
Pins over 100 ps at SS          13 (11 clock)       1 (data, 101.8 ps)  0
Port skew at SS / TT / FF       77.7 / 70.2 /       54.6 / 48.5 /       53.6 ps
                                63.4 ps             43.1 ps
Clock slew at TT                63.9 ps             72.9 ps (3 pins)    60 ps
Skew over all sinks at SS       111.9 ps            95.0 ps             reported
Mean core_clk arrival at SS     386.8 ps            382.6 ps            reported
Power at TT                     125.0 mW            124.9 mW            reported
IR drop                         2.05%               2.08%               3%
Placed cells, cell area         62,302, 7,839 um2   61,664, 7,798 um2   --
==============================  ==================  ==================  ============

The split removed every leaf buffer input over the limit, and with it the
hold miss and most of the port skew. What is left:

* setup -21.2 ps at SS on iss_src_tag[22] to
  u_arbiter.gen_slot[5].one_grant_q. Every logic cell on the path is SLVT.
  The capturing register hangs on the arbiter's issue gate clone under
  clkbuf_3_7__f, about 40 ps before the mean arrival. That net drives
  twelve loads but was not split, because one of them is the tree's load
  inverter (clkload3), and the split takes nets of buffers only.
* port skew 54.6 ps at SS on u_replay.opd_valid[5], 1 ps over.
* clock slew 72.9 ps at TT on three register clock pins of one select gate
  clone of the read crossbar.
* one data pin at 101.8 ps at SS (place42933/A).
* record: R14's rows in runs/signoff.csv, of the RTL before 623cd88.

Each stands in signoff/pending with its figure. The next attempt at the
setup miss is at the tree, where the issue gates' branches are balanced on
the M5 estimate and come out early after routing, not in another Vt round.

Own checks
----------

``make own-checks`` on the same database: scan shift (9 chains of 82 to
570 flops), four-state, SLVT 3.8% of 60,896 cells, hold buffers 2.56% of
cell area (2,663), routed utilization 49.4%, ECO exposure 0.92% and idle
power 13.5% (4.285 of 31.633 mW at TT) passed. Core clock skew failed:
101.8 / 87.7 / 77.5 ps at SS / TT / FF over 4,583 sinks against 80 ps,
from u_arbiter.destination_wrong[3] (366.4 ps at SS) to
u_replay.opd_valid[5] (468.2 ps); R14 read 69.5 ps at SS. The check wrote
its row in signoff/pending.

``make layout-picture`` on the closed database drew runs/layout_r30.png.

What did not run
----------------

The ECO revision was not built on this base, ``signoff run --release`` did
not run, and the views were not made again.
