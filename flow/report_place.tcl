# -----------------------------------------------------------------------------
# report_place.tcl: placed timing, size and threshold mix
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_glaslyn_place.rpt w]
proc out {text} {
  global report
  puts $text
  puts $report $text
}

# -----------------------------------------------------------------------------
# Size
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area  0.0
set macro_area 0.0
set cells      0
set flops      0
set scan_flops 0
set gates      0
set by_vt      [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr by_vt $vt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}

out "cells (no taps):        $cells"
out "flops / scan flops:     $flops / $scan_flops"
out "clock gates:            $gates"
out [format "cell area:              %.0f um2" $cell_area]
out [format "macro area:             %.0f um2" $macro_area]
out [format "core area:              %.0f um2" $core_area]
out [format "utilization:            %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $by_vt {
  out [format "threshold %-3s           %6d  (%.1f %%)" $vt $count [expr {100.0 * $count / $cells}]]
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

proc logic_levels {path_end} {
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  return [expr {$levels - 1}]
}

proc path_line {path_end} {
  format "%8.1f ps  %3d levels  %s -> %s" \
    [get_property $path_end slack] [logic_levels $path_end] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]
}

foreach corner {slow fast} {
  out "\n$corner corner"
  out [format "  setup WNS %8.1f ps  TNS %10.1f ps" \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
  out [format "  hold  WNS %8.1f ps  TNS %10.1f ps" \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Worst endpoints over all path groups
proc worst_paths {count args} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 {*}$args] {
    lappend paths [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] $path_end]
  }
  set worst {}
  foreach entry [lsort -real -index 0 $paths] {
    if {![dict exists $worst [lindex $entry 1]] && [dict size $worst] < $count} {
      dict set worst [lindex $entry 1] [lindex $entry 2]
    }
  }
  return [dict values $worst]
}

out "\nworst setup endpoints (slow)"
foreach path_end [worst_paths 30] {
  out "  [path_line $path_end]"
}

# Request flops to the macro read address and enable pins
set read_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "lib_pin_name =~ raddr_in* || lib_pin_name == ren_in"]
out "\nrequest to macro read address (slow)"
foreach path_end [worst_paths 12 -to $read_pins] {
  out "  [path_line $path_end]"
}
report_checks -path_delay max -corner slow -to $read_pins -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/3_glaslyn_read_address.rpt
set worst [lindex [worst_paths 1] 0]
report_checks -path_delay max -corner slow -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/3_glaslyn_worst.rpt

close $report
