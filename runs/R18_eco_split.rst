=================================================================
R18: the ECO's closing round again, with repeaters on long nets
=================================================================

R18 runs the ECO revision's closing round again on R15's ECO round result
(variant eco_round, unchanged), with one change to its transition step
(0bc6252), and judges the result with the ECO's whole sign-off run.

Cause
-----

R15's ECO left five data pins over 85 ps at SS on three nets. On the worst,
net51496, the report of R15's final database at SS (sign-off's extraction)
reads:

=====================================  ==========  ==========  ==========
Pin                                    Cap (fF)    Slew (ps)   Delay (ps)
=====================================  ==========  ==========  ==========
wire51506/Y (BUFx5_ASAP7_75t_SL)       22.94       46.74       33.46
_56680_/A1 (AO21x2, 31 um away)        --          101.97      31.56 wire
=====================================  ==========  ==========  ==========

(101.97 ps is the falling edge on that path; the check's worst, 108.4 ps, is
the rising one.) The driver's own edge is 47 ps; the 31 um wire doubles it.
Three passes of stronger drivers took the pin only from 134.0 to 118.9 ps in
the SPEF that the closing round reads, and the closing round's
repair_design, which judges a net by its placement estimate, found it under
the limit. The other two nets (net51668, 20 um, and net51539, 22 um to
three loads) are alike.

Change (0bc6252)
----------------

After the stronger-driver passes, each input pin that the routed SPEF still
shows over the limit gets a repeater (BUFx4_ASAP7_75t_L) halfway along its
net, between the driver and the middle of the far loads, which it then
drives (eco_close.tcl, split_long_nets). Nets under 10 um and nets with a
port are left to repair_design. Only the ECO's closing round asks for it
(ECO_CLOSE_SPLIT=1 in eco.mk); the base's closing round settings, and so its
database, are unchanged (its CLOSE_ARGS read the same, checked with make
--eval on both commits).

Its transition step was tried first on R15's closing-round inputs (the hold
sessions' database and eco_round's SPEF) in a scratch variant, 2 minutes a
try: 13 nets split, 11 more buffers from repair_design, 2 pins over 85 ps
left, both on the frozen clock tree.

Run
---

``make eco-close FLOW_THREADS=7`` (0bc6252) in the main build folder, beside
the clean-checkout run R17 on the other 7 cores: 3,877 s for the stage.

=====================================  ==========  ==========  ===========
Session                                Setup SS    Hold (ps)   Pins over
                                       (ps)                    85 ps, SS
=====================================  ==========  ==========  ===========
ECO round, routed                      -8.15       -0.38 FF    48
Hold at FF (9 buffers)                 --          +5.02 FF    --
Hold at SS (nothing to repair)         -8.15       +8.47 SS    48
Stronger drivers (53 in 3 passes),     -19.22      +8.47 SS    2
13 repeaters on long nets,
11 buffers in 14 nets
Vt swaps (4 cells)                     +5.03       +8.47 SS    2
=====================================  ==========  ==========  ===========

The route session found 33 cells added, 26 changed and none moved, and
routed 100 nets again, 42 of them without wires before. Detailed routing
went 679, 55, 36, 11, 11 and 0 violations in six iterations (35.7 minutes,
peak 23.2 GB on 7 threads) in its first attempt.

Routed, the trim session read setup -9.93 ps and hold +8.42 ps at SS, with
2 pins over 85 ps, and gave 23 cells on setup paths a faster Vt:

======  ==========  ==========  ====================================
Corner  Setup (ps)  Hold (ps)   Pins over 85 ps
======  ==========  ==========  ====================================
SS      +5.03       +8.42       2, both clock: clkbuf_leaf_37_core_clk/A
                                86.98, clkbuf_leaf_38_core_clk/A 86.09
FF      +200.34     +4.58       0
======  ==========  ==========  ====================================

The split nets' repeaters put their slack on setup paths (the repeater is
a cell delay where the wire was), which the Vt swaps and the trim took back.

Own checks on the database (by their make targets)
--------------------------------------------------

* ``eco-disturbance``: 1.99% of 61,167 instances (844 added, 376 resized,
  none moved or removed) against 4%: PASS.
* ``data-transition`` (the ECO's own settings): 0 data pins over 85 ps at SS,
  TT and FF; 2 clock-network pins over at SS (87.0 and 86.1 ps): PASS.
* ``scan-sim``: 9 chains of 82 to 570 flops shifted with no wrong bit: PASS.
* ``idle-power``: idle 13.0% of full load (4.063 of 31.164 mW at TT): PASS.
* ``physical-checks``, after the sign-off run, on its extraction: SLVT 3.1%
  of 61,231 cells, hold buffers 2.62% of cell area (2,723), routed
  utilization 49.3%, core clock skew 68.5 / 57.6 / 51.1 ps at SS/TT/FF over
  4,582 sinks with the 24 macro pins, and ECO exposure 0.00% (no hold
  endpoint within 5 ps; one net over 85 ps, on the clock tree): all PASS.
  (R15's skew figures, 69.5 / 58.6 / 52.0 ps, came from the base's
  extraction, before c2fe365.)

Sign-off
--------

``signoff run signoff/glaslyn_prf_eco.toml --record -j 7 --out
build/signoff/glaslyn_prf_eco`` (0bc6252, signoff 1.6d, 28.8 minutes beside
R17): SIGNOFF OPEN, 28 checks passed, electrical open on its signoff/pending
row, antenna, rebuilt, levels and faults not applicable, and record not
compared (its 22 figures were written to runs/signoff.csv, the ECO's first
rows there).

* electrical, 11 of 13 items: slew/func/SS and slew/shift/SS hold the two
  leaf clock buffer inputs above, 87.0 and 86.1 ps, and nothing else; no
  pin over 85 ps at TT or FF.
* slack, 36 of 36: setup +5.03 ps at SS (iss_src_tag[13] to an arbiter
  register), +130.1 ps at TT, +200.3 ps at FF; hold with 10 ps of
  uncertainty +8.42 ps at SS (res_data[330] to a bypass register), +7.30 ps
  at TT and +4.58 ps at FF (res_data[344] to a bypass register).
* clocks: slew at TT 58.3 ps; port skew 38.9 ps for core_clk and 27.7 ps for
  fab_clk at SS; mean core_clk arrival at the port registers 375.3 / 275.0 /
  216.9 ps at SS/TT/FF.
* frozen: no change to the clock tree, logic, ports, pins, pin order or
  outline; goals: disturbance 2.02% against 4%.
* IR drop VDD 2.28%, VSS 2.06%; power 124.5 mW at TT; routing 0 violations
  and 0 of 63,539 nets open; DRC (258 rules), LVS, equivalence (892 outputs,
  4,640 registers, 1,728 macro inputs), gate simulation, bench, coverage and
  mutants passed.

What is open
------------

* The two clock pins of the frozen tree at SS stand in signoff/pending as a
  'tool:' row: the electrical check can hold transition only to the SDC's
  design-wide limit, and OpenSTA gives a clock's -clock_path limit only to
  ideal clock pins. A trial on R15's database with a design-wide 100 ps and
  -data_path 85 ps on every clock (``signoff run ... -D variant=eco_r15
  --only sdc``, 41 minutes) failed the sdc check: set_max_transition 0.1 in
  func and shift, at most 0.085. So no SDC can state the rule as a data rule
  and pass, and the own check data_transition judges the data pins.
* R18 ran ``make eco-close`` alone on R15's ECO round; ``make eco`` from the
  closed base has not run as one command. The clean-checkout run R17 runs it.
