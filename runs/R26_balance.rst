=================================================================
R26: hold buffers and clock gates balanced on the routed database
=================================================================

R26 adds two steps to ``make speed`` after R25: a balance stage on the third
closing round's routed database (``speed/balance.tcl``, ``make
speed-balance``, variant ``speed1067_balance``) and the base's closing round
a fourth time on its result (``make speed-close4``, variant
``speed1067_closed4``), which sign-off now judges. Every earlier stage kept
its key. The sign-off configuration lists the arbiter's issue registers as
clocked apart for pin timing (``[[timing.offset]]``).

Cause
-----

R25 (runs/R25_third_round.rst) ended SIGNOFF OPEN on setup at SS (-13.0 ps,
5 endpoints, TNS -26.1 ps) and port skew at SS (61.3 ps against 46.9 ps), and
the own skew check read 86.6 ps at SS against 80. Scratch sessions on R25's
database, one corner each, read:

- ``one_grant_q`` of slot 5 (-8.2 ps) is reached from ``iss_src_bypass[8]``
  through two hold buffers (``hold63917``, ``hold62394``, 49 ps at SS) that
  an earlier round put between the pin and its input buffer, and slot 4's
  (-1.2 ps) from ``iss_valid[4]`` through one (``hold64179``, 25 ps). At FF
  every hold path through them keeps 27.2 ps (``bypass_q[0]`` of slot 4) and
  17.9 ps (slot 4's issue gate enable) or more.
- The bypass hit register ``hit_q[1]`` of select slot 0 (-13.0 ps from
  ``res_tag[23]``) has 83.3 ps of setup slack on the paths that it launches,
  and every register behind its clock gate 36 ps or more; the port address
  register ``port_address_q[0][15]`` (-2.4 ps) has 156.7 ps. Their gates can
  come later at no cost. A trial in the same session, each gate's ICG and
  two delay buffers from LVT to RVT, gave +27 ps at SS on slot 0's gate and
  +8.4 ps on the address gate, with hold at FF on ``hit_q[1]`` falling from
  9.3 to 0.2 ps.
- The latest sinks are the issue registers of slot 5 behind the ``tag_q``
  clone gate (383.4 ps against the earliest sink, 296.9 ps), and of slot 0
  (374 ps). Their registers have setup slack to spare at their inputs, so
  their gates can come earlier.
- The 32 registers over the port skew bound are all arbiter issue registers,
  which R22's issue lag (speed/cts.tcl) clocks late so that the issue inputs,
  420.1 ps into the cycle, reach them. Sign-off's clocks check provides for
  registers clocked apart for pin timing (``signoff help timing``: listed
  cases, ``[[timing.offset]]``). A ``--only clocks`` run on R25's database
  with the 422 registers of ``u_arbiter.gen_slot*`` listed passed every item:
  port skew 26.5 / 19.3 / 17.4 ps at SS / TT / FF over the other 1,899 port
  registers, at an unchanged mean (296.2 ps at SS).

Step
----

``speed/balance.tcl`` runs three sessions, one corner each:

- pick, at SS: hold buffers (repair's ``hold`` cells) on paths that miss
  are taken out, pass by pass, their nets joined and the joined net's wires
  removed; then, for each register endpoint that still misses, its clock gate
  and the single-sink delay buffers ahead of it go one at a time to the next
  slower Vt, each kept where TNS rises, WNS doesn't fall and no register
  behind it passes the skew bound (BALANCE_SKEW 76 ps after the earliest
  sink) or, except the listed issue registers, the port skew bound
  (BALANCE_PORT_SKEW 44 ps after the mean); then the gates of the sinks past
  the skew bound go to a faster Vt where TNS and WNS don't fall; then the
  registers of paths still under the closing round's setup margin go to
  SLVT. Nets of paths under 20 ps at SS are marked critical;
- check, at FF: a register made faster steps back while a pin of it has hold
  under 5 ps on a path whose every net is critical, which the closing
  round's hold repair may not buffer, and the stage stops if such a hold
  miss is left;
- apply: the list on the database, the critical nets marked dont-touch for
  the closing round's hold repair (which at FF does not see setup at SS),
  written with its extracted SPEF.

The closing round that follows repairs hold at FF and SS, transition and
setup, and routes the joined nets and its own cells.

Runs
----

The pick session failed seven times at the start, on the script's own errors
(a port's net, a path end read after a timing update, a macro taken for a
register); each was mended and the stage started again. Three whole runs of
the stage followed, each with the fourth closing round:

First run (R26a), the script without the issue registers' exemption and with
registers stepped back wherever hold at FF was under 5 ps:

- 3 hold buffers out: TNS -26.1 to -24.7 ps (slot 4 met; slot 5's next path,
  from ``iss_src_tag[15]``, -7.9 ps, has none);
- later: select slot 0's ICG (RVT), ``hit_q[1]`` -13.0 to -2.0 ps; the
  address gate clone 295 (RVT), ``port_address_q[0][15]`` to +5.4 ps;
  slot 5's clone 49 was refused by the port skew bound;
- earlier: slot 0's main issue gate, slot 5's clone 47 and its delay buffer
  ``issue_lag_112`` to SLVT; sinks from 296.9 to 372.3 ps, a spread of
  75.4 ps;
- registers: 3 to SLVT, all stepped back by hold at FF but
  ``one_grant_q`` of slot 5;
- closing round (1,952 s): 2 hold buffers at FF (``bypass_q[0]`` of slot 4
  at -2.6 ps after its pin's hold buffers went), 6 nets routed, 0
  violations; routed WNS -2.49 ps, TNS -5.78 ps.

Sign-off on a copy of that database (``-D variant=speed1067_r26a``, without
``--record``) ended SIGNOFF OPEN with 28 checks passed, slack alone open:
-2.49 ps (``iss_src_tag[15]`` to ``one_grant_q`` of slot 5), 3 endpoints, TNS
-5.78 ps; clocks passed with port skew 26.5 ps at SS, and the clock skew
figure fell from 82.4 ps (R25) to 72.2 ps.

Second run (R26b): the issue registers held to the skew bound alone
(BALANCE_OFFSET), and a register steps back only where its hold miss can't
be mended. Slot 5's clone 49 then went to RVT (``one_grant_q`` +1.4 ps),
``equal_q[14]`` of slot 5 and ``hit_q[1]`` stayed SLVT, and the pick ended at
-5.1 ps, TNS -7.3 ps before its register step. The closing round's estimate
before routing read
-1.33 ps on one endpoint, a macro read address (``raddr_in[3]`` of bank 1,
copy 0) from ``equal_q[1]`` of slot 2 (RVT). At the pick that endpoint
missed by 5.1 ps on a path from ``equal_q[14]`` of slot 5, whose register
went to SLVT; the pick reads one path an endpoint, so the second one, from
``equal_q[1]``, was not seen. The run was stopped during its routing to
start the third.

Third run (R26c): the registers of every path under the closing round's
5 ps setup margin are picked, not only of those that miss (this did not
reach the cause above, which the third run's result then showed). Seven went to
SLVT and all kept it at FF (``equal_q[14]`` of slot 5, ``hit_q[1]``,
``one_grant_q`` of slot 5, ``port_address_q[0][15]`` and three
``bank_two_q``). The closing round's estimate before routing again read
-1.34 ps on the same endpoint from the same register, for the same reason.
The run was stopped during its routing.

Fourth run (R26d): the register step reads up to ten paths an endpoint.

Eight registers were picked, ``equal_q[1]`` of slot 2 among them; it stepped
back from SLVT to LVT and then to its RVT at FF, since a hold path that it
launches fell under the 5 ps margin on nets that are all critical. The other
seven kept SLVT. Commit 2574727, ``make speed-close4 FLOW_THREADS=8``: the
balance stage took 969 s and the closing round 1,789 s, at SS unless marked,
in ps:

==========================================  ========  ========  ============
Step                                        WNS       TNS       Spread, SS
==========================================  ========  ========  ============
Routed input (R25's final database)         -13.0     -26.1     86.5
3 hold buffers out                          -13.0     -24.7     --
3 gates later (ICGs to RVT)                 -5.1      -7.3      --
3 cells of the latest gates to SLVT         -5.1      -7.3      75.4
7 registers to SLVT (pick, not timed)       --        --        --
Hold at FF: 9 hold buffers, -2.8 to +5.0    --        --        --
Setup by threshold swaps (0 cells)          -1.34     -1.34     --
Routing of 20 changed nets, first attempt   -1.32     -1.32     --
Threshold trim (0 cells)                    -1.32     -1.32     --
==========================================  ========  ========  ============

Detailed routing ended with 0 violations. The round's report at FF reads
hold +5.0 ps and 0 pins over 85 ps. The check session's last report of
setup at FF (-768.4 ps) is not a timing figure: it follows that session's
path searches through single pins, and the closing round's session at FF,
on the same edits, reads +159.05 ps.

Sign-off
--------

``signoff run signoff/glaslyn_prf_1067.toml --record`` ended SIGNOFF OPEN:
27 checks passed and one item is open, on its pending row.

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.001319 ns (at least 0),
                     u_arbiter.gen_slot[2].equal_q[1]$_DFF_P_/QN to
                     gen_bank[1].u_bank.u_copy0.u_macro/raddr_in[3]; 1 of 10712 endpoints miss
   PASS  clocks      16 of 16 items passed
                     note: 422 listed registers are not held to the mean arrival
   PASS  electrical  13 of 13 items passed

===============================  ==========================  ==========================
Figure                           R25                         R26
===============================  ==========================  ==========================
Setup at SS / TT / FF            -13.0 / +104.7 / +159.3 ps  -1.3 / +104.9 / +159.2 ps
Setup TNS at SS                  -26.1 ps, 5 endpoints       -1.3 ps, 1 endpoint
Hold at SS / TT / FF             +12.1 / +10.1 / +5.0 ps     +12.1 / +9.9 / +5.0 ps
Pins over 85 ps (SS, TT, FF)     0, 0, 0                     0, 0, 0 (worst 84.1 ps, a
                                                             clock leaf buffer at SS)
Port skew at SS / TT / FF        61.3 / 42.8 / 33.2 ps       26.5 / 19.3 / 17.4 ps, the
                                                             issue registers listed
Clock skew figure (sign-off)     82.4 ps                     72.2 ps
Clock slew at TT                 46.5 ps                     46.5 ps
Mean clock arrival SS/TT/FF      296.2 / 224.9 / 184.5 ps    296.2 / 224.9 / 184.5 ps
Total power (workload, TT)       145.8 mW                    145.8 mW (macros 105.8,
                                                             clock 8.1, leakage 1.67)
IR drop, VDD / VSS               2.53% / 2.42%               2.53% / 2.42%
Placed cells                     68,715                      68,721
Cell area                        8,430.3 um2                 8,430.7 um2
===============================  ==========================  ==========================

Own checks (``make own-checks-speed``) on the same database:

.. code-block:: text

   PASS  speed_scan_shift    9 chains of 82 to 570 flops
   PASS  speed_four_state    no control output unknown after reset
   PASS  speed_slvt_share    7.8% of 67883 cells are SLVT
   PASS  speed_hold_buffer_area 4.16% of cell area in 4634 hold buffers
   FAIL  speed_routed_utilization 52.3% routed utilization
   PASS  speed_core_clock_skew SS 75.4 ps over 4582 sinks (24 macro), TT 55.5 ps over
         4582 sinks (24 macro), FF 48.2 ps over 4582 sinks (24 macro)
   PASS  speed_eco_exposure  0.00% of instances: 0 hold endpoints within 5 ps (0 macro pins), 0 nets over 85 ps
   PASS  speed_idle_power    idle 14.6% of full load (5.754 of 39.348 mW at TT)

The core clock skew row left signoff/pending (R25: 86.6 ps at SS); routed
utilization stays there.

Views: ``make views-speed`` wrote the grade's views from this database in
about 3 minutes (integration notes, section 9), and runs/layout_1067.png
was drawn again from its GDS (``make layout-picture``).

Base and ECO keys: ``scripts/stage_keys.sh`` on def6516 and on 2574727, run
into the same folder, gives the same ten base and ECO keys.

Open
----

- Setup at SS, -1.3 ps on one path (pending row): ``equal_q[1]`` of slot 2
  keeps RVT, since its faster Vt leaves a hold path at FF under the 5 ps
  margin on critical nets only. The balance step walks register clock pins
  only, so it did not try the macro copy's clock. Scratch sessions on this
  database, one corner each, with that copy's delay buffer ``issue_lag_79``
  at RVT instead of LVT:

  .. code-block:: text

     SS: worst slack max 1.87, tns max 0.00
         gen_bank[1].u_bank.u_copy0.u_macro/raddr_in[3]  5.05 from u_arbiter.gen_slot[2].equal_q[1]$_DFF_P_/QN
         from macro rclk: 156.05 to u_read_xbar.gen_slot_read[10].slot_q[63]$_DFF_P_/D
     FF: worst slack min 5.03; hold into the macro 13.46 at wdata_in[3] (15.92 before)

  This has not been run through the flow, and sign-off has not judged it.
