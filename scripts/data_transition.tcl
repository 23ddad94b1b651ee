# ------------------------------------------------------------------------------
# data_transition.tcl: pins over the SDC's transition limit at one corner,
# each marked as on the clock network or not
# ------------------------------------------------------------------------------

set corner     $::env(CHECK_CORNER)
set work       $::env(CHECK_WORK)
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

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

# The SDC after the parasitics and the parasitics again, as the flow reads them
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# The clock network's nets: those that the tree builder typed CLOCK
set clock_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
puts "FIGURE clock_nets [dict size $clock_nets]"

report_check_types -max_slew -violators -digits 3 > $work/slew_$corner.rpt
set out [open $work/over_$corner.txt w]
set report [open $work/slew_$corner.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set on_clock 0
  if {[llength $pin]} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      set on_clock 1
    }
  }
  puts $out "$name $limit $slew $on_clock"
}
close $report
close $out
puts "FIGURE time_unit_ps [expr {[sta::time_sta_ui 5e-12] / 5.0}]"
