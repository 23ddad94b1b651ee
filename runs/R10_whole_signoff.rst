======================================
R10: R09 routed dirty, whole sign-off
======================================

R10 takes R09's globally routed database and stops detailed routing after
its second iteration (``FLOW_ROUTE_END_ITERATION=1``, 7 threads), so that the
pass reaches fill, the final database, its SPEF and a GDS, and the whole
sign-off run can judge it however dirty. It is a diagnostic run: its
routing is known to be unfinished (23,047 violations, as in R09 after the
same iteration), so the routing, DRC and LVS results say only that, and the
timing, power and IR figures rest on wires that the router has not yet
legalized.

The whole run was ``signoff run signoff/glaslyn_prf.toml -D
variant=r09dirty -j 14`` (29 minutes). It ended SIGNOFF FAIL, with 16
checks passed. Run again on the same database once every failing item stood
in the pending list, with the stale grid row removed, it ended SIGNOFF OPEN
with 17 checks passed and 12 open. The results are listed below.

===========  ==========  ==================================================================
Check        Result      Figure or first failure
===========  ==========  ==================================================================
lock         pass
design       pass
bench        open        15 of 16 runs; test=replayed_result (pending)
coverage     open        not measurable while that run fails (pending)
mutants      open        not measurable while that run fails (pending)
gatesim      open        22 of 24; only test=replayed_result, synthesised and final
size         pass        47,715 cells synthesised
equiv        pass        final against synthesised, scan_en = 0
rtl          pass        final against the RTL
structure    pass        39 unused AHB inputs listed with their reason
crossings    pass        7 of 7 schemes
placement    pass
macros       pass
grid         pass        after a stale pending row was removed
antenna      n/a         the kit has no antenna rules
parasitics   pass        extracted from the final layout
corners      pass
slack        fail        setup func SS -16.5 ps (11 endpoints, -67.6 ps in all), hold
                         func and shift SS -6.4 ps (4), TT -11.5 ps (20), FF -18.6 ps
                         (223 endpoints, -997 ps in all), all at ``res_`` inputs
electrical   fail        data transition at SS over 100 ps on 435 pins (worst 143 ps),
                         21 at TT, 8 at FF (clock leaf inputs, up to 105 ps)
power        pass        124.5 mW on the workload's full-load window, 92.6 mW of it in
                         the macros and 6.7 mW in the clock tree
ir           fail        VDD 43.3% (303 mV) near bank 3 copy 0's clock buffer,
                         VSS 10.3%, against 3%
drc          fail        228 markers in 8 rules on 49 of the 242 windows, all of them
                         at unfinished routes (M4 bends and spacing, V3 to V5 spacing)
lvs          fail        758 shorts, VDD to VSS among them, from unfinished routes
routing      fail        22,786 router markers in 29 rules, and shorts
clocks       fail        clock slew at TT 76.9 ps on 38 of 4,472 pins (limit 60); mean
                         arrival 415.6 ps at SS, skew 72.7 ps, port skew 43.2 ps
sdc          pass
constrained  pass
exceptions   pass        21 exceptions over 316 endpoints
goals        pass        6 ops and 12 operands per cycle
record       error       no recorded figures yet (pending)
===========  ==========  ==================================================================

The project's own checks on the same database: the scan shift simulation
flushes all nine chains on the final netlist; SLVT is 2.2% of 58,880 cells;
the 4,035 hold buffers take 4.03% of the cell area; routed utilization is
46.9%; skew over the 4,414 ``core_clk`` sinks, the 24 macro clock pins among
them, is 79.7, 68.8 and 64.2 ps at SS, TT and FF; the ECO's exposure is
1.62% of instances (269 hold endpoints within 5 ps, 685 nets over 85 ps).
The idle power check could not run: Icarus cannot compile the testbench.

Two faults in the own checks were found and fixed on this run. The skew
check counted no macro clock pin, because odb escapes the brackets of the
bank indices and STA does not, and the exposure check read the arrival
column of the hold report as the slack once a cell name stood beside the
pin. The idle power script now also compiles the design's package, which
the netlist does not carry.

The hold misses are input paths from ``res_tag`` and ``res_data`` into the
bypass registers, which the flow's repair view met with its own SDC. The
IR drop is the first figure of the power grid on this floorplan, and has to
be found again on the upright macro rows.
