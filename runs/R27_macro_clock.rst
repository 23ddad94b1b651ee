===================================================================
R27: the last setup path, by the clock of the macro copy it ends on
===================================================================

R27 runs the balance stage and the fourth closing round again (``make
speed-close4 FLOW_THREADS=8``, commit 2182247) with one change to
``speed/balance.tcl``: a macro input that misses setup at the pick now takes
the chain of the macro clock pin that captures it, as a register takes its
clock gate's. Every stage up to the third closing round kept its key. The
speed grade's whole sign-off run on the result ended **SIGNOFF PASS**.

Cause
-----

R26 (runs/R26_balance.rst) ended SIGNOFF OPEN on one path, setup at SS
-1.3 ps from ``equal_q[1]`` of arbiter slot 2 (RVT) to ``raddr_in[3]`` of
bank 1, copy 0. That register's LVT or SLVT leaves a hold path at FF under
the 5 ps margin whose every net is critical at SS, so the check session steps
it back. The capturing side had room: the copy's read path, launched by the
same macro clock, had 163.8 ps of setup slack at SS. The balance step walked
register clock pins only, so it never tried that copy's clock.

Scratch sessions on R26's database, one corner each, gave the copy's
dedicated clock buffer ``gen_bank[1].u_bank.u_copy0.u_macro_clock_buffer``
(BUFx16f, its only loads the copy's ``rclk`` and ``wclk``) one Vt slower, LVT
to RVT:

.. code-block:: text

   SS: WNS -1.32 -> +1.87 ps, TNS -1.32 -> 0
       raddr_in[3] -1.32 -> +7.35 ps; rclk 354.0 -> 364.0 ps
       copy's read path 163.8 -> 153.8 ps
   FF: hold into the macro 15.92 -> 12.85 ps (wdata_in[3]); worst hold 5.03 ps

and its upstream delay buffer ``issue_lag_79`` (BUFx2, LVT to RVT) alone
read +1.87 ps at SS with hold into the macro at FF 13.46 ps.

Step
----

In the pick session's second step (clock gates later), the endpoints that
miss are now read with the clock pin that captures each. A register takes
its clock gate and the single-sink buffers ahead of it, as before. A macro
input takes the macro's own clock buffer, where that buffer drives only the
macro's clock pins, then the single-sink buffers ahead of it. Each cell goes
to the next slower Vt and is kept where TNS rises, WNS doesn't fall and every
sink behind it stays within the skew bound (BALANCE_SKEW, 76 ps after the
earliest sink). A macro's clock pin is held to the skew bound alone, not to
the port skew bound, since sign-off's port skew counts registers on port
paths (R26's figure, 26.5 ps at SS, came with this copy's clock 58 ps after
the mean). The core clock skew own check judges the macro pins with every
other sink.

Run
---

``make speed-close4 FLOW_THREADS=8`` at 2182247: the balance stage took
1,384 s and the closing round 1,763 s. At SS unless marked, in ps:

==========================================  ========  ========  ============
Step                                        WNS       TNS       Spread, SS
==========================================  ========  ========  ============
Routed input (R25's final database)         -13.0     -26.1     86.5
3 hold buffers out                          -13.0     -24.7     --
3 gates later (ICGs to RVT)                 -5.1      -7.3      --
Copy 0 of bank 1, clock buffer to RVT       -2.0      -2.2      --
3 cells of the latest gates to SLVT         -2.0      -2.2      75.4
8 registers to SLVT (pick, not timed)       --        --        --
Hold at FF: 9 hold buffers, -2.8 to +5.0    --        --        --
Setup before routing (estimate)             +2.53     0         --
Routing of 20 changed nets                  +1.87     0         --
Threshold trim (0 cells)                    +1.87     0         --
==========================================  ========  ========  ============

With the copy's clock buffer at RVT, ``raddr_in[3]`` read +3.6 ps at the
pick. The step then tried ``issue_lag_79`` and did not keep it, since TNS
did not rise. The check session at FF stepped ``equal_q[1]`` of slot 2 back
from SLVT to LVT and then to RVT, as in R26, and the other seven registers
kept SLVT. Detailed routing of the 20 changed nets ended with 0 violations
(12.5 minutes, peak 24.2 GB). The round's report at FF reads hold +5.03 ps
and 0 pins over 85 ps.

Sign-off
--------

``signoff run signoff/glaslyn_prf_1067.toml --record`` (signoff 1.6d) ended
SIGNOFF PASS: 28 checks passed; frozen, antenna, rebuilt, levels, faults and
record were not applicable. The setup row was taken out of signoff/pending
before the run, since sign-off fails a pending row that no check fails
under.

.. code-block:: text

   PASS  slack       36 of 36 items passed
   PASS  clocks      16 of 16 items passed
                     note: 422 listed registers are not held to the mean arrival
   PASS  electrical  13 of 13 items passed
   SIGNOFF PASS glaslyn_prf_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ==========================  ==========================
Figure                           R26                         R27
===============================  ==========================  ==========================
Setup at SS / TT / FF            -1.3 / +104.9 / +159.2 ps   +1.87 / +104.9 / +159.2 ps
Worst setup path at SS           slot 2 ``equal_q[1]`` to    ``res_tag[23]`` to the
                                 ``raddr_in[3]``, bank 1,    bypass hit register
                                 copy 0                      ``hit_q[1]`` of select slot 0
Hold at SS / TT / FF             +12.1 / +9.9 / +5.0 ps      +12.1 / +9.9 / +5.0 ps
Pins over 85 ps (SS, TT, FF)     0, 0, 0                     0, 0, 0 (worst 84.1 ps, a
                                                             clock leaf buffer at SS)
Port skew at SS / TT / FF        26.5 / 19.3 / 17.4 ps       26.5 / 19.3 / 17.4 ps, the
                                                             issue registers listed
Clock slew at TT                 46.5 ps                     46.5 ps
Total power (workload, TT)       145.8 mW                    145.8 mW
IR drop, VDD / VSS               2.53% / 2.42%               2.53% / 2.42%
Placed cells                     68,721                      68,721
Cell area                        8,430.7 um2                 8,430.7 um2
Routing                          0 violations, 0 open        0 violations, 0 of 69,701
                                                             nets open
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
   PASS  speed_idle_power    idle 14.6% of full load (5.753 of 39.348 mW at TT)

The copy's clock, now at 364 ps at SS, stays inside the spread (297 to
372 ps). A scratch session at FF on this database and its SPEF reads hold
into that copy 12.85 ps at ``wdata_in[3]`` (15.92 ps in R26). Routed
utilization stays in signoff/pending: the grade keeps the
base's die while timing at 937.5 ps added cells.

Views: ``make views-speed`` wrote the grade's views from this database, and
runs/layout_1067.png was drawn again from its GDS (``make
layout-picture``).

Open
----

- Routed utilization 52.3% against the base's own-check window of 46 to 50%
  (pending row).
- The worst setup path at SS keeps 1.87 ps, under the closing round's 5 ps
  margin. No margin beyond the limits is claimed.
