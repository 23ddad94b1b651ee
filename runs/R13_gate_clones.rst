=============================================================
R13: gate clones, split result data and a new grid over R12
=============================================================

R13 runs the committed flow from the floorplan on the RTL and synthesis of
R12 (48,392 cells), with four changes batched from R12's misses: one timing
view for ports, a copy of each wide clock gate at every flop group, the
result data split at its pin, and own M5 and M7 straps over every macro.
Placement and the clock tree ran on 8 threads and routing on 10. The commits
are 32f0b05 (tree, split, port references) and 9aeabe0 (grid).

One timing view
---------------

R12's routed database read three ways at SS: -44.2 ps in the flow's final
report, -11.6 ps in the repair stage and -35.2 ps in sign-off. Sessions on
that database with sign-off's SPEF per corner, and then with the flow's own
extraction, found the causes:

=====================================================  ==========  =========  ============
Session on R12's ``6_final.odb``                       Setup (ps)  Hold (ps)  Setup TNS
=====================================================  ==========  =========  ============
Flow's final report (reference pin of the tree stage)  -44.2       --         --
Repair stage (SDC read before the SPEF)                -11.6       -31.9      --
Both corners, SPEF read first                          -33.1       --         --
One corner a session, SPEF read first                  -35.23      -13.30     -284.80
Sign-off                                               -35.2       -13.3      -284.8
=====================================================  ==========  =========  ============

The register that ``at_mean_arrival`` picks is the one nearest the mean
arrival when the SDC is read. The tree stage wrote that pin into its SDC, and
every later stage kept it while routing moved the mean, which put the final
report 9 ps below sign-off. The repair stage read its SDC before the SPEF, so
it picked from arrivals without wires. With both corners loaded the pick is a
compromise, here 0.4 ps from the slow mean and 0.2 ps from the fast one,
which is not the main error. The tree stage now writes its port delays
without reference pins (flow.mk), the routing stage reads the SDC again on
the current tree, and ``make timing-report`` times each mode at one corner a
session with the SPEF read first. On R12 that report equals sign-off's
figures to 0.01 ps, and the repair stage in one corner a session starts from
the same -35.23 and -13.30 ps.

Clock tree
----------

Each gated net is now cut into groups of at most 16 flops within 40 um, and
each group gets its own ICGx4 copy of the gate. On R12's placement the trial
gave 381 copies, branches spread over 54.7 ps before padding (151.1 ps in
R12), and setup +0.13 ps and hold +7.5 ps after the tree's repair (-1.2 and
-3.6 ps in R12).

::

  [INFO FLW-0036] 111 clock gates, 386 clones
  [INFO FLW-0035] balancing pass 0: 534 branches over 80.1 ps, 522 buffers added
  [INFO FLW-0035] balancing pass 3: 534 branches over 31.6 ps, 0 buffers added
  [INFO FLW-0033] 741 clock delay buffers

After repair the worst setup slack was -0.09 ps at two endpoints and hold
+10.0 ps, the full margin. The largest gated net spans 40 um, and the mean
insertion delay with placement parasitics is 363 ps at SS and 206 ps at FF.

Global routing
--------------

::

  Total          2969768        908379           30.59%             0 /  0 /  0
  [INFO RSZ-0034] Found 1051 slew violations.
  [INFO RSZ-0038] Inserted 2025 buffers in 1028 nets.
  final |     111 |     564 |       87 |      0 |    69 |    -0.0% |    0.046 |   -43866.4 |        0.0 |      0 |

Global routing had no overflow, and M7 carried 4.2% of its capacity. Setup
repair went from -110.6 ps, at bank 5's read address, to +0.05 ps, and the
stage's report after the last incremental route read -4.9 ps (TNS -13.1 ps).
Hold ended at the 10 ps margin.

Detailed routing and the routed timing
--------------------------------------

Detailed routing converged in ten iterations (38,278, 12,034, 11,294, 967,
115, 11, 4, 2, 2 and 0 violations). The route stage took 8,618 s on 10
threads. The final database holds 64,072 instances and 10,585 um2 of cells
with the macros (49% of the core).

