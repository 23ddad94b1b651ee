# -----------------------------------------------------------------------------
# glaslyn_prf_1067_func.sdc: functional mode of the 1,067 MHz grade (ps, fF)
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# core_clk is locked 1:8 to the 8,533 MT/s data rate (937.54 ps, rounded down)
create_clock -name core_clk -period 937.5 [get_ports core_clk]
create_clock -name fab_clk  -period 2500.0 [get_ports fab_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift disabled, so every flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers, loads and limits
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 85 [current_design]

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

# core_clk: scheduler, execution lanes and rename, each at its share of the
# 1,071.3 ps budgets, since both neighbours run on this clock too
set issue_in    [get_ports {iss_* core_rst_n}]
set result_in   [get_ports res_*]
set rename_in   [get_ports ren_*]
set operand_out [get_ports opd_*]
set replay_out  [get_ports rpl_*]
set predict_out [get_ports prd_*]

set_input_delay  {*}$core_outside -max 420.1 $issue_in
set_input_delay  {*}$core_outside -min 0     $issue_in
set_input_delay  {*}$core_outside -max 468.2 $result_in
set_input_delay  {*}$core_outside -min 0     $result_in
set_input_delay  {*}$core_outside -max 376.4 $rename_in
set_input_delay  {*}$core_outside -min 0     $rename_in
set_output_delay {*}$core_outside -max 420.1 $operand_out
set_output_delay {*}$core_outside -min 0     $operand_out
set_output_delay {*}$core_outside -max 512.0 $replay_out
set_output_delay {*}$core_outside -min 0     $replay_out
set_output_delay {*}$core_outside -max 468.2 $predict_out
set_output_delay {*}$core_outside -min 0     $predict_out

# fab_clk: AHB-Lite slave
set bus_in  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready fab_rst_n}]
set bus_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fab_outside -max 1000 $bus_in
set_input_delay  {*}$fab_outside -min 0    $bus_in
set_output_delay {*}$fab_outside -max 1000 $bus_out
set_output_delay {*}$fab_outside -min 0    $bus_out

# Scan ports at 40% of their chain's clock: chains 0 to 7 on core_clk, chain 8 on fab_clk
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fab_scan_in   [get_ports {scan_in[8]}]
set fab_scan_out  [get_ports {scan_out[8]}]

set_input_delay  {*}$core_outside -max 375.0  $core_scan_in
set_input_delay  {*}$core_outside -min 0      $core_scan_in
set_output_delay {*}$core_outside -max 375.0  $core_scan_out
set_output_delay {*}$core_outside -min 0      $core_scan_out
set_input_delay  {*}$fab_outside  -max 1000   $fab_scan_in
set_input_delay  {*}$fab_outside  -min 0      $fab_scan_in
set_output_delay {*}$fab_outside  -max 1000   $fab_scan_out
set_output_delay {*}$fab_outside  -min 0      $fab_scan_out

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

# Fabric to core: mode bits and command and snapshot requests into the core's synchronizers,
# bounded to one core_clk period
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks fab_clk] -to $sync_first
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks fab_clk] -to $sync_first

# The core_rst_n pin also feeds the fabric's own synchronizer, so that the fabric sees a core
# reset with core_clk stopped. Its core_clk budget is set above, so this path is only bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $sync_first
# No hold relation to fab_clk
set_false_path -hold -from [get_ports core_rst_n] -to $sync_first

# The snapshot is loaded at the rising edge of the synchronized request and held until the
# request falls, and the fabric reads it only after the synchronized acknowledge
set_max_delay 1000 -ignore_clock_latency -from $snapshot_data -to [get_clocks fab_clk]
# The snapshot is still when it is read, so there is no hold relation
set_false_path -hold -from $snapshot_data -to [get_clocks fab_clk]

# The command bits and the counter select are written with their request and held until the
# acknowledge falls, so the core samples them only while they are still. One core_clk
# period bounds them.
set_max_delay 937.5 -ignore_clock_latency -from $request_data -to [get_clocks core_clk]
# Still when sampled, so there is no hold relation
set_false_path -hold -from $request_data -to [get_clocks core_clk]
