==========================================
R12: full pass on upright macros to GDS
==========================================

R12 runs the committed flow from synthesis on the upright floorplan of R11,
with the RTL that drops a replayed producer's result tag. Synthesis ran on 4
threads, placement on 7, the clock tree on 8, and routing on 12. The commits
are 5c3234e (RTL), 4511fd5 (transition margin at global routing) and 51c0185
(leaf groups of 24 flops within 60 um).

First try: 384 cancel bits
--------------------------

The first form of the replayed-producer fix kept 384 cancel bits, set by a
replay and cleared when an op named the register again, and read them with
the incoming ``res_tag`` to qualify the live bypass compare. It cost about
8,000 cells and put a 64-to-1 lookup on the result-tag path:

==========================  ===========  ============  =====================
Form                        Cells        Area (um2)    Placed WNS (ps)
==========================  ===========  ============  =====================
384 cancel bits             58,866       9,663         -298.2, -98.2 repaired
One kept entry per slot     48,392       8,651         -80.2, +0.09 repaired
==========================  ===========  ============  =====================

(Synthesis cells and area with the macros; placed WNS at SS before and after
repair.) Repair after the tree then stalled at -150 ps on the bypass hit
registers and the run was stopped. Only a one-cycle lane sends a tag before
it can see ``opd_valid``, and it sends it at the edge after the outcome, so
the block now keeps each replayed op's destination for that edge only, and
the live compare checks each source against it from registers (commit
5c3234e). The function run on that RTL passes bench (16 of 16), coverage
(lines and branches 100%) and mutants (29 of 30, 20 of 20).

Placement and clock tree
------------------------

Placement ended at +0.09 ps of setup slack with ideal clocks and 46%
utilization (9,953 um2 with the macros). The clock tree step resized 111
gates to ICGx4, added 409 gated branch buffers, 24 free register buffers and
12 macro clock buffers, and balanced 146 branches from 151.1 ps to 41.2 ps
with 462 delay buffers. The root buffer stands in bank 2's channel at
(94.4, 53.7 um). After repair the worst setup slack was -1.2 ps at one
endpoint and hold -3.6 ps at one ``iss_reissue`` input, which repair left
(RSZ-0064).

Global routing
--------------

::

  Total          2975327        932860           31.35%             0 /  0 /  0
  [INFO RSZ-0034] Found 951 slew violations.
  [INFO RSZ-0038] Inserted 1785 buffers in 917 nets.
  [INFO RSZ-0046] Found 841 endpoints with hold violations.

Global routing had no overflow. Repair with the 20% transition margin took
620 s, and setup repair went from -106.9 to -22.2 ps. The worst endpoint is
the ``core_rst_n`` crossing into the fabric's synchronizer, bounded at
1,000 ps from the clock edge; the others are arbiter grant registers and
macro write data at -6 to -14 ps. Hold repair added 1,023 buffers.

About 30 of the 66 pins over the 100 ps transition limit after global
routing are inputs of gated-branch buffers. cts_pre.tcl feeds each group
buffer of a wide clock gate from one BUFx24 beside the gate, and for the
operand and held registers, which span the bit slices, that net reaches 6 to
10 group buffers over 130 to 176 um (up to 176 ps at SS). Repair does not
touch clock nets. The fix is a second level of buffers in cts_pre.tcl, so
that no net of a gated branch spans more than about 60 um; it needs the
clock tree and routing again, and was not made in this run.

Detailed routing
----------------

Detailed routing on 12 threads converged, so the upright macros' pins route
clean. The route stage, global routing and its repair included, took
7,816 s.

::

  [INFO DRT-0199]   Number of violations = 36444.
  [INFO DRT-0199]   Number of violations = 11164.
  [INFO DRT-0199]   Number of violations = 10092.
  [INFO DRT-0199]   Number of violations = 522.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.

The violations of the first iterations were spread over M2 to M4 near cell
pins (M2 end-of-line keep-out the largest group), not at the macro pins as in
R09.

Final stage and sign-off
------------------------

The final stage's own report, on its extraction, gave -44.2 ps of setup
slack at SS. The whole sign-off run, ``signoff run signoff/glaslyn_prf.toml
-D variant=base -j 11`` (29 minutes), ended SIGNOFF FAIL with 21 checks
passed. Routing, DRC and LVS failed only because their pending rows from R10
no longer matched a miss; the rows are removed. The results:

