==========================================================
R24: a second closing round and the critical registers' Vt
==========================================================

R24 adds two steps to ``make speed`` after R23's closing round (27309e4):
the same closing round again, on the first one's routed database
(``make speed-close2``, variant ``speed1067_closed2``), and a stage that
gives the critical registers a faster Vt on that round's routed database
(``make speed-registers``, ``speed/flops.tcl``, variant
``speed1067_registers``), which sign-off now judges. The synthesis to first
closing round kept their stage keys.

Causes
------

R23 (runs/R23_closing_round.rst) left two things that a routed database can
still take:

- 43 pins over 85 ps at SS, on nets that the first round's routing made
  longer than the round had estimated from placement. The round itself
  only sees them once they are routed, so running it again on its own
  routed SPEF aims its stronger drivers and halfway repeaters at them.
- Every cell between the failing registers was SLVT, but the registers
  themselves were RVT scan flops (``SDFHx1``: 109 ps from clock to output
  and 28 ps of setup at SS), which synthesis maps in RVT and the closing
  round's swaps leave alone. In a scratch session on R23's database, the
  297 RVT registers under 15 ps of setup slack, all in SLVT, took setup at
  SS from -22.2 to -5.2 ps but hold at FF from +2.9 to -7.9 ps, on scan-in
  pins fed by the swapped registers.

Second closing round
--------------------

``make speed-close2 FLOW_THREADS=12`` (2,005 s), at SS, ps:

==========================================  ========  ========  ============
Step                                        WNS       TNS       Pins over 85
==========================================  ========  ========  ============
Routed input (R23's final database)         -22.2     -82.2     43
Hold at FF (2 hold buffers, +2.9 to +5.3)   --        --        33 (FF)
Transition: 50 stronger drivers in three
passes, 13 long nets split halfway, 8
buffers in 6 nets (estimate)                -31.8     -200.8    0
Setup by threshold swaps (92 cells)         -22.2     -100.1    0
Routing of 65 changed nets, first attempt   -23.2     -151.6    4
Threshold trim (248 cells)                  -23.2     -151.3    4
==========================================  ========  ========  ============

The split nets are the ones that R23 named, for example net55462 (place55463
to ``_58246_/A1``, 156.8 ps in R23) split at (90.0, 35.8) um and net55450
at (110.0, 35.4) um. Routing needed no second attempt this time.

Registers' Vt
-------------

``speed/flops.tcl`` runs three sessions, each with one corner loaded: at SS
it lists the RVT registers with a pin under 15 ps of setup slack; at FF it
makes every listed register SLVT, then, pass by pass, steps a register back
to LVT and then RVT wherever one of its pins has under 5 ps of hold slack,
reading the SPEF over the estimate after each pass's swaps (without that, a
first try read setup at FF as -764 ps); a third session applies the list to
the routed database. Only masters change, with the same size and pins, so
nothing is routed again. The closing round's trim then runs once more, and
the final report, GDS and one report per corner follow.
``make speed-registers FLOW_THREADS=14`` took 1,104 s:

.. code-block:: text

   [INFO FLW-0095] Registers: 316 RVT registers under 15 ps of setup slack
   [INFO FLW-0097] Registers: pass 0, 170 SLVT, 146 LVT, 0 RVT, 146 stepped back
   [INFO FLW-0097] Registers: pass 1, 170 SLVT, 111 LVT, 35 RVT, 35 stepped back
   [INFO FLW-0097] Registers: pass 2, 170 SLVT, 110 LVT, 36 RVT, 1 stepped back
   [INFO FLW-0097] Registers: pass 3, 169 SLVT, 111 LVT, 36 RVT, 1 stepped back
   [INFO FLW-0097] Registers: pass 4, 169 SLVT, 111 LVT, 36 RVT, 0 stepped back

An earlier try of the same sessions on R23's database gave 164 SLVT, 94 LVT
and 39 RVT, and in a scratch session took setup at SS there from -22.2 to
-12.3 ps, with hold at TT from +10.2 to +7.7 ps. On the second round's
database the routed trim session read -12.5 ps at SS (TNS -63.2 ps), and
its 46 swaps took TNS to -46.1 ps.

Sign-off
--------

