======================================================
R25: a third closing round on the registers' database
======================================================

R25 adds one step to ``make speed`` after R24 (commit 6734ddb): the base's
closing round a third time, on the routed database of the registers stage
(``make speed-close3``, variant ``speed1067_closed3``), which sign-off now
judges. Every earlier stage kept its key.

Cause
-----

R24 (runs/R24_second_round_registers.rst) left 4 pins over 85 ps at SS,
three of them on net52536, a 52 um net that only the second round's routing
showed, and hold at FF at +1.1 ps, under the round's 5 ps margin. The round
leaves registers alone, so the registers keep the Vt that R24 gave them.

Run
---

``make speed-close3 FLOW_THREADS=14`` took 1,672 s, at SS unless marked, in
ps:

==========================================  ========  ========  ============
Step                                        WNS       TNS       Pins over 85
==========================================  ========  ========  ============
Routed input (R24's final database)         -12.5     -46.5     4
Hold at FF: 3 hold buffers, +1.1 to +5.0    --        --        --
Transition: 4 stronger drivers, net52536
split halfway (4 of its 7 loads behind the
repeater), 2 buffers in 1 net (estimate)    -16.3     -70.9     0
Setup by threshold swaps (23 cells)         -12.5     -23.8     0
Routing of 14 changed nets, first attempt   -13.0     -26.1     0
Threshold trim (18 cells)                   -13.0     -26.1     0
==========================================  ========  ========  ============

Detailed routing of the 14 nets ended with 0 violations (9.5 minutes, peak
27.1 GB). The round's report at FF reads hold +5.0 ps and 0 pins over 85 ps.

Sign-off
--------

``signoff run signoff/glaslyn_prf_1067.toml --record`` ended SIGNOFF OPEN:
26 checks passed, the electrical check among them, and two items are open.
A first start of the run failed the electrical check on the pending row for
transition alone ("nothing fails under the pending row ...: remove the
row"); the row was removed and the run started again.

.. code-block:: text

   PASS  electrical  13 of 13 items passed
   OPEN  slack       setup/func/SS: -0.013018 ns (at least 0), res_tag[23] to
                     u_bypass.gen_select_slot[0].hit_q[1]/D; 5 of 10712 endpoints miss, by 0.02608 ns in all
   OPEN  clocks      port_skew/func/SS/core_clk: 0.06126 ns (at most 0.046875),
                     u_arbiter.gen_slot[5].tag_q[3] at 0.3574, mean 0.2962; 32 of 2321 port registers over

The five endpoints, from a scratch session at SS on the same database:

.. code-block:: text

   u_bypass.gen_select_slot[0].hit_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  -13.02
   u_arbiter.gen_slot[5].one_grant_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)      -8.18
   u_read_xbar.port_address_q[0][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)      -2.40
   gen_bank[1].u_bank.u_copy0.u_macro/raddr_in[3] (fakeregfile_64x64)   -1.33
   u_arbiter.gen_slot[4].one_grant_q$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)     -1.15

===============================  ==========================  ==========================
Figure                           R24                         R25
===============================  ==========================  ==========================
Setup at SS / TT / FF            -12.5 / +104.7 / +159.1 ps  -13.0 / +104.7 / +159.3 ps
Setup TNS at SS                  -46.1 ps, 10 endpoints      -26.1 ps, 5 endpoints
Hold at SS / TT / FF             +11.6 / +5.7 / +1.1 ps      +12.1 / +10.1 / +5.0 ps
Pins over 85 ps (SS, TT, FF)     4, 1, 1                     0, 0, 0
Port skew at SS / TT / FF        61.3 / 42.8 / 33.2 ps       61.3 / 42.8 / 33.2 ps
Clock slew at TT                 46.5 ps                     46.5 ps
Mean clock arrival SS/TT/FF      296.2 / 224.9 / 184.5 ps    296.2 / 224.9 / 184.5 ps
Total power (workload, TT)       145.8 mW                    145.8 mW (macros 105.8,
                                                             clock 8.1, leakage 1.67)
IR drop, VDD / VSS               2.53% / 2.42%               2.53% / 2.42%
Placed cells                     68,709                      68,715
Cell area                        8,429.5 um2                 8,430.3 um2
Utilization (sign-off)           52.9%                       52.9%
Wire length                      571,050 um                  571,068 um, 924,344 vias
Routing and DRC                  0, 0                        0 of 69,695 nets open, 0
===============================  ==========================  ==========================

Own checks, views
-----------------

``make own-checks-speed`` on R25's database and sign-off run:

==========================  ==========================================  ======
Check                       R25                                         Result
==========================  ==========================================  ======
Scan shift                  9 chains of 82 to 570 flops                 PASS
Four-state                  no control output unknown after reset       PASS
SLVT share                  7.8% of 67,877 cells (at most 32%)          PASS
Hold buffers                4.16% of cell area in 4,628 buffers (8%)    PASS
Routed utilization          52.3% (window 46 to 50%)                    FAIL
Core clock skew             86.6 / 61.8 / 50.7 ps at SS / TT / FF over  FAIL
                            4,582 sinks with the 24 macro pins (80 ps)
Disturbance exposure        0.01% of instances                          PASS
Idle power                  14.6% of full load (5.75 of 39.35 mW, TT)   PASS
==========================  ==========================================  ======

The two misses are those of R24, with the same causes, and stand as rows of
the own checks in ``signoff/pending``.

``make views-speed`` wrote the grade's views from R25's final database
(GDS 118.2 MB, LEF 268 kB, each Liberty 1.46 MB, netlist 8.0 MB, each SPEF
150.3 MB, func SDC 0.79 MB, shift SDC 0.77 MB), and ``make layout-picture``
drew runs/layout_1067.png from its GDS.

Outcome
-------

The third round takes the last four pins over 85 ps to none and hold at FF
from +1.1 to +5.0 ps, and halves the setup TNS at SS (-46.1 to -26.1 ps)
for 0.5 ps more of WNS. The grade is not signed off: setup at SS (-13.0 ps)
and port skew at SS (61.3 ps) stay open in ``signoff/pending``, both bound
to the issue cycle and its lag (plan, section 10.10).