===========  ==========  ==================================================================
Check        Result      Figure or first failure
===========  ==========  ==================================================================
lock         pass
design       pass
bench        pass        16 of 16 runs, test=replayed_result among them
coverage     pass        lines and branches 100%
mutants      pass        29 of 30, 20 of 20 (survivor 10, the equivalent reset value)
gatesim      pass        24 of 24 on the synthesized and the final netlist
size         pass        48,380 cells synthesized
equiv        pass
rtl          pass
structure    pass
crossings    pass        7 of 7 schemes
placement    pass        63,239 cells placed, 50.2% utilization
macros       pass
grid         pass
routing      clean       no router marker, open or short (stale pending row)
drc          clean       on 49 of the 242 windows (stale pending row)
lvs          clean       no short (stale pending row)
parasitics   pass
corners      pass
power        pass        126.9 mW on the full-load window, 92.7 mW of it in the macros
                         and 8.4 mW in the clock tree
ir           open        VDD 5.97% at bank 4 copy 0, VSS 5.12% at bank 1 copy 0, against 3%
slack        open        setup func SS -35.2 ps (41 endpoints, -284.8 ps in all),
                         ``res_data`` into bank 0's write data; hold func and shift FF
                         -13.3 ps (82 endpoints), TT -0.3 ps (1), at ``res_`` inputs
electrical   open        transition over 100 ps on 133 pins at SS (worst 251 ps), 56 at TT,
                         41 at FF
clocks       fail        port skew 64.2 ps at SS against 53.6 (17 of 2,320 port
                         registers); clock slew at TT 79.3 ps on 5 of 4,640 pins
sdc          pass
constrained  pass
exceptions   pass
goals        pass        6 ops and 12 operands per cycle
record       open        no recorded figures yet
===========  ==========  ==================================================================

Mean ``core_clk`` arrival is 423.4 ps at SS, 311.6 ps at TT and 246.2 ps at
FF. The clock skew figure over every sink is 101.6 ps.

The misses have three causes. First, every result bit fans out from its
south-edge pin to its bit slice and to both copies of its lane's bank, up to
200 um away in the west or east. The input delay of 535 ps leaves about
400 ps to reach bank 0, and hold repair put two BUFx2 on the shared input net
(``res_data[62]``: 67 ps) for the bypass registers beside the pin, which
costs the far branch too. Second, the trunk nets of the wide clock gates
(global routing above) leave the held and operand registers at their ends
up to 64 ps after the mean, which breaks the port skew limit, and slow the
clock edge at TT. Third, each macro's M4 supply stripes meet only the one or
two core M5 straps that cross it, and the drop peaks at the macros.

The project's own checks on the final database of the base flow: the scan
shift simulation flushes all nine chains (82 to 570 flops), and the
four-state simulation leaves no control output unknown after reset. SLVT is
2.8% of 62,471 cells, the 4,889 hold buffers take 4.62% of the cell area,
routed utilization is 49.7%, and the ECO's exposure is 0.74% of instances
(141 hold endpoints within 5 ps, 323 nets over 85 ps). Skew over the 4,582
``core_clk`` sinks, the 24 macro clock pins among them, fails at 108.8,
102.7 and 97.6 ps at SS, TT and FF against 80 ps: the latest sink is a held
register of lane 2 at the end of a gated-branch trunk (525.0 ps at SS), the
earliest a replay read register (416.2 ps). The idle power check, now on
Verilator, passes: the standard cells draw 2.39 mW in the workload's idle
window against 33.70 mW at full load (7.1%, at TT with the final SPEF).

The first try of the repair stage extracted parasitics in the session that
then routed again. That dropped the router's patches, and detailed routing
started from over a million markers; it was stopped. The stage now reads
the final stage's SPEF instead. The second try added 2,216 cells (3.2% of
68,453 instances) and resized 66, moved none, and routed 4,382 nets again;
detailed routing then stopped with DRT-1231 on a pin of an untouched
neighbour (``u_bypass.gen_read_slot[5].entry_q[0][1]``/SE). The third try
also routed again the nets of the cells within two sites of each changed one
(9,090 nets of 4,260 cells), and stopped with DRT-1231 on the same pin. The
pin itself has no access point left, so the new cell beside it must keep a
site away (placement padding for new cells in the stage's legalization);
this was not tried. ``make signoff`` therefore still judges the base
variant, and the repair stage is not in its chain.

Timing views
------------

The same final database reads differently in three views at SS:

=============================================  ===========  ==========
View                                           Setup (ps)   Hold (ps)
=============================================  ===========  ==========
Final stage report, 6_final.sdc                -44.2        --
Repair stage, flow SDC read again              -11.6        -31.9
Sign-off, one corner at a time                 -35.2        -13.3
=============================================  ===========  ==========

6_final.sdc keeps the reference pins that the SDC chose after the tree. The
repair stage reads the SDC again, with both corners loaded, and
``at_mean_arrival`` then takes the register nearest the mean at both corners
at once, while sign-off takes the one nearest each corner's own mean. The
likely cause of the 24 ps between the last two is that choice, which moves
every port budget; it has not been confirmed. Repair that trusts the
two-corner view under-repairs setup and over-repairs hold at the ports.
