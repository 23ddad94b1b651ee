==============================================================
R35: long nets split before any driver is made stronger
==============================================================

R35 changes only the transition step of the closing round
(flow/eco_close.tcl): a load pin over the limit in the routed SPEF on a
net that reaches 40 um or more gets its repeater halfway before the
stronger-driver passes, and a net of 10 um or more that still has such a
pin after the passes gets one as before. In R34 a stronger driver had
taken net42238 under the limit in the session's timing, and its new
footprint had the net routed again, slower than before (R34's record).

Closing round
-------------

The clock session's inputs are those of R34, so R35 kept R34's clock
session database and ran the round's later sessions, from the first hold
session to the final reports, by the stage's own command lines (make's
expansion of ``CLOSE_SESSIONS`` at 14 threads): 2,503 s. The stage key was
then written by the stage's own rule with the flow command set to ``true``
(``make close-stage ORFS=true``), so that later stages take this database;
R34's clock session had the same inputs, and ``make close`` on a clean
build runs the whole round, clock session included.

==========================================  ==========  ==========
Session                                     Setup SS    TNS (ps)
                                            (ps)
==========================================  ==========  ==========
Clock session (R34's database)              -8.63       -9.19
After the hold sessions (106 at FF)         -33.01      -134.49
25 long nets split, 7 stronger drivers,     -33.01      -248.08
transition repair
Vt swaps (47 cells)                         +5.09       0
Routed again (347 nets, then 357 after one  --          --
retry on a pin without access)
Trim, before its swaps                      -8.11       -19.44
Trim, 42 cells to a faster Vt               +2.49       0
==========================================  ==========  ==========

The split took nets of 40.9 to 105.0 um, among them net42238 (59.2 um,
2 of 11 loads behind the repeater), and left 7 drivers for the
stronger-driver passes where R34 had 32; after them no net had a pin over
the limit. After routing, the trim session found one pin over its 97 ps
margin at SS (place36776/A, 102.5 ps) and gave its driver a faster Vt.

Final reports of the flow: setup +2.49 ps at SS, hold +2.01 ps at FF, no
pin over the transition limit at SS, and 0 routing violations.

Sign-off
--------

``signoff run signoff/glaslyn_prf.toml -j 10 --record`` (signoff 1.6d, with
the lock compared), first run: SIGNOFF FAIL, 26 checks passed; failed:
slack, electrical and record, each only on a row of signoff/pending under
which nothing failed any more (setup at SS, transition at SS and TT, and
the record). The four rows were removed, and the record written by that
run.

``signoff run signoff/glaslyn_prf.toml -j 12 --record``, second run on the
same database (903 s): **SIGNOFF PASS**, 28 checks passed; not applicable:
frozen, antenna, rebuilt, levels, faults, and record, whose 21 figures
this run wrote to runs/signoff.csv. Its figures equal the first run's:

==========================================  ===========================
Figure                                      R35
==========================================  ===========================
Setup at SS                                 +2.49 ps, iss_src_tag[19] to
                                            one_grant_q of arbiter slot 5
Hold at SS / TT / FF                        +6.4 / +6.0 / +2.0 ps
Worst data transition at SS                 96.8 ps (input1538/A)
Clock slew at TT                            53.6 ps (limit 60)
Port skew, core_clk                         27.4 / 27.5 / 26.8 ps at
                                            SS / TT / FF (limit 53.6)
Mean core_clk arrival                       350.5 / 256.4 / 202.0 ps
Power, full-load window (TT)                124.7 mW, 92.7 mW macros,
                                            6.3 mW clock tree
Static IR drop                              VDD 2.05%, VSS 2.11%
Routing                                     0 violations, 0 of 63,043
                                            nets open
Cell area                                   7,781.7 um2
Wire length                                 562,788 um
==========================================  ===========================

DRC, LVS, equivalence (892 outputs, 4,641 registers, 1,728 macro inputs),
bench 16/16, gate-level simulation, coverage (100% lines and branches)
and mutants (29 of 30, 19 of 20) pass.

Own checks
----------

``make own-checks`` on the same database (611 s): every check passed. Scan
shift (9 chains of 82 to 570 flops), four-state, SLVT 3.2% of 60,740
cells, hold buffers 2.51% of cell area (2,615), routed utilization 49.3%,
core clock skew 69.6 / 53.4 / 49.2 ps at SS / TT / FF over 4,583 sinks,
ECO exposure 0.54% and idle power 13.4% (4.222 of 31.472 mW at TT).

Open
----

The ECO revision has not been built on this base, and no release runs,
views or release record of the current RTL exist.
