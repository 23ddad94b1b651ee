# -----------------------------------------------------------------------------
# report_timing.tcl: routed timing at one corner, ports as sign-off
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set_thread_count $::env(NUM_CORES)

# One corner is loaded and its parasitics are read ahead of the SDC, so that
# at_mean_arrival picks the register nearest this corner's mean arrival, as
# sign-off does
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set mode   $::env(TIMING_MODE)
set report $::env(REPORTS_DIR)/6_timing_${mode}_${corner}.rpt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set channel [open $report w]
foreach clock {core_clk fab_clk} {
  puts $channel "mean arrival $clock [format %.1f [mean_clock_arrival $clock]] ps"
}
puts $channel "worst setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $channel "worst hold  [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts $channel "setup TNS   [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $channel "hold TNS    [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
close $channel

tee -append -file $report {report_checks -path_delay max -group_path_count 5 -format end}
tee -append -file $report {report_checks -path_delay min -group_path_count 5 -format end}
tee -append -file $report {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
tee -append -file $report {report_checks -path_delay min -fields {slew cap fanout} -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}
utl::info FLW 70 "timing of mode $mode at corner $corner written to $report"
