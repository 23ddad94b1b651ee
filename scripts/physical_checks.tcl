# ------------------------------------------------------------------------------
# physical_checks.tcl: cell mix, skew and ECO exposure at one corner
# ------------------------------------------------------------------------------

set corner       $::env(CHECK_CORNER)
set work         $::env(CHECK_WORK)
set lib_folder   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set hold_pattern $::env(CHECK_HOLD_PATTERN)
set clock_name   $::env(CHECK_CLOCK)

# ------------------------------------------------------------------------------
# Design, libraries and parasitics
# ------------------------------------------------------------------------------

read_db $::env(CHECK_ODB)

foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_folder/asap7sc7p5t_$file
  }
}
foreach file $::env(CHECK_MACRO_LIBS) {
  read_liberty $file
}

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
report_worst_slack -max

# ------------------------------------------------------------------------------
# Cell mix
# ------------------------------------------------------------------------------

# Hold buffers are found by name: repair_timing -hold calls its buffers holdN
set block    [ord::get_db_block]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set counts   [dict create cells 0 slvt 0 hold 0 macros 0]
set areas    [dict create cells 0.0 hold 0.0 macros 0.0]
set macros   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set type   [$master getType]
  if {$type eq "BLOCK"} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    lappend macros [$inst getName]
    continue
  }
  if {$type ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {_SL$} [$master getName]]} {
    dict incr counts slvt
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    dict incr counts hold
    dict set areas hold [expr {[dict get $areas hold] + $area}]
  }
}
set core [$block getCoreArea]
puts "FIGURE cells        [dict get $counts cells]"
puts "FIGURE slvt_cells   [dict get $counts slvt]"
puts "FIGURE hold_cells   [dict get $counts hold]"
puts "FIGURE macros       [dict get $counts macros]"
puts "FIGURE cell_area    [dict get $areas cells]"
puts "FIGURE hold_area    [dict get $areas hold]"
puts "FIGURE macro_area   [dict get $areas macros]"
puts "FIGURE core_area    [expr {[$core dx] * [$core dy] / $dbu / $dbu}]"

# ------------------------------------------------------------------------------
# Clock arrival at every sink
# ------------------------------------------------------------------------------

# Register clock pins, with the macros' clock pins added by name in case
# their Liberty view marks them only as clocks
set sinks [get_pins -hierarchical * -filter "is_register_clock==1"]
foreach macro $macros {
  foreach pin $::env(CHECK_MACRO_CLOCK_PINS) {
    set found [get_pins -quiet $macro/$pin]
    if {[llength $found]} {
      lappend sinks $found
    }
  }
}
set macro_names [lmap macro $macros {string map {\\ {}} $macro}]
set arrivals [open $work/arrival_$corner.txt w]
set seen [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [get_full_name $clocks] $clock_name] < 0} {
    continue
  }
  # odb escapes the brackets of bank indices and STA does not
  set macro [expr {[lsearch -exact $macro_names [get_full_name [get_cells -of_objects $pin]]] >= 0}]
  puts $arrivals "$name [get_property $pin arrival_max_rise] $macro"
}
close $arrivals

# ------------------------------------------------------------------------------
# ECO exposure
# ------------------------------------------------------------------------------

set margin [sta::time_sta_ui 5e-12]
report_checks -path_delay min -format end -slack_max $margin -group_path_count 1000000 \
  -endpoint_path_count 1 > $work/hold_$corner.rpt

set_max_transition [sta::time_sta_ui 85e-12] [current_design]
report_check_types -max_slew -violators > $work/slew_$corner.rpt
set slow [open $work/slew_nets_$corner.txt w]
foreach line [split [read [set report [open $work/slew_$corner.rpt]]] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    set object [get_pins -quiet $pin]
    if {[llength $object]} {
      puts $slow [get_full_name [get_nets -of_objects $object]]
    } else {
      puts $slow $pin
    }
  }
}
close $report
close $slow
puts "FIGURE time_unit_ps [expr {$margin / 5.0}]"