``signoff run signoff/glaslyn_prf_1067.toml --record`` (about 11 minutes)
ended SIGNOFF OPEN, with three items open and every other check passed
(lock, placement, size, grid, structure, design, crossings, macros,
equivalence, bench 16/16, parasitics, corners, LVS, coverage, gate-level
simulation, power, mutants, DRC, routing, RTL, IR drop, constraints,
exceptions, SDC and goals):

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.012523 ns, res_tag[23] to
                     u_bypass.gen_select_slot[0].hit_q[1]/D; 10 of 10712 endpoints miss, by 0.0461 ns in all
   OPEN  electrical  slew/func/SS: 4 pins over; worst place52536/A 0.09379 ns (at most 0.085)
                     (TT and FF: 1 pin, place52536/A at 90.3 and 90.4 ps)
   OPEN  clocks      port_skew/func/SS/core_clk: 0.061251 ns (at most 0.046875),
                     u_arbiter.gen_slot[5].tag_q[3] at 0.3574, mean 0.2962; 32 of 2321 port registers over

===============================  ==========================  ==========================
Figure                           R23                         R24
===============================  ==========================  ==========================
Setup at SS / TT / FF            -22.2 / +103.3 / +154.6 ps  -12.5 / +104.7 / +159.1 ps
Hold at SS / TT / FF             +23.5 / +10.2 / +2.9 ps     +11.6 / +5.7 / +1.1 ps
Pins over 85 ps, SS              43                          4
Port skew at SS / TT / FF        61.1 / 42.7 / 33.3 ps       61.3 / 42.8 / 33.2 ps
Clock slew at TT                 46.3 ps                     46.5 ps
Mean clock arrival at SS         296.3 ps                    296.2 ps
Total power (workload, TT)       145.7 mW                    145.8 mW (macros 105.8,
                                                             clock 8.1, leakage 1.66)
IR drop, VDD / VSS               2.53% / --                  2.53% / 2.42%
Placed cells                     68,686                      68,709
Cell area                        8,426.2 um2                 8,429.5 um2
Utilization (sign-off)           52.9%                       52.9%
Wire length                      571,609 um                  571,050 um
DRC                              0                           0
===============================  ==========================  ==========================

The remaining setup misses are the same-cycle bypass (``res_tag`` to the hit
registers) and the arbiter's issue and request cycles. The worst hit
register stayed LVT, because the scan-in pin that its output feeds had too
little hold slack at FF for SLVT.

Of the four pins still over 85 ps, three are on one net: net52536, a BUFx10
(SLVT) at (87, 9) um driving seven loads along the south strip to (137, 7)
um, 16.2 fF of wire.

Own checks
----------

``make own-checks-speed`` on R24's database and sign-off run:

==========================  ==========================================  ======
Check                       R24                                         Result
==========================  ==========================================  ======
Scan shift                  9 chains of 82 to 570 flops                 PASS
Four-state                  no control output unknown after reset       PASS
SLVT share                  7.8% of 67,871 cells (at most 32%)          PASS
Hold buffers                4.16% of cell area in 4,625 buffers (8%)    PASS
Routed utilization          52.3% (window 46 to 50%)                    FAIL
Core clock skew             86.6 / 61.8 / 50.7 ps at SS / TT / FF over  FAIL
                            4,582 sinks with the 24 macro pins (80 ps)
Disturbance exposure        0.01% of instances                          PASS
Idle power                  14.6% of full load (5.75 of 39.34 mW, TT)   PASS
==========================  ==========================================  ======

The skew at SS comes from the issue gates' lag, as the port skew does. The
utilization window is the base's, for about 48%; the grade keeps the base's
die, and its repair, hold and transition buffers, LVT tree and spare gates
take it to 52.3%, so this check fails on it. On R23's database the same
checks gave the same results (SLVT 7.2%, hold buffers 4.15%, routed
utilization 52.3%, skew 86.3 ps at SS, idle power 14.6%).

Views
-----

``make views-speed`` wrote the grade's views from R24's final database in
189 s on three threads (GDS 118.2 MB, LEF 268 kB, each Liberty 1.46 MB,
netlist 8.0 MB, each SPEF 150.3 MB, func SDC 0.79 MB, shift SDC 0.77 MB).

Stage keys
----------

``scripts/stage_keys.sh`` on def6516 and on 27309e4 gives the same ten keys
for the base and ECO stages, so R17 still describes those revisions.

Outcome
-------

The second round takes the transition misses from 43 pins to 4, and the
registers' Vt takes setup at SS from -23.2 to -12.5 ps. The grade is not
signed off: setup at SS, port skew at SS and four slow pins stay open in
``signoff/pending``, with the causes in the plan, section 10.10.
