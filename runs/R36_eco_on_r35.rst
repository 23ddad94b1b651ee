=================================================================
R36: the ECO revision on R35's closed base (current RTL)
=================================================================

R36 builds the hold-and-slew ECO revision on the base revision that R35
signed off, with the scripts of fd461cb, and judges it with the ECO's
whole sign-off run and its own checks. Nothing in the flow changed for it.

Run
---

``make eco FLOW_THREADS=10`` in the development build at fd461cb, with the
working tree clean. Every base stage, the closing round included, found
its key equal to its inputs' content and was kept; the start variant
(eco_start) was copied from R35's final database, the ECO round ran into
eco_round (2,619 s) and the closing round again under the ECO's rules into
eco (1,895 s), 4,514 s in all.

ECO round (eco_round), one corner a session:

==========================================  ==========  ==========  ============
Session                                     Setup SS    Hold (ps)   Changes
                                            (ps)
==========================================  ==========  ==========  ============
Hold at FF, from R35's SPEF                 --          -2.99 to    129 hold
                                                        +5.03 FF    buffers
Hold at SS (nothing to repair)              -18.19      +10.33 SS   --
Transition and setup at SS                  -18.19      +10.04 SS   568 + 9
                                                                    buffers,
                                                                    27 resized
Hold again at FF                            --          -10.04 to   25 hold
                                                        +5.03 FF    buffers
Routed again                                --          --          1,491 nets
                                                                    (906 new)
Trim: 45 drivers, then 157 path cells to    -20.55 to   +7.93 SS    199 Vt
a faster Vt                                 +0.89                   swaps
==========================================  ==========  ==========  ============

The ECO's 85 ps rule found 900 pins over it at SS before repair, and 3
after the transition session's estimate; routed, 35, of which the trim's
faster drivers left 26.

Closing round under the ECO's rules (eco), with the tree left as it is
(the clock session wrote the database unchanged):

==========================================  ==========  ==========  ============
Session                                     Setup SS    Hold (ps)   Changes
                                            (ps)
==========================================  ==========  ==========  ============
Hold at FF                                  --          +0.24 to    8 hold
                                                        +5.08 FF    buffers
Hold at SS (nothing to repair)              +0.89       +7.93 SS    --
3 long nets split (46 to 76 um), 3 passes   +0.89       --          3 repeaters,
of stronger drivers, 4 more of 10 um or                             18 stronger
more split, repair_design                                           drivers
Setup: 3 cells to a faster Vt               --          --          3 swaps
Routed again                                --          --          53 nets
                                                                    (28 new)
Trim (nothing to swap)                      +2.05       +9.33 SS    --
==========================================  ==========  ==========  ============

Final reports of the flow: setup +2.05 ps at SS, hold +5.09 ps at FF, and
2 pins over 85 ps at SS, both inputs of leaf buffers of the frozen clock
tree (below).

Sign-off
--------

``signoff run signoff/glaslyn_prf_eco.toml -j 11 --record`` (signoff 1.6d)
on variant eco (974 s): **SIGNOFF OPEN**, not signed off. 28 checks passed;
open: electrical, on its ``tool:`` row of signoff/pending; not applicable:
antenna, rebuilt, levels, faults, and record, whose 22 figures this run
wrote to runs/signoff.csv.

==========================================  ===========================
Figure                                      R36
==========================================  ===========================
Setup at SS                                 +2.05 ps, iss_src_tag[19] to
                                            one_grant_q of arbiter slot 5
Hold at SS / TT / FF, 10 ps uncertainty     +9.3 / +7.8 / +5.1 ps
Transition at SS                            2 pins over 85 ps:
                                            clkbuf_leaf_53_core_clk/A
                                            89.4 ps, clkbuf_leaf_52_core_clk/A
                                            87.8 ps (frozen clock tree)
Transition at TT / FF                       0 pins over 85 ps (worst
                                            82.8 / 83.7 ps, the same pin)
