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

=====  ======  ===========  ==========  ===========  =========  ==========
Mode   Corner  Mean arrival  Setup (ps)  Setup TNS    Hold (ps)  Hold TNS
=====  ======  ===========  ==========  ===========  =========  ==========
func   SS      374.8         -13.29      -70.15       +11.81     0
func   FF      216.3         +188.44     0            -2.86      -3.13
shift  SS      372.1         +660.81     0            +11.33     0
shift  FF      219.1         +828.37     0            +1.12      0
=====  ======  ===========  ==========  ===========  =========  ==========

The mean ``core_clk`` arrival fell from 423.4 to 374.8 ps at SS and from
246.2 to 216.3 ps at FF against R12. The setup misses are the arbiter's grant
registers (``one_grant_q``, ``bank_two_q``), reached through its two-read
ripple, and no longer any ``res_data`` path. The hold misses at FF are
three: two write-data pins of bank 5 copy 1, the far branch of bits whose
slice lies beside bank 5 (-2.86 ps), and one scan input (-0.24 ps).
