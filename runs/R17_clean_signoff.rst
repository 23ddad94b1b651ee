=================================================================
R17: make signoff from a clean checkout
=================================================================

R17 runs ``make signoff`` in the clean clone that R16 started (build folder
of its own, empty at R16's start), brought to 0bc6252, so that the closing
round, the base's whole sign-off run, the own checks and the ECO revision
all run from committed files.

Base revision
-------------

``make signoff FLOW_THREADS=7`` (0bc6252), beside R18 on the other cores.
Synthesis to the final stage were kept by their stage keys (R16's results,
inputs unchanged), and the closing round ran as one stage in 5,637 s:

* hold at FF and SS, transition and setup (eco.tcl, eco_close.tcl) as in
  R14: 81 cells added, 37 changed, none moved;
* route attempt 1: 186 nets, stopped with DRT-1231 on
  gen_bank[1].u_bank.u_copy1.u_macro/wdata_in[34] after two iterations, as
  in R14; attempt 2 routed that pin's net and the 76 nets of its neighbours
  again (262 nets) and went 1,745, 183, 112, 7, 0 violations (28.8 minutes,
  peak 22.8 GB on 7 threads). R14 had needed four attempts, one pin at a
  time, before the neighbours were routed with it (83554a5);
* trim: 4 drivers given a faster Vt for transition and 53 cells on setup
  paths, 57 in all, every wire kept: setup +5.20 ps and hold +14.08 ps at
  SS, hold +5.00 ps at FF.

The closing round's netlist (base_closed/6_final.v) and the synthesised
netlist equal R14's byte for byte, and its DEF equals R14's but for its
comment lines: a clean checkout on 7 threads rebuilt R14's signed-off
database exactly.

The base's whole sign-off run (``signoff run signoff/glaslyn_prf.toml``,
signoff 1.6d, 1,168 s) ended **SIGNOFF PASS**: 29 checks passed, frozen,
antenna, rebuilt, levels and faults not applicable, and record passed (23
of 23 figures within 2% of runs/signoff.csv, which R14 wrote).

* slack, 36 of 36: setup +5.20 ps at SS (res_tag[23] to a bypass hit
  register), +120.9 ps at TT, +188.4 ps at FF; hold +14.08 / +9.82 /
  +5.00 ps at SS/TT/FF.
* electrical: no pin over 100 ps (worst opd_data[707], 97.8 ps at SS).
* clocks: slew at TT 57.9 ps; core_clk port skew 39.1 ps at SS against
  53.6 ps; mean arrival 374.9 / 274.6 / 216.5 ps at SS/TT/FF.
* IR drop VDD 2.28%, VSS 2.06%; power 124.2 mW at TT.

Own checks (``make own-checks``, in the same command): scan shift (9
chains), four-state, SLVT 2.6% of 60,387 cells, hold buffers 2.48% of cell
area (2,545), routed utilization 48.9%, core clock skew 69.5 / 58.6 /
52.0 ps at SS/TT/FF over 4,582 sinks with the 24 macro pins, ECO exposure
0.41%, and idle power 13.1% (4.054 of 30.894 mW at TT): all PASS.

ECO revision
------------

The same command then went on to ``make signoff-eco`` and had started the
ECO round's first hold session when it was stopped by hand (23:03), to run
the ECO part on 14 threads, since the base part no longer shared the
machine. The clone was brought to def6516, whose changes since 0bc6252 are
records, the README, the integration notes, signoff/pending and
runs/signoff.csv, none of them an input of a flow stage, and ``make
signoff-eco FLOW_THREADS=14`` started. The ECO round's start copy (variant
eco_start) had been made by the first command, from this build's closed
base.

``make signoff-eco FLOW_THREADS=14`` (def6516): 170 minutes to the end of
its own checks.

* ECO round (make eco-round): hold at FF, hold at SS, transition, setup and
  hold at SS, hold again at FF, then the route session (811 cells added,
  45 changed, 1,574 nets; detailed routing 10,467, 1,110, 753, 51, 10, 3,
  3, 0 violations), trim and reports. Its final netlist equals R15's
  eco_round byte for byte, which R15 had reached partly by hand: ``make
  eco`` now makes it as one command.
* ECO closing round (make eco-close): as in R18, 53 stronger drivers, 13
  repeaters on long nets, 11 buffers, 4 Vt swaps; route 679, 55, 36, 11,
  11, 0 violations; trim. Its final netlist equals R18's byte for byte.
* ECO whole sign-off run (``signoff run signoff/glaslyn_prf_eco.toml``):
  **SIGNOFF OPEN**, 29 checks passed, record passed (24 of 24 figures
  within 2% of R18's rows), electrical open only on the two frozen clock
  pins at SS (87.0 and 86.1 ps) under its 'tool:' row; setup +5.03 ps at
  SS, hold +8.42 / +7.30 / +4.58 ps at SS/TT/FF, disturbance goal 2.02%,
  power 124.5 mW, as in R18.
* ECO own checks (make own-checks-eco): scan shift, SLVT 3.1%, hold
  buffers 2.62%, routed utilization 49.3%, core clock skew 68.5 / 57.6 /
  51.1 ps, ECO exposure 0.00%, idle power 13.0% (4.063 of 31.164 mW),
  data transition (0 data pins over 85 ps at SS, TT and FF; the two clock
  pins apart) and disturbance 1.99% (844 added, 376 resized): all PASS.

So ``make signoff`` from a clean checkout builds both revisions without a
hand step: the base ends SIGNOFF PASS and the ECO SIGNOFF OPEN on its one
'tool:' row, with every own check of both passing. It ran as two commands
here (the base part on 7 threads, the ECO part on 14), split by hand at the
ECO round's first session.

Views and release runs
----------------------

* ``make views-base`` in the clone (def6516, 338 s, one session at a time):
  LEF, netlist and both SDC files equal those of main's build (R14's
  database) byte for byte; each Liberty file holds the same lines, with a
  few timing groups of one pin in another order.
* ``make views-eco -j 3`` in the clone after the ECO part (364 s): LEF,
  netlist and both SDC files equal those that R18 wrote in main's build,
  and each Liberty file holds the same lines.
* ``signoff run signoff/glaslyn_prf.toml --release -j 2 --out
  build/signoff/glaslyn_prf_release`` (def6516, 88 minutes beside the ECO
  runs): **SIGNOFF PASS** with the release bars, 29 checks passed.
* ``signoff run signoff/glaslyn_prf_eco.toml --release -j 6 --out
  build/signoff/glaslyn_prf_eco_release`` (def6516, 43 minutes beside the
  ECO's own checks): **SIGNOFF FAIL**, 29 checks passed and electrical
  failed, since a release admits no open item: the same two frozen clock
  pins at SS under the 'tool:' row.

What is open
------------

* The ECO revision is not signed off: its electrical check stays open on
  the two frozen clock pins (signoff/pending, 'tool:' row), and its release
  run fails on it.
* ``make signoff`` ran as two commands, split by hand between the base part
  and the ECO part to change the thread count; each part ran its committed
  targets without a hand step.