Clock slew at TT                            53.3 ps (limit 60)
Port skew, core_clk                         27.7 / 27.5 / 26.9 ps at
                                            SS / TT / FF (limit 53.6)
Mean core_clk arrival                       352.4 / 257.8 / 203.2 ps
Power, full-load window (TT)                125.0 mW
Static IR drop                              VDD 2.11%, VSS 2.11%
Routing                                     0 violations, 0 of 63,818
                                            nets open
Frozen                                      clock tree, logic, ports, pins,
                                            pin order and outline: 0 changes
Disturbance goal                            1.67% (limit 4%)
Cell area                                   7,858.8 um2
Wire length                                 565,053 um
==========================================  ===========================

DRC, LVS, equivalence (892 outputs, 4,641 registers, 1,728 macro inputs),
crossings, bench 16/16, gate-level simulation, coverage (100% lines and
branches) and mutants (29 of 30, 19 of 20) pass.

The two clock-tree pins are those of R35's signed-off base, whose limit is
100 ps: R35's database read clkbuf_leaf_53_core_clk/A at 89.4 ps and
clkbuf_leaf_52_core_clk/A at 87.8 ps at SS with sign-off's SS extraction
(a session of OpenSTA on R35's final database, the func SDC and the base
release run's SS SPEF). The change order freezes the clock tree, so no ECO
may change their drivers.

Both pins are loads of one tree net, clknet_3_5__leaf_core_clk (read with
``report_net`` in the same session): its driver, clkbuf_3_5__f_core_clk
(BUFx24, RVT) at (151, 35) um, drives eight leaf buffers and the tree
builder's dummy load clkload2 (CKINVDCx12, 7.2 fF, beside the driver), 37.9
to 44.8 fF in all with 19.9 fF of wire. The two slow leaf buffers are the
two farthest, at (170, 4) and (174, 7) um, about 31 um down the die from the
driver; the other six read 83.6 ps and less. A cure would belong to the
base's tree, which the base's limit of 100 ps does not ask for, and would
need the base closed and signed off again. In a session of OpenSTA on R35's
final database with sign-off's SS SPEF and the func SDC (no change
written), the driver in SLVT took the two pins to 82.5 and 80.8 ps but
clocked the eight leaf subtrees 18.8 ps earlier, and the session's worst
setup slack fell by 9.7 ps; in LVT they read 84.9 and 83.2 ps, 11.8 ps
earlier, for 3.5 ps of setup. Either would have to come before the base's
closing round repairs hold and setup, so neither was taken further here;
taking the dummy load off or a buffer towards the two far leaves was not
tried.

The ``tool:`` row was tried again on this database: a copy of the
configuration whose mode SDCs keep 85 ps on the design and add
``set_max_transition -clock_path 100`` on every clock (``signoff run ...
--only sdc,electrical``) passed the sdc check, and the electrical check
still judged the two clock-tree pins at 85 ps. The row now names R36 and
this trial.

Own checks
----------

``make own-checks-eco`` on the same database, after the sign-off run whose
extraction it reads: every check passed.

==========================================  ===========================
Check                                       R36
==========================================  ===========================
Scan shift                                  9 chains of 82 to 570 flops
SLVT share                                  3.5% of 61,515 cells
Hold buffers                                2.66% of cell area (2,798)
Routed utilization                          49.6%
Core clock skew, all sinks                  70.3 / 53.9 / 49.3 ps at
                                            SS / TT / FF over 4,583 sinks
ECO exposure                                0.01% of instances
Idle power                                  13.3% (4.227 of 31.683 mW
                                            at TT)
Data transition, clock network aside        0 data pins over 85 ps at SS,
                                            TT and FF; 2 clock-network
                                            pins over at SS (worst
                                            clkbuf_leaf_53_core_clk/A
                                            89.4 ps)
Disturbance                                 1.63% of 61,520 instances:
                                            775 added, 229 resized,
                                            0 moved, 0 removed (limit 4%)
==========================================  ===========================

Open
----

The ECO revision is not signed off: its electrical check stays open on
the ``tool:`` row for the two frozen clock-tree pins at SS.
