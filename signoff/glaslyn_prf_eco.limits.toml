# ------------------------------------------------------------------------------
# glaslyn_prf_eco.limits.toml: sign-off limits of the ECO revision
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling on the synthesized size: twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3.0

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The change order's rules: data transition at most 85 ps, and 10 ps of hold
# uncertainty on every clock below
[timing]
max_slew_ns  = 0.085
max_delay_ns = 1.0

# core_clk is locked 1:8 to the 7,467 MT/s data rate (933.375 MHz)
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0713
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name           = ["fab_clk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name           = ["core_clk", "fab_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.032]

# Functional budgets by interface, each reset with the interface
# whose logic releases it
[[timing.port]]
name     = ["iss_*", "core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name     = ["res_*"]
modes    = ["func"]
input_ns = [0.0, 0.535]

[[timing.port]]
name     = ["ren_*"]
modes    = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name      = ["opd_*"]
modes     = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name      = ["rpl_*"]
modes     = ["func"]
output_ns = [0.0, 0.585]

[[timing.port]]
name      = ["prd_*"]
modes     = ["func"]
output_ns = [0.0, 0.535]

[[timing.port]]
name      = ["ahb_*", "fab_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports in every mode, and every port in shift
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.5

# ------------------------------------------------------------------------------
# Throughput on the conflict-free workload
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_ops_per_cycle"
min    = 6.0

[[goal]]
figure = "bench_operands_per_cycle"
min    = 12.0

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Die of 211.140 by 105.570 um, 2:1 with the long edge south, sized for 48%
# utilization from the first full pass
[[goal]]
figure = "die_area_um2"
min    = 22289.0
max    = 22291.0

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.99
max    = 2.01
