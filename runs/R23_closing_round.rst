=====================================================================
R23: the speed grade's closing round and its first whole sign-off run
=====================================================================

R23 is the closing round on R22's routed database (``make speed
FLOW_THREADS=14`` at 243bd07, whose flow is a48a962's), then the whole
sign-off run of the grade on its result (``signoff run
signoff/glaslyn_prf_1067.toml --record``), which wrote the grade's rows in
``runs/signoff.csv``. Nothing in the grade's synthesis, placement, tree or
routing changed: each kept its stage key.

Closing round
-------------

The round is the base's (``flow/eco.tcl``, ``flow/eco_close.tcl``,
``flow/eco_route.tcl``, ``flow/eco_trim.tcl``), with the grade's SDC, an
85 ps transition limit and the repeater pass for long nets
(``ECO_CLOSE_SPLIT``). It took 3,270 s. Figures at each step, in ps, each
session with its own corner and the SPEF of R22's final stage:

==========================================  ========  ========  ==========  =============
Step                                        WNS SS    TNS SS    Hold        Pins over 85
==========================================  ========  ========  ==========  =============
Hold at FF (4 hold buffers)                 --        --        3.8 to 5.1  7 (FF)
Hold at SS (no miss)                        -25.2     -656.5    23.5        148
Transition: 82 stronger drivers, 5 long
nets split, 81 buffers in 40 nets           -45.1     -951.0    --          0 (estimate)
Setup by threshold swaps (321 cells)        -6.8      -14.4     23.1        0 (estimate)
Routing of the 272 changed nets             -56.4     -398.1    23.5        54
Threshold trim (314 cells)                  -22.2     -82.2     23.5        43
==========================================  ========  ========  ==========  =============

The routing session stopped three times on a pin without an access point
(DRT-1231: ``u_bypass.gen_lane[1].gen_stage[0].data_q[25]`` SE,
``u_read_xbar.gen_slot_read[10].slot_q[5]`` SI and
``u_read_xbar.port_address_q[1][20]`` SE), each time listing the pin, and
the fourth attempt routed with 0 violations. The routed result is 50 ps
worse than the estimate before it: the estimate judged the changed nets
from placement, and some came out much longer. The worst pins after
routing are single-load nets of placement-repair buffers that run about
50 um from the channel between two macros to logic under the macro row:

.. code-block:: text

   net55462: place55463 (BUFx3, SLVT) at (115, 36) um to _58246_/A1 at (65, 35) um,
             23.8 fF of wire, 156.8 ps at SS
   net55450: place55451 (BUFx3, SLVT) at (129, 42) um to _57879_/A1 at (91, 28) um,
             21.7 fF of wire, 150.3 ps at SS

Sign-off
--------

``signoff run signoff/glaslyn_prf_1067.toml`` on the closed database (about
10 minutes) ended SIGNOFF FAIL. Its failures and open item:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 43 pins over; worst _58246_/A1 0.1568 ns (at most 0.085)
                      (33 pins at TT and FF; shift mode the same)
   OPEN  slack        setup/func/SS: -0.02218 ns, u_arbiter.gen_slot[1].read_register_q[0]
                      to u_read_xbar.port_address_q[0][15]; 8 of 10712 endpoints miss, by 0.08217 ns in all
   FAIL  clocks       port_skew/func/SS/core_clk: 0.061098 ns (at most 0.046875),
                      u_arbiter.gen_slot[5].tag_q[3] at 0.3574, mean 0.2963; 32 of 2321 port registers over

Every other check passed: lock, design, bench 16/16, coverage (100% of lines
and branches), mutants (96.7% and 100%), equivalence, gate-level
simulation, LVS, DRC (0), routing (0 router violations), crossings, macros,
power, IR drop, corners, constraints, exceptions and SDC. Figures of that
run:

===============================  ==================================
Figure                           R23
===============================  ==================================
Setup at SS / TT / FF            -22.2 / +103.3 / +154.6 ps
Hold at SS / TT / FF             +23.5 / +10.2 / +2.9 ps
Port skew at SS / TT / FF        61.1 / 42.7 / 33.3 ps (at most 46.9)
Clock slew at TT                 46.3 ps (at most 60)
Mean clock arrival at SS         296.3 ps
Total power (workload, TT)       145.7 mW, of which macros 105.8
IR drop                          2.53% (17.7 mV)
Placed cells                     68,686 (utilization 52.9%)
Synthesized cells                49,105
Wire length                      571,609 um, 924,018 vias
===============================  ==================================

Path classes
------------

``make class-report`` on the closed database with its SPEF at SS
(``CLASS_STAGE=6_final``), in ps:

=======================================  =======  =========
Class                                    Slack    Logic
=======================================  =======  =========
Request registers to macro read address  -16.3    725.4
``res_tag`` to operand registers         -12.6    388.3
``iss_`` to registers                    -11.2    456.8
``res_data`` far branch to macro data    +5.0     375.0
``res_data`` near branch to registers    +5.8     379.1
``ren_`` to registers                    +8.7     445.9
Port inputs to clock gate enables        +33.6    325.7
Macro read data to registers             +75.0    483.3
Registers to ``rpl_``                    +150.8   161.2
Registers to ``opd_``                    +166.3   221.8
=======================================  =======  =========

The request-to-address class also ends at ``port_address_q`` (-22.2 ps).
Every cell on these paths is SLVT; the registers at both ends are RVT scan
flops (``SDFHx1``, 109 ps from clock to output and 28 ps of setup at SS),
which the round's threshold swaps leave alone.

Scratch measurements on the closed database
-------------------------------------------

In scratch sessions (one corner each, with the round's SPEF, not part of
the flow):

- Slack around the register groups, SS setup and FF hold, in ps: the
  issue registers take -11.2 in and give -22.2 out; ``port_address_q``
  takes -22.2 and gives +28.3; the bypass hit registers take -12.6 and
  give +8.9; the macros' read address pins -16.3 (hold +16.4 at FF), write
  data +5.0 (hold +2.9), read data out +75.0.
- The 297 RVT registers with less than 15 ps of setup slack at D or Q,
  swapped to SLVT: setup at SS from -22.2 to -5.2 ps (TNS -5.2 ps), but
  hold at FF from +2.9 to -7.9 ps, on scan-in pins fed by the swapped
  registers (``u_read_xbar.port_address_q[0][18]`` SI, -7.9). Swapped to
  LVT instead: -10.4 ps at SS (TNS -15.9 ps) and -0.4 ps of hold at FF.

Outcome
-------

The closing round takes the routed grade from -40.1 ps (final report) to
-22.2 ps at SS, on 8 endpoints and four classes of the arbiter and the
bypass, and leaves 43 pins over 85 ps where its own routing made nets
longer than it had estimated. Sign-off adds a third miss: the lag that R22
put ahead of the issue gates takes 32 issue registers up to 61.1 ps past
the mean clock arrival of the port registers at SS, against a port skew
limit of 5% of the period (46.9 ps), so that lag cannot grow to carry the
issue cycle, and about 15 ps of it would have to come back. Each of the
three stands in ``signoff/pending`` with these figures.
