=================================================================
R33: the closing round again, with up to three delay buffers a cell
=================================================================

R33 runs the closing round again on R32's routed database (tree, routing
and final stage kept by their keys), at 359f94b: the clock session's setup
pass gives a cell up to three delay buffers and counts endpoints under the
setup margin (5 ps) as failing. R32 had left one_grant_q of arbiter slot 5
at -5.7 ps in the session's own timing and -10.7 ps routed.

Closing round
-------------

``make close FLOW_THREADS=14`` (in the second build folder, see R32): 2,963 s.

==========================================  ==========  ==========  =========
Session                                     Setup SS    TNS (ps)    Spread
                                            (ps)                    (ps)
==========================================  ==========  ==========  =========
Routed database (as R32)                    -30.55      -153.12     77.5
Clock: transition and Vt passes (as R32)    -25.61      -96.66      57.7
Clock: 18 delay buffers (5 passes)          -9.77       -18.17      69.2
Stronger drivers, then Vt swaps             -1.48       -1.48       --
Routed again (148 added, 29 changed cells,  --          --          --
364 nets; one retry on a pin without
access), trim
Final report                                -10.34      -10.34      --
==========================================  ==========  ==========  =========

Spread is over every core_clk sink at SS with the SDC's 5% derate. Hold at
FF read +2.72 ps in the final report, and two pins stayed over the
transition limit at SS. The third buffer a cell changed little: the pass
ended 0.7 ps better than R32's, and the routed result 0.3 ps.

Sign-off
--------

``signoff run signoff/glaslyn_prf.toml -j 10`` (signoff 1.6d, 359f94b, with
the lock compared): **SIGNOFF FAIL**, 26 checks passed; failed: electrical;
open: slack, record.

* setup -10.34 ps at SS, 1 of 10,716 endpoints: iss_src_tag[19] to
  u_arbiter.gen_slot[5].one_grant_q (pending row);
* electrical: place42238/A and place42236/A at 108.2 and 106.7 ps at SS
  (pending row), and place42238/A at 100.1 ps at TT, a new miss, listed in
  signoff/pending with its figure;
* record: wire length 562,840 um against R14's row.

Passed, beside the rest: hold +2.7 ps (worst, FF), port skew 38.1 ps at SS
(limit 53.6), clock slew at TT 53.6 ps (limit 60), skew over all sinks
62.9 ps, mean core_clk arrival 350.5 ps at SS, power 124.7 mW, cell area
7,783 um2, IR drop, DRC, LVS, equivalence, bench 16/16, gate-level
simulation and mutants.

Own checks
----------

``make own-checks`` on the same database: every check passed. Scan shift
(9 chains of 82 to 570 flops), four-state, SLVT 3.2% of 60,732 cells, hold
buffers 2.51% of cell area (2,609), routed utilization 49.3%, core clock
skew 69.7 / 53.4 / 49.2 ps at SS / TT / FF over 4,583 sinks (R30: 101.8 ps
at SS), ECO exposure 0.38% and idle power 13.4% (4.222 of 31.469 mW at TT).

Next
----

The long net's two pins call for the repeater step that the ECO revision's
closing round already uses (ECO_CLOSE_SPLIT), whose stated reason for
leaving it out of the base (rebuilding the signed-off database unchanged)
no longer holds on this RTL. The issue path needs a later clock at slot 5's
gate clone, which the launch slack of the read crossbar's address
registers holds back. Neither was run in this record.

Layout picture of the closed database: runs/layout_r33.png (`make layout-picture`).
