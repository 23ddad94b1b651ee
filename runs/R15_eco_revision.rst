=================================================================
R15: the hold and transition ECO on R14's closed database
=================================================================

R15 is the first run of the ECO revision (requirements, section 5): hold
uncertainty 10 ps and a transition limit of 85 ps, every other limit as in
the base, with the clock tree, the macros and the flops frozen. It starts
from R14's final, signed-off database of the base revision (variant
base_closed), copied into the variant eco_start with its SPEF of each corner,
which the two report sessions of the closing round wrote again on that final
database first (setup +5.20 ps at SS and hold +5.00 ps at FF, sign-off's
figures to the hundredth; 0 pins over 100 ps).

The make targets of the round were started by hand on that copy, because
R14's closing round ran partly by hand and wrote no stage key, so ``make eco``
would have run the whole closing round of the base again first. Each step
below names the commit of the scripts that it ran.

First try (variant eco, 1de1312's ECO round without its later steps)
--------------------------------------------------------------------

``make eco-round FLOW_VARIANT=eco_start FLOW_THREADS=8``, with the sessions
of eco.tcl then committed: hold at FF, hold at SS, transition and setup at
SS, route.

=====================================  ==========  ==========  ===========
Session                                Setup SS    Hold (ps)   Pins over
                                       (ps)                    85 ps
=====================================  ==========  ==========  ===========
Base database under the ECO's rules    --          0.00 FF     34 FF
Hold at FF, 5 ps margin (152 buffers)  --          +5.00 FF    34 FF
Hold at SS (nothing to repair)         -15.62      +9.08 SS    1,104 SS
Transition (638 buffers, 22 resized)   -30.78      -2.34 SS    2 SS
Setup (4 buffers, 36 resized)          +5.20       -2.34 SS    2 SS
=====================================  ==========  ==========  ===========

The transition buffers split long nets, so that their far loads see the edge
sooner, and took hold at SS from +9.08 to -2.34 ps after the hold session
had met it. The route session found 794 cells added and 45 changed, none
moved, and routed 1,553 nets again, 942 of them new; 218 got guides of their
own. Detailed routing on 8 threads went 11,113, 1,262, 796, 102, 19, 18
violations in six iterations (23, 21, 9, 6, 2 and 4 minutes, peak 21 GB).
The session was stopped there by hand, since the same database then missed
hold at SS whatever the route, and its routing slot was needed.

Changes after the first try
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The setup session repairs hold at SS again after setup, with the setup
  margin kept (ECO_SETUP_HOLD), and a new session repairs hold at FF on its
  database (hold_last), since the transition buffers act at FF too (1de1312).
* The route session stops detailed routing after ten iterations and routes
  the nets named by the violations left again in a new attempt (83554a5).

Second try (variant eco2)
-------------------------

The ECO round of 1de1312 (``make eco-round FLOW_VARIANT=eco_start
ECO_VARIANT=eco2 FLOW_THREADS=14``) up to its route session, which was
stopped at its first iteration to take the route session of 83554a5; the
route attempts, the trim session (without its later hold guard), the final
report, the GDS and the report of each corner were then started by hand with
the ECO round's settings on 14 threads.

=====================================  ==========  ==========  ===========
Session                                Setup SS    Hold (ps)   Pins over
                                       (ps)                    85 ps
=====================================  ==========  ==========  ===========
Hold at FF (152 buffers)               --          +5.00 FF    34 FF
Hold at SS (nothing to repair)         -15.62      +9.08 SS    1,104 SS
Transition, setup, hold at SS          +5.20       +9.08 SS    2 SS
(638 + 4 buffers, 1 hold buffer)
Hold at FF again (16 buffers)          --          -7.14 to    0 FF
                                                   +5.00 FF
=====================================  ==========  ==========  ===========

The route session found 811 cells added and 45 changed, none moved, and
routed 1,574 nets again, 959 of them new; 220 got guides of their own.
Detailed routing on 14 threads went 10,467, 1,110, 753, 51, 10, 3, 3, 0
violations in eight iterations (47.6 minutes, peak 25.3 GB).

Routed, the SPEF of the ECO round's database gave a different picture from
the estimates that the round repaired on:

=====================================  ==========  ==========  ===========
Trim session, SS                       Setup (ps)  Hold (ps)   Pins over
                                                               85 ps
=====================================  ==========  ==========  ===========
Routed                                 -37.55      +8.47       70
Faster Vt for 49 drivers               -37.55      +8.47       48
Faster Vt on setup paths, 10 rounds    -8.15       -3.37       48
(351 cells in all)
=====================================  ==========  ==========  ===========

The round's own 959 new nets had been estimated from placement, and routed
they came out slower. The 48 pins left over 85 ps are driven by cells whose
Vt the trim could not raise further, and the trim's swaps, which it chose for
setup alone, took hold at SS below zero.

Changes after the second try
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make eco`` now runs the base's closing round again on the ECO round's
  routed database (variant eco_round into eco): hold at FF and SS, stronger
  drivers and pessimistic buffers for transition, Vt swaps for setup, the
  route attempts and the trim, all under the ECO's SDCs, with the trim's
  limit at 85 ps (7922043, 08f1e12).
* The trim keeps the Vt of any cell with a pin under 10 ps of hold slack at
  its corner (7922043); R14's base trim saw +14.1 ps or more, so the base
  is unchanged.

Closing round on the ECO round's database (variant eco)
-------------------------------------------------------

The second try's database became the ECO round's result (eco_round), and
``make eco-close FLOW_THREADS=14`` (7922043) ran the base's closing round on
it under the ECO's SDCs:

=====================================  ==========  ==========  ===========
Session                                Setup SS    Hold (ps)   Pins over
                                       (ps)                    85 ps, SS
=====================================  ==========  ==========  ===========
ECO round, routed (report sessions)    -8.15       -3.37 SS,   48
                                                   -0.38 FF
Hold at FF (9 buffers)                 --          +5.02 FF    --
Hold at SS (nothing to repair)         -8.15       +8.47 SS    48
Stronger drivers (53 in 3 passes),     -3.18       +8.47 SS    8
20 buffers in 27 nets
Vt swaps (2 cells)                     +5.03       +8.47 SS    8
=====================================  ==========  ==========  ===========

The route session found 29 cells added and 26 changed, none moved, and
routed 96 nets again, 38 of them new; detailed routing went 870, 78, ..., 6,
0 violations in six iterations (about 28 minutes, waiting aside). Routed,
the trim session read setup +3.79 ps and hold +8.51 ps at SS, with 7 pins
over 85 ps: two leaf clock buffer inputs of the frozen tree
(clkbuf_leaf_37/38_core_clk/A, 87.0 and 86.1 ps, as in the base), and five
data pins on three nets driven by
wire repeaters that are already the fastest Vt (BUFx5_ASAP7_75t_SL):
_56680_/A1 108.4 ps, wire51677/A 100.1 ps, and _79811_/B, place41459/A and
_79737_/B at 85.3 to 85.4 ps. These nets are 23 to 31 um between their pins
and over 100 ps only in the routed SPEF: the closing round's buffering judges
a net by its estimate, which showed them under the limit, and three passes of
stronger drivers did not reach them.

The trim session of 7922043 then stopped with an assertion in OpenSTA's
timing graph at its first query of a pin's hold slack (get_property
slack_min). Its hold guard now enumerates the hold paths under 10 ps instead
and keeps the cells on them.

