# -----------------------------------------------------------------------------
# report_classes.tcl: setup slack and delay of each path class
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_ODB) $::env(CLASS_SDC)

# Clock wires as the tree stage estimates them (cts_pre.tcl)
set_wire_rc -clock -layer M5
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

# The flow's copy of the SDC keeps the port delays of the stage it was written
# at, so the functional SDC is read again once the tree exists
if {[llength [get_cells -quiet -filter "ref_name =~ BUF*" clkbuf*]]} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
}
read_sdc $::env(GLASLYN_SDC_FILE)

set ::report [open $::env(CLASS_REPORT) w]
proc out {text} {
  puts $text
  puts $::report $text
}

# -----------------------------------------------------------------------------
# Path classes
# -----------------------------------------------------------------------------

proc filter_objs {pins patterns} {
  set kept {}
  foreach pin $pins {
    foreach pattern $patterns {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend kept $pin
        break
      }
    }
  }
  return $kept
}

set macros      [get_cells -filter "ref_name == fakeregfile_64x64" *]
set macro_pins  [get_pins -of_objects $macros]
set read_addr   [filter_objs $macro_pins {raddr_in* ren_in}]
set write_addr  [filter_objs $macro_pins {waddr_in* wen_in}]
set write_data  [filter_objs $macro_pins {wdata_in*}]
set read_data   [filter_objs $macro_pins {rdata_out*}]
set gate_enable [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
set flop_data   {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_64x64"} {
    lappend flop_data $pin
  }
}

set classes [list \
  "request registers to macro read address" [list -to $read_addr] \
  "tag registers to macro write address" [list -to $write_addr] \
  "macro read data to registers" [list -from $read_data -to $flop_data] \
  "register to register" [list -from [all_registers -clock_pins] -to $flop_data] \
  "res_tag to operand registers" [list -from [get_ports res_tag*] -to $flop_data] \
  "res_data near branch to registers" [list -from [get_ports res_data*] -to $flop_data] \
  "res_data far branch to macro write data" [list -from [get_ports res_data*] -to $write_data] \
  "iss_ to registers" [list -from [get_ports iss_*] -to $flop_data] \
  "ren_ to registers" [list -from [get_ports ren_*] -to $flop_data] \
  "port inputs to clock gate enables" [list -from [all_inputs] -to $gate_enable] \
  "registers to clock gate enables" [list -from [all_registers -clock_pins] -to $gate_enable] \
  "registers to opd_" [list -to [get_ports opd_*]] \
  "registers to rpl_" [list -to [get_ports rpl_*]] \
  "registers to prd_" [list -to [get_ports prd_*]] \
]

# Logic and wire delay: endpoint arrival less the arrival at the launching
# output (a register's Q or QN, or the input port)
proc logic_delay {path_end} {
  set points [get_property $path_end points]
  set first  [lindex $points 0]
  if {![get_property [get_property $first pin] is_port] && [llength $points] > 1} {
    set first [lindex $points 1]
  }
  return [expr {[get_property [lindex $points end] arrival] - [get_property $first arrival]}]
}

out [format "%-42s %9s %9s  %s" "class (slow corner)" "slack" "logic" "worst path"]
foreach {name selection} $classes {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 {*}$selection]
  if {[llength $paths] == 0} {
    out [format "%-42s %9s" $name "no path"]
    continue
  }
  set worst [lindex $paths 0]
  out [format "%-42s %9.1f %9.1f  %s -> %s" $name [get_property $worst slack] [logic_delay $worst] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
out [format "\nsetup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (fast)" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
close $::report