``make timing-report`` times each mode at one corner a session:

=====  ======  ============  ==========  =========  =========  ========
Mode   Corner  Mean arrival  Setup (ps)  Setup TNS  Hold (ps)  Hold TNS
=====  ======  ============  ==========  =========  =========  ========
func   SS      374.8         -13.29      -70.15     +11.81     0
func   FF      216.3         +188.44     0          -2.86      -3.13
shift  SS      372.1         +660.81     0          +11.33     0
shift  FF      219.1         +828.37     0          +1.12      0
=====  ======  ============  ==========  =========  =========  ========

The mean ``core_clk`` arrival fell from 423.4 to 374.8 ps at SS and from
246.2 to 216.3 ps at FF against R12. The worst setup misses are the arbiter's
grant registers (``one_grant_q``, ``bank_two_q``), reached through its
two-read ripple, and only one ``res_data`` bit misses (below). The hold misses at FF are
three: two write-data pins of bank 5 copy 1, the far branch of bits whose
slice lies beside bank 5 (-2.86 ps), and one scan input (-0.24 ps).

Whole sign-off run
------------------

``signoff run signoff/glaslyn_prf.toml -j 6`` on the final database of the
flow (variant base, before the repair stage) took 45 minutes beside the repair
stage and ended with 24 checks passed. Equivalence holds with the 386 gate
clones, and routing, DRC, LVS and the grid pass.