With the hold paths found first, the trim session (c7f3cdf) gave 24 cells a
faster Vt, none kept by the hold guard, and the final report and the report
of each corner followed:

======  ==========  ==========  ====================================
Corner  Setup (ps)  Hold (ps)   Pins over 85 ps
======  ==========  ==========  ====================================
SS      +5.02       +8.51       7: 5 data pins on 3 nets, 2 clock
FF      +200.44     +4.95       2
======  ==========  ==========  ====================================

Disturbance against R14's final database (``make eco-disturbance``): 1.99%
of 61,167 instances, 840 added, 375 resized, none moved or removed, against
the 4% allowed.

What is open
------------

* The five data pins over 85 ps at SS. Their drivers are the fastest Vt, and
  the closing round's buffering judged their nets by an estimate that showed
  them under the limit. The next closing pass should make such drivers
  stronger until the SPEF's slew is met (more than three passes, or by more
  than one step) or buffer them from the SPEF's figure, and then route and
  trim again.
* The two clock pins of the frozen tree at SS (87.0 and 86.1 ps). No ECO may
  change them, and sign-off's electrical check holds them to the data
  transition limit; the own check ``data_transition`` judges data pins alone.
* The commands of this record were started by hand, as listed, and the
  closing round's first trim session crashed; ``make eco`` from the closed
  base has not run as one command, nor ``make signoff-eco``.

Whole sign-off run of the ECO revision
--------------------------------------

``signoff run signoff/glaslyn_prf_eco.toml -j 14 --out
build/signoff/glaslyn_prf_eco`` on the closing round's final database
(variant eco), without --record: SIGNOFF FAIL, 28 checks passed, failed
electrical and record; antenna, rebuilt, levels and faults not applicable.

* electrical: slew in both modes, 7 pins over 85 ps at SS (the five data
  pins and two clock pins above; worst _56680_/A1 108.4 ps) and 2 at TT and
  FF (_56680_/A1 98.1 and 93.1 ps, wire51677/A 90.8 and 86.4 ps).
* record: runs/signoff.csv has no row for glaslyn_prf_eco yet.
* slack, 36 of 36: setup +5.03 ps at SS (iss_src_tag[13] to an arbiter
  register), hold +8.51 ps at SS, +7.21 ps at TT and +4.95 ps at FF with
  10 ps of uncertainty.
* clocks: slew at TT 58.3 ps, port skew 38.9 ps, mean core_clk arrival
  375.3 / 274.9 / 216.8 ps at SS/TT/FF.
* frozen: no change to the clock tree, logic, ports, pins, pin order or
  outline; goals: disturbance 2.01% (the own count gives 1.99%).
* IR drop VDD 2.28%, VSS 2.06%; power 124.5 mW at TT; routing 0 violations
  and 0 of 63,535 nets open; DRC, LVS, equivalence with the synthesised
  netlist and the RTL, gate simulation, bench, coverage and mutants passed.

The own checks on the same database (``make own-checks-eco`` by its parts):
scan shift, SLVT 3.1%, hold buffers 2.62%, skew 69.5 / 58.6 / 52.0 ps,
utilization 49.3%, idle power 13.0% and disturbance 1.99% passed;
data_transition failed as above. The physical checks of this run read the
base's sign-off extraction (fixed in c2fe365), which leaves its skew and
cell figures as they are but makes its ECO exposure figure meaningless.
