=================================================================
R32: tree buffers out of the macro row, and the clock session
=================================================================

R32 runs the base revision's flow again from the tree stage on R29's
placement (synthesis, floorplan and placement kept by their keys), with
the tree stage's new step that moves tree buffers out of the macro row
(63d1c68) and the closing round's new clock session (646ffb4). R31's
record gives the cause. The run used a second build folder, from a
worktree of the repository whose flow files equal those commits.

Tree
----

``make cts FLOW_THREADS=4``: 1,327 s. The new step (FLW-0039) moved seven
buffers out of the row, the root among them (clkbuf_0_core_clk, from
y = 52.92 to 67.15 um, above the row), clkbuf_1_1_0, clkbuf_2_0_0 and
clkbuf_2_2_0, and three leaf buffers. Five wide nets were split, as in R30.
Balancing went 73.0, 50.9, 35.0, 34.9 and 32.9 ps over 540 branches with
727 delay buffers (R30: 33.2 ps with 792).

Routing and the final stage
---------------------------

``make close FLOW_THREADS=14`` kept the tree stage by its key. Routing took
4,109 s: the global route stage's repair ended at -0.43 ps (R30: -25.6 ps),
and detailed routing went 36,726, 10,628, 10,555, 595, 60, 17, 15, 15 and 0
violations. The final stage took 281 s; its own report read setup -16.38 ps
and TNS -64.64 ps.

The routed tree against the tree stage's estimate, at SS without derate,
over the 4,559 core_clk registers (the same reading as in R31):

==============================  ==================  ==================
Figure                          R30 routed          R32 routed
==============================  ==================  ==================
Registers                       348.9 to 445.9 ps   332.4 to 406.1 ps
Spread                          97.0 ps             73.8 ps
Mean (estimate)                 392.6 (368.4) ps    364.3 (362.8) ps
First and second levels         up to +28.9 ps      -1.1 to -6.8 ps
against their estimate
==============================  ==================  ==================

The root net no longer goes round the row. What remains is at the third and
fourth levels, whose subtrees came -15 to +20 ps off their estimate.

Closing round
-------------

The first ``make close`` on this routed database stopped in the clock
session's setup pass (sta::Properties::getProperty on a freed path object,
mended in 646ffb4), and the second was stopped by hand in its Vt pass, to
give the setup pass macros and the launch path's endpoint (646ffb4). The
third, at 646ffb4, took 2,903 s:

==========================================  ==========  ==========  =========
Session                                     Setup SS    TNS (ps)    Spread
                                            (ps)                    (ps)
==========================================  ==========  ==========  =========
Routed database                             -30.55      -153.12     77.5
Clock: 9 drivers of slow edges to SLVT      -29.84      -141.74     76.9
Clock: 20 clock cells to a faster Vt        -25.61      -96.66      57.7
Clock: 15 delay buffers (5 passes)          -10.49      -20.92      69.2
Hold at FF, then SS (new nets estimated)    -33.18      -137.76     --
Stronger drivers, then Vt swaps             -0.25       -0.25       --
Routed again (138 added, 29 changed cells,  -10.65      -21.25      --
328 nets; one retry on a pin without
access), trim
Final report                                -10.67      -10.67      --
==========================================  ==========  ==========  =========

Spread is over every core_clk sink at SS with the SDC's 5% derate. Hold at
FF read +1.72 ps in the final report. The issue gate clone of slot 5
(u_icg_clone50) took its buffer in the fourth pass, at -27.03 ps, once the
clock cells of its launch paths' endpoints had taken theirs; in the fifth,
it was stopped again by 20.0 ps of launch slack to the read crossbar's
port_address_q[0][19], whose address gate clone 306 already had the two
buffers then allowed.

Sign-off
--------

``signoff run signoff/glaslyn_prf.toml -j 12`` (signoff 1.6d) in the
worktree, whose folder has no lock beside it, so the lock check did not
apply: **SIGNOFF FAIL**, 24 checks passed; failed: clocks; open: slack,
electrical, record.

==============================  ==================  ==================  ============
Figure                          R30                 R32                 Limit
==============================  ==================  ==================  ============
Setup at SS                     -21.2 ps, 2 ends    -10.67 ps, 1 end    0
Hold at SS / TT / FF            +13.5 / +7.1 /      +14.0 / +10.7 /     0
                                +3.5 ps             +1.7 ps
Pins over 100 ps at SS          1 (101.8 ps)        2 (107.8, 106.4)    0
Port skew at SS                 54.6 ps             38.2 ps             53.6 ps
Clock slew at TT                72.9 ps (3 pins)    53.6 ps             60 ps
Skew over all sinks at SS       95.0 ps             62.9 ps             reported
Mean core_clk arrival at SS     382.6 ps            350.4 ps            reported
Power                           124.9 mW            124.7 mW            reported
Cell area                       7,798 um2           7,782 um2           --
Wire length                     562,497 um          562,840 um          --
==============================  ==================  ==================  ============

* clocks failed only because the port skew and clock slew rows in
  signoff/pending now have nothing under them: both items pass.
* setup: iss_src_tag[19] to u_arbiter.gen_slot[5].one_grant_q, the same
  path class as R30's, now behind one delay buffer.
* electrical: place42238/A and place42236/A, the two far loads of one
  58 um net driven by a BUFx6f SLVT (place42239), 17.3 fF of wire. The
  base's closing round does not split long nets (eco_close.tcl,
  ECO_CLOSE_SPLIT), which the ECO revision's does.
* record: wire length against R14's row, as in R30.

Own checks were not run on R32's closed database: the next closing round
(R33) overwrote it.
