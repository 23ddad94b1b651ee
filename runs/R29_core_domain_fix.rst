=================================================================
R29: the base revision on the mended core-domain RTL
=================================================================

R29 runs the base revision's flow from synthesis to the closing round on
the RTL of 623cd88, in which the command acknowledge rises at the edge at
which a clear acts and a core reset clears the read port enables. The
machine was new, so the build folder started empty, and every stage ran on
12 threads with nothing else beside it. The flow's scripts and settings are
those that built R14 and R17.

Flow
----

``make close FLOW_THREADS=12`` (623cd88):

==========  ========  ==================================================
Stage       Seconds   Note
==========  ========  ==================================================
synthesis   144       48,052 cells (Yosys statistics)
floorplan   123
placement   776
tree        707       111 gates, 387 clones, 540 branches within 33.0 ps
routing     4,292     detailed routing 11,057, 10,860, 974, 65, 29, 19,
                      19, 0 violations
final       260       setup -23.3 ps, TNS -261.6 ps (flow's own report)
close       2,362     route session retried once (DRT-1231 on one SE pin)
==========  ========  ==================================================

The closing round's own figures at SS, from the routed SPEF:

=====================================  ==========  ==========  ===========
Session                                Setup SS    TNS (ps)    Hold (ps)
                                       (ps)
=====================================  ==========  ==========  ===========
Routed database                        -66.55      -773.0      -30.67 FF
Hold at FF (46 endpoints)              --          --          +5.08 FF
Stronger drivers (61 in 3 passes)      -66.55      -921.4      +16.25 SS
Vt swaps (273 cells)                   -36.19      -36.2       +16.25 SS
Routed again, trim (110 Vt swaps)      -39.88      -40.6       +17.62 SS
=====================================  ==========  ==========  ===========

R14's routed database had read -13.29 ps and -70.2 ps at the same point.

Sign-off
--------

``signoff run signoff/glaslyn_prf.toml -j 12`` (signoff 1.6d) on the closed
database: **SIGNOFF FAIL**, 25 checks passed, and slack, clocks, electrical
and record failed.

* slack: setup -39.9 ps at SS, iss_src_tag[32] to
  u_arbiter.gen_slot[5].one_grant_q, 2 of 10,716 endpoints; hold -2.5 ps at
  FF, res_tag[29] to u_bypass.gen_result[3].entry_q[2], 1 endpoint.
* electrical: 13 pins over 100 ps at SS, 11 of them leaf clock buffer
  inputs (clkbuf_leaf_65_core_clk/A 160.8 ps, clkbuf_leaf_70 158.0 ps) and
  two data pins (110.3 and 104.2 ps).
* clocks: port skew 77.7 / 70.2 / 63.4 ps at SS / TT / FF against 53.6 ps
  (u_bypass.gen_select_slot[3].hit_q[1] at 464.4 ps against a mean of
  386.8 ps at SS), clock slew at TT 63.9 ps against 60 ps, skew over all
  sinks 111.9 ps at SS.
* record: setup and wire length (565,222 um) outside 2% of R14's rows.
* passed, among the others: bench (16 runs), coverage (lines and branches
  100%), mutants (29 of 30 and 19 of 20), gate-level simulation, equivalence
  with the RTL, crossings, DRC, LVS, routing, IR drop 2.05%, power
  125.0 mW at TT.

Cause
-----

All three timing misses come from the tree. Five nets of its third level
drive 12 to 14 leaf buffers (BUFx24) each. clknet_3_1__leaf_core_clk, for
one, spans 34 by 47 um from its driver and carries 170 um of wire, 46 um on
M4 and 106 um on M5. The tree's repair judged such nets with the M5
estimate of cts_pre.tcl, which put their far leaf inputs near 60 ps; the
routed extraction puts them at 121 to 161 ps at SS. The late leaves carry
the registers that miss the port skew bound, and they raise the mean
arrival that the port budgets count from (386.8 ps at SS, R14 374.9 ps),
so that an issue input reaching a register on an early branch
(one_grant_q at 329 ps) misses setup by 40 ps. R14's tree, built by the
same script on R13's netlist, had no such net: its clock slew at TT was
57.9 ps.

The mended RTL adds one register and one gate level at the port enables,
far from these paths; the tree's shape changed with the placement, not
with the logic.

What is open
------------

The base revision is not signed off on this RTL. R30 changes the tree
stage (flow/cts.tcl, wide branch nets) and runs the flow again from it.
The ECO revision has not been built on this base.
