# -----------------------------------------------------------------------------
# glaslyn_prf_flow.sdc: functional constraints with scan_en free, for the flow
# -----------------------------------------------------------------------------

# Sign-off reads the func and shift SDCs, each with scan_en held by case analysis.
# The flow reads this file instead, so that repair sees scan_en as a signal.
source $::env(GLASLYN_FUNC_SDC)

# Held at 0, scan_en is a constant that repair skips: its 4,578 loads stayed
# unbuffered, and no shift path (a flop's output into the next flop's scan
# input) got hold repair. Freed here, both are repaired.
unset_case_analysis [get_ports scan_en]

# scan_en is timed in neither sign-off mode, since each holds it constant, and it
# switches only between shift and capture with the 10 ns test clocks. Its core_clk
# input delay would otherwise reach the fabric flops' scan enables as a core_clk
# to fab_clk path, which no mode has. The path from the port only is false; the
# shift paths that it enables stay timed.
set_false_path -from [get_ports scan_en]
