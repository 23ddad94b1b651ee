# -----------------------------------------------------------------------------
# glaslyn_prf_shift.sdc: scan shift mode constraints (ps, fF)
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Both domains shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk  -period 10000 [get_ports fab_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift enabled, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# The core reset is held inactive while shifting. Its pin also feeds the fabric's synchronizer,
# where a 1 ns bound could not hold behind the 4 ns port delay of this mode.
set_case_analysis 1 [get_ports core_rst_n]

# -----------------------------------------------------------------------------
# Drivers, loads and limits
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 100 [current_design]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# Every port at 40% of its domain's shift period
set core_in  [get_ports {iss_* core_rst_n res_* ren_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {opd_* rpl_* prd_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fab_in   [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready fab_rst_n scan_in[8]}]
set fab_out  [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[8]}]

set_input_delay  {*}$core_outside -max 4000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out
set_input_delay  {*}$fab_outside  -max 4000 $fab_in
set_input_delay  {*}$fab_outside  -min 0    $fab_in
set_output_delay {*}$fab_outside  -max 4000 $fab_out
set_output_delay {*}$fab_outside  -min 0    $fab_out

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

set sync_first      [get_pins -of_objects [get_cells -regexp {.*\.stage1(\[[0-9]+\])?(\$.*)?}] -filter "lib_pin_name == D"]
set snapshot_data   [get_cells -regexp {u_control\.u_event_counters\.snapshot\[[0-9]+\].*}]
set request_data    [get_cells -regexp {u_control\.u_ahb_slave\.(snapshot_select|command)\[[0-9]+\].*}]

# Core to fabric: acknowledges, lane errors and core status into the fabric's two-flop
# synchronizers, bounded to one fab_clk setup window
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first
# The clocks are asynchronous, so these paths have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $sync_first

# Fabric to core: mode bits and command and snapshot requests into the core's synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to $sync_first
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks fab_clk] -to $sync_first


# The snapshot is loaded at the rising edge of the synchronized request and held until the
# request falls, and the fabric reads it only after the synchronized acknowledge
set_max_delay 1000 -ignore_clock_latency -from $snapshot_data -to [get_clocks fab_clk]
# The snapshot is still when it is read, so there is no hold relation
set_false_path -hold -from $snapshot_data -to [get_clocks fab_clk]

# The command bits and the counter select are written with their request and held until the
# acknowledge falls, so the core samples them only while they are still
set_max_delay 1000 -ignore_clock_latency -from $request_data -to [get_clocks core_clk]
# Still when sampled, so there is no hold relation
set_false_path -hold -from $request_data -to [get_clocks core_clk]