::

  PASS  equiv        6 of 6 items passed, 297 s
  FAIL  ir           2 of 3 items passed, 1690 s
        fail pending/drop/*: nothing fails under the pending row glaslyn_prf:ir:drop/*: remove the row
  OPEN  slack        33 of 36 items passed, 1442 s
        fail setup/func/SS: -0.013286 ns (at least 0), iss_src_tag[2] to u_arbiter.gen_slot[5].one_grant_q$_DFF_P_/D; 12 of 10713 endpoints miss
        fail hold/func/FF: -0.002863 ns (at least 0), res_data[380] to gen_bank[5].u_bank.u_copy1.u_macro/wdata_in[60]; 3 of 10700 endpoints miss
  OPEN  electrical   7 of 13 items passed, 1441 s
        fail slew/func/SS: 143 pins over; worst place41489/A 0.1597 ns (at most 0.1)

The clocks and IR checks failed only on R12's pending rows, which are now
removed. The figures against R12:

===================================  ============  ============  =========
Figure                               R12           R13           Limit
===================================  ============  ============  =========
Setup at SS (ps)                     -35.2         -13.3         0
Hold at FF (ps)                      -13.3         -2.9          0
Pins over 100 ps at SS               133           143           0
Clock slew at TT (ps)                79.3          58.0          60
Port register skew at SS (ps)        64.2          39.1          53.6
Core clock skew SS/TT/FF (ps)        108.8/102.7/  69.5/58.6/    80
                                     97.6          52.1
Mean ``core_clk`` arrival SS (ps)    423.4         374.8         --
Static drop VDD/VSS (%)              5.97/5.12     2.28/2.06     3
Power, TT (mW)                       126.9         124.1         --
Idle standard-cell power (%)         7.1           13.1          15
Hold buffers (% of cell area)        4.62          2.48          8
===================================  ============  ============  =========

The worst static drop now lies at a root clock buffer in a channel of the
macro row (129.7, 53.2 um), where the grid has no M7 strap of its own, and no
longer at a macro. Idle power rose from 7.1% to 13.1% of full load. The likely
cause, not yet split by component, is that the ungated tree now reaches 497
gates instead of 111, and a gate's clock pin toggles whether or not it is
enabled. It stays under the 15% limit with
1.9 points to spare.

Every ``res_data`` bit was timed from its port at one corner a session on
the same database: setup at SS is met on 383 of the 384 bits (worst
-5.6 ps, ``res_data[35]``) and hold at FF on 382
(worst -2.9 ps, ``res_data[380]`` into bank 5 copy 1, whose slice lies beside
its bank). No ``res_data`` path carries the shared hold delay of R12.

Repair stage on the routed database, first try
----------------------------------------------

``make repair`` (6 threads) ran its sessions one corner each on R13's final
database:

===================================  ==========  ==========
Figure, stage's own view             Before      After
===================================  ==========  ==========
Hold at FF (ps)                      -2.86       +2.73
Setup at SS (ps)                     -13.29      +0.25
Pins over 100 ps at SS               143         10
===================================  ==========  ==========

It added 474 cells and resized 28 (0.78% of 64,072) and routed 947 nets
again. Detailed routing stopped in its second iteration on a pin of an
unchanged macro:

::

  [ERROR DRT-1231] Pin gen_bank\[1\].u_bank.u_copy1.u_macro/wdata_in[34] does not have access point
  [INFO FLW-0064] ECO: routing stopped with DRT-1231, 414 nets of 3 cells cleared for attempt 2

The retry cleared the nets of that macro and its neighbours. Its iterations
left 10,630, 3,753, 3,520, 3,169, 3,146 and then 3,138 violations in every
one of the next 58 iterations, and the stage went on to its report without an
error, so it was stopped. The violations are shorts and spacing on M2 to M6
with new nets and the supply rails, 59% of them in the south band below the
macro row (x from 60 to 140 um, y under 40 um). Why the router left them was
not found. The stage now stops
with FLW-0066 when routing leaves violations, and ``make signoff`` judges the
flow's final database until the stage routes clean. Sign-off did not judge
the repaired database.

ECO rules on the same database
------------------------------

The hold and setup sessions of the repair stage were run once on this
database with the ECO's SDCs (10 ps of hold uncertainty, 85 ps transition)
and margins of 5 ps and 5%, without routing, to size the ECO:

===================================  ===============  ===============
Figure                               Before           After
===================================  ===============  ===============
Hold at FF (ps)                      -7.86            -2.27
Pins over 85 ps at SS                1,311            16
Setup at SS (ps)                     --               0.00
Hold at SS (ps)                      --               -2.36
Cells added / resized                --               850 / 157
===================================  ===============  ===============

About 1.6% of the instances change, well inside the 4% budget, but hold is
not met: the worst endpoint left is bank 5 copy 1's write data
(``wdata_in[59]``), the far branch of a bit whose slice lies beside its
bank. Hold repair at the fast corner keeps 300 ps of setup slack there
(``ECO_HOLD_SETUP_MARGIN``), because that session cannot see the slow
corner, and this guard is the likely reason that it stopped (RSZ-0064). A
second try with a guard of 100 ps met hold at FF with its full 5 ps margin
(+5.02 ps, 164 hold buffers). Setup at SS then read -19.5 ps and the setup
session brought it back to 0.00 ps, but hold at SS stayed at -2.36 ps in
both tries, because no session repairs hold at the slow corner under the
ECO's 10 ps. The ECO revision has not been run through routing and
sign-off.

Repair stage, second try: every signal net routed again
-------------------------------------------------------

The first try's iterations 0 and 1 each took about 20 minutes, as long as
in the route stage, so the router was working on the whole die anyway. The
stage was changed (eff82bc, 4359670) to destroy the wires of every signal
net and keep the guides, so that detailed routing starts as in the route
stage; the 1,384 clock nets keep their wires. Hold repair at FF now keeps
100 ps of setup slack there (300 ps had stopped it at +2.73 ps), a session
repairs hold at SS, setup is repaired to a 10 ps margin, and a second
transition pass with a pessimistic wire estimate buffers the routed nets
that the SPEF still shows over the limit (13 pins on 4 nets after the first
pass, up to 131 ps). ``make repair FLOW_VARIANT=base FLOW_THREADS=12`` took
7,027 s:

=====================================  ==========  ===========  ===========
Figure                                 Before      Stage, est.  Routed
=====================================  ==========  ===========  ===========
Setup at SS (ps)                       -13.29      +10.02       -19.86
Setup TNS at SS (ps)                   -70.15      0            -64.01
Hold at FF (ps)                        -2.86       +10.02       +2.04
Hold at SS (ps)                        +11.81      +9.32        +9.37
Pins over 100 ps at SS                 143         0            17
=====================================  ==========  ===========  ===========

The stage added 514 cells (164 hold buffers) and resized 90, 0.94% of the
instances. Detailed routing converged in nine iterations (38,412, 7,365,
5,440, 637, 39, 1, 1, 0) in 87 minutes with a peak of 24.5 GB. The routed
column is the stage's own report, one corner a session from its own
extraction. Routing every net again moved slack by up to 30 ps against the
wires that the stage had repaired on: the worst path is now the arbiter's
read address into bank 0 copy 1 (``raddr_in[2]``), through one of the
stage's own transition buffers, whose input net now reads 117 ps. Most of
the 17 pins over the limit lie on nets that the stage made.

A whole run of ``signoff run signoff/glaslyn_prf.toml -j 8`` on this
database, with the configuration's variant then set to base_repaired
(36 minutes), passed 23 checks, clocks, IR drop, DRC, equivalence and hold
among them, and failed:

::

  FAIL  lvs          6 of 7 items passed, 489 s
        fail opens: 85 of 63130 nets open: net51142 (place37365/A on M1 at 93.349 88.902 um does not reach _78125_/A), ...
  FAIL  slack        35 of 37 items passed, 580 s
        fail setup/func/SS: -0.019863 ns (at least 0), u_arbiter.request_valid[1]$_DFF_P_/QN to gen_bank[0].u_bank.u_copy1.u_macro/raddr_in[2]; 6 of 10713 endpoints miss
  OPEN  electrical   9 of 13 items passed, 579 s
        fail slew/func/SS: 17 pins over; worst _57717_/A1 0.1339 ns (at most 0.1)

The 85 open nets have neither wires nor guides. They are nets of new cells
that legalisation left where repair had put them: the stage marked a net for
the global router by moving its cell to where it already stood, which marks
nothing, so those nets got no guide, and the detailed router left them
without wires and counted no violation. The same gap was in the first try.

Closing round
-------------

``make close`` (29b9272) mends what the repair stage leaves from its routed
SPEF, with as little new wiring as it can, into the variant base_closed:

- setup by Vt swaps only (``repair_timing -sequence vt_swap``); a cell of
  another Vt has the same footprint and pins, so it keeps its wires;
- transition by the next stronger driver of the same kind, three passes, and
  then buffers on the nets still over the limit, judged with the
  pessimistic wire estimate;
- routing of the nets of changed cells and of every net without wires, each
  handed to the global router by name (``grt::add_net_to_route``), with every
  other cell locked and every other wire kept, and a failure if any net is
  left without wires (``flow/eco_route.tcl``).

On the repair stage's database it made 9 drivers stronger, added 12
buffers and swapped 18 cells to another Vt, and routed 116 nets again, 97 of
them without wires before (the 85 and the new buffers' outputs):

=====================================  ==========  ===========
Figure (SS, stage's own estimate)      Repaired    Closed, est.
=====================================  ==========  ===========
Setup at SS (ps)                       -19.86      +5.30
Hold at SS (ps)                        +9.37       +9.37
Pins over 100 ps at SS                 17          0
=====================================  ==========  ===========

The route session did not bring the open nets to an end. Handing the nets
to the incremental global router by name (``grt::add_net_to_route``) left 82
of them without wires, and so did moving one cell of each by a site and back
(305 nets routed again, 109 cells moved); detailed routing converged to no
violations both times, and the session's own count of nets without wires
(FLW-0072) stopped it. A third try, which gives each net that the global
router leaves without a guide one of its own over its pins, was in detailed
routing when the machine was shut down, and its result was lost with the
build folder. No closed database of R13 exists, and R13 ends unsigned. The
next run (R14) starts again from the RTL on a new machine.
