# -----------------------------------------------------------------------------
# balance.tcl: the speed grade's last setup misses and clock spread, mended on
# the routed database by hold buffers taken off critical paths and by the Vt
# of clock cells and registers
# -----------------------------------------------------------------------------

# After the third closing round (R25) five endpoints miss setup at SS by up to
# 13.0 ps, and the own skew check reads 86.6 ps over every sink at SS. Read on
# that database:
# - one_grant_q of slots 5 and 4 is reached from iss_src_bypass[8] and
#   iss_valid[4] through hold buffers that an earlier round put between the
#   pin and its input buffer (49 ps and 25 ps at SS), where every hold path
#   through them keeps 18 ps or more at FF without them;
# - the hit register of the bypass's select slot 0 and a port address
#   register end a pin path with slack to spare at their outputs (83 and
#   157 ps), so their clock gates may come later;
# - the latest sinks, the issue registers of slot 5 (383 ps against a
#   fastest sink of 297 ps), start paths with over 90 ps of setup slack at
#   their inputs, so their gate may come earlier.
# A clock cell of another Vt has the same footprint and pins, so its wires
# stay. A hold buffer taken out joins its two nets, whose wires go and are
# routed by the closing round that follows (open nets, eco_route.tcl).
#
# Three sessions, each with one corner loaded (BALANCE_STEP):
#   pick  (slow): the edits, each timed at SS and kept only where it helps,
#                 written to a list;
#   check (fast): the list on the database; a register made faster steps
#                 back to a slower Vt while a pin of it has under
#                 ECO_HOLD_MARGIN ps of hold slack on a path whose every net
#                 is critical, which the closing round's hold repair may not
#                 buffer, and the stage stops if such a hold miss is left;
#   apply:        the list on the database, the critical nets marked
#                 dont-touch, written as this variant's 6_final.odb with its
#                 SPEF.
# The closing round that follows (make speed-close4) repairs hold at FF and
# SS, transition and setup, and routes the joined nets and its own cells.
#
# Settings: BALANCE_SOURCE_ODB (the routed database), BALANCE_CRITICAL (setup
# slack in ps under which a path's nets are critical; the closing round's
# hold session at FF does not see setup at SS), BALANCE_SKEW (spread in ps
# that the latest sinks are brought within), BALANCE_PORT_SKEW (the most in
# ps that a gate made later may put a register after the mean arrival of the
# port registers), BALANCE_OFFSET (a pattern of the registers that the
# sign-off configuration lists as clocked apart for pin timing, held to the
# skew bound alone), BALANCE_SOURCE_ODB, ECO_SETUP_MARGIN and ECO_HOLD_MARGIN.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BALANCE_SOURCE_ODB)

set step   $::env(BALANCE_STEP)
set block  [ord::get_db_block]
set edits  $::env(OBJECTS_DIR)/balance_edits.txt
set picked $::env(OBJECTS_DIR)/balance_picked.txt

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set corner [lindex $::env(CORNERS) 0]

# -----------------------------------------------------------------------------
# Netlist helpers
# -----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 110 "Balance: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 111 "Balance: no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The same cell at another Vt: direction slower or faster, "" at the end
proc vt_master {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> cell vt]} {
    utl::error FLW 112 "Balance: $master has no Vt suffix"
  }
  set order {SL L R}
  set index [lsearch $order $vt]
  set index [expr {$direction eq "slower" ? $index + 1 : $index - 1}]
  if {$index < 0 || $index >= 3} {
    return ""
  }
  set new [[ord::get_db] findMaster ${cell}_ASAP7_75t_[lindex $order $index]]
  if {$new eq "NULL"} {
    return ""
  }
  return [$new getName]
}

proc swap {inst master} {
  set new [[ord::get_db] findMaster $master]
  set old [$inst getMaster]
  if {$new eq "NULL" || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 113 "Balance: $master does not fit [$inst getName]"
  }
  $inst swapMaster $new
}

# The buffers of one sink each that drive a net, from the net upstream
proc buffer_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      break
    }
    set cell [$iterm getInst]
    if {[string match BUF* [[$cell getMaster] getName]] && [sink_count $net] == 1} {
      lappend chain $cell
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return $chain
}

# A register's clock gate and the buffers of one sink each ahead of it: the
# cells whose delay reaches this gate's registers alone
proc gate_chain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return {}
  }
  set net [$clock getNet]
  set iterm [driver $net]
  if {$iterm ne "" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set cell [$iterm getInst]
    return [concat [list $cell] [buffer_chain [[$cell findITerm CLK] getNet]]]
  }
  return [buffer_chain $net]
}

# A macro's clock pin: the macro's own clock buffer, where it drives that
# macro's clock pins alone, and the buffers of one sink each ahead of it
# (each copy's issue lag): the cells whose delay reaches this macro alone
proc macro_chain {inst pin} {
  set clock [$inst findITerm $pin]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return {}
  }
  set net [$clock getNet]
  set iterm [driver $net]
  if {$iterm eq "" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set cell [$iterm getInst]
  if {![string match BUF* [[$cell getMaster] getName]]} {
    return {}
  }
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && [$sink getInst] ne $inst} {
      return {}
    }
  }
  return [concat [list $cell] [buffer_chain [[$cell findITerm A] getNet]]]
}

# Every clock pin that a clock cell reaches, as timing pins: registers' and
# macros'
proc sinks_under {cell} {
  set sinks {}
  set frontier [list $cell]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach out [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $out]
        if {![llength $net]} {
          continue
        }
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
          set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set master [[$load getMaster] getName]
          if {[get_property $pin is_register_clock] || [[$load getMaster] isBlock]} {
            lappend sinks $pin
          } elseif {[string match BUF* $master] ||
                    ([string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK")} {
            lappend next $load
          }
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# A hold buffer out: its loads join its input net, and that net's wires go
proc remove_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0} {
    utl::error FLW 114 "Balance: [$inst getName] drives a port"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  return [$input getName]
}

proc apply_edits {file} {
  set count [dict create remove 0 vt 0 critical 0]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lassign $line kind name master
    switch -- $kind {
      remove   { remove_buffer [find_inst $name] }
      vt       { swap [find_inst $name] $master }
      register { swap [find_inst $name] $master }
      critical { find_net $name }
      default  { utl::error FLW 115 "Balance: unread line $line" }
    }
    if {$kind eq "register"} {
      set kind vt
    }
    dict incr count $kind
  }
  close $stream
  utl::info FLW 116 "Balance: [dict get $count remove] hold buffers out, [dict get $count vt] cells to another Vt, [dict get $count critical] critical nets"
}

# -----------------------------------------------------------------------------
# Apply
# -----------------------------------------------------------------------------

# The database is written before extraction (a database written after it
# lost wire shapes, see eco_trim.tcl); the closing round reads the SPEF,
# in which the joined nets are missing and keep the placement estimate.
if {$step eq "apply"} {
  apply_edits $edits
  set stream [open $edits]
  set marked 0
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "critical"} {
      [find_net [lindex $line 1]] setDoNotTouch 1
      incr marked
    }
  }
  close $stream
  utl::info FLW 117 "Balance: $marked critical nets kept from hold buffers"
  write_db $::env(RESULTS_DIR)/6_final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
  exit
}

# -----------------------------------------------------------------------------
# Routed parasitics and the SDC, as in flops.tcl
# -----------------------------------------------------------------------------

set spef $::env(OBJECTS_DIR)/balance_$corner.spef
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
}
proc retime {} {
  estimate_parasitics -placement
  read_spef -corner $::corner $::spef
}

if {$step eq "check"} {
  apply_edits $picked
}
extract
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
proc wns {} {
  return [ps [sta::worst_slack_cmd max]]
}
proc tns {} {
  return [ps [sta::total_negative_slack_cmd max]]
}
proc report_corner {label} {
  puts "$label, corner $::corner"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
}

# The worst slack of a register's data, scan and output pins
proc register_slack {name kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input || direction == output"] {
    if {[get_property $pin lib_pin_name] in {CLK SE}} {
      continue
    }
    set slack [get_property $pin $kind]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Every sink of core_clk: the registers' clock pins and the macros' read and
# write clocks
proc all_sinks {} {
  set sinks [dict create]
  foreach pin [concat [get_pins -hierarchical * -filter "is_register_clock==1"] \
                 [get_pins -quiet -hierarchical */rclk] [get_pins -quiet -hierarchical */wclk]] {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] core_clk] >= 0} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return [dict values $sinks]
}

# The database name of the net on a timing pin, a port's included; "" for none
proc pin_net {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 129 "Balance: no database net for port [get_full_name $pin]"
    }
    return [[$bterm getNet] getName]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    return ""
  }
  set db [sta::sta_to_db_net $net]
  if {$db eq "NULL"} {
    utl::error FLW 130 "Balance: no database net for [get_full_name $pin]"
  }
  return [$db getName]
}

proc failing_paths {limit {per_endpoint 1}} {
  return [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count $per_endpoint \
    -slack_max [sta::time_sta_ui [expr {$limit * 1e-12}]]]
}

proc is_register {pin} {
  set cell [get_cells -of_objects $pin]
  if {[sta::sta_to_db_inst $cell] eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]] > 0}]
}

report_corner "Routed"

# -----------------------------------------------------------------------------
# Pick, at the slow corner
# -----------------------------------------------------------------------------

if {$step eq "pick"} {
  set list {}

  # Critical nets: every net on a path under BALANCE_CRITICAL ps
  set critical [dict create]
  foreach path [failing_paths $::env(BALANCE_CRITICAL)] {
    foreach point [get_property $path points] {
      set net [pin_net [get_property $point pin]]
      if {$net ne ""} {
        dict set critical $net 1
      }
    }
  }

  # 1. Hold buffers on failing paths, pass by pass, since an endpoint's next
  # worst path shows only once its worst is mended
  set removed {}
  set before_wns [wns]
  set before_tns [tns]
  for {set pass 0} {$pass < 8} {incr pass} {
    set found {}
    foreach path [failing_paths 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL"} {
          continue
        }
        if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] &&
            [lsearch -exact $found [$inst getName]] < 0} {
          lappend found [$inst getName]
        }
      }
    }
    if {![llength $found]} {
      break
    }
    foreach name $found {
      set net [remove_buffer [find_inst $name]]
      dict set critical $net 1
      lappend list [list remove $name]
      lappend removed $name
    }
    foreach net [dict keys $critical] {
      if {[$block findNet $net] eq "NULL"} {
        dict unset critical $net
      }
    }
    extract
    retime
    utl::info FLW 131 [format "Balance: pass %d, %d hold buffers out, WNS %.1f ps, TNS %.1f ps" \
      $pass [llength $found] [wns] [tns]]
  }
  utl::info FLW 118 [format "Balance: %d hold buffers out of failing paths, WNS %.1f to %.1f ps, TNS %.1f to %.1f ps" \
    [llength $removed] $before_wns [wns] $before_tns [tns]]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

  # 2. Clock gates later, ahead of the registers that still miss, a cell of
  # the gate's chain at a time to the next slower Vt, each kept where the
  # total negative slack falls and the worst slack doesn't, while no register
  # behind the gate passes the port skew bound or the skew bound
  set sinks [all_sinks]
  set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {arrival $sink}]]
  set mean [mean_clock_arrival core_clk]
  set skew_bound [expr {$earliest + $::env(BALANCE_SKEW)}]
  set late_bound [expr {min($skew_bound, $mean + $::env(BALANCE_PORT_SKEW))}]
  set tried [dict create]
  # Endpoints first, with the clock pin that captures each: a path end found
  # before a swap dangles after it. A macro's input takes the chain of the
  # macro clock pin that captures it; sign-off's port skew counts registers
  # on port paths, so a macro's clock pin is held to the skew bound alone,
  # which the own core clock skew check judges with the 24 macro clock pins
  # (R26 read the read address of bank 1, copy 0 at -1.3 ps, and a scratch
  # session on its database read +7.3 ps with that copy's clock buffer one
  # Vt slower, hold into the macro at FF 12.9 ps)
  set ends {}
  foreach path [failing_paths 0] {
    set clock_pin [get_property $path endpoint_clock_pin]
    lappend ends [list [get_property $path endpoint] \
      [expr {[llength $clock_pin] ? [get_property $clock_pin lib_pin_name] : ""}]]
  }
  foreach item $ends {
    lassign $item end clock_pin
    set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {$inst eq "NULL"} {
      continue
    }
    set macro [[$inst getMaster] isBlock]
    if {$macro && $clock_pin ne ""} {
      set chain [macro_chain $inst $clock_pin]
    } elseif {[is_register $end]} {
      set chain [gate_chain $inst]
    } else {
      continue
    }
    set endpoint [get_full_name $end]
    foreach cell $chain {
      if {[get_property $end slack_max] >= $::env(ECO_SETUP_MARGIN)} {
        break
      }
      set name [$cell getName]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set old [[$cell getMaster] getName]
      set new [vt_master $old slower]
      if {$new eq ""} {
        continue
      }
      set wns [wns]
      set tns [tns]
      swap $cell $new
      retime
      # Registers clocked apart for pin timing (BALANCE_OFFSET, as listed in
      # the sign-off configuration) are held to the skew bound alone
      set within 1
      foreach sink [sinks_under $cell] {
        set apart [expr {[string match $::env(BALANCE_OFFSET) [get_full_name $sink]] ||
                         [[[sta::sta_to_db_inst [get_cells -of_objects $sink]] getMaster] isBlock]}]
        set bound [expr {$apart ? $skew_bound : $late_bound}]
        if {[arrival $sink] > $bound} {
          set within 0
        }
      }
      if {[tns] > $tns + 0.1 && [wns] >= $wns - 0.01 && $within} {
        lappend list [list vt $name $new]
        utl::info FLW 119 [format "Balance: %s later (%s), %s at %.1f ps, WNS %.1f ps, TNS %.1f ps" \
          $name $new $endpoint [get_property $end slack_max] [wns] [tns]]
      } else {
        swap $cell $old
        retime
      }
    }
  }

  # 3. Clock gates earlier, ahead of the sinks past the skew bound, each cell
  # kept where the total negative slack doesn't rise and the worst slack
  # doesn't fall
  set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {arrival $sink}]]
  set bound [expr {$earliest + $::env(BALANCE_SKEW)}]
  set late {}
  foreach sink $sinks {
    if {[arrival $sink] > $bound} {
      lappend late $sink
    }
  }
  utl::info FLW 120 [format "Balance: %d sinks past %.1f ps (earliest %.1f ps)" [llength $late] $bound $earliest]
  foreach sink $late {
    if {[arrival $sink] <= $bound} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $sink]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach cell [gate_chain $inst] {
      if {[arrival $sink] <= $bound} {
        break
      }
      set name [$cell getName]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set old [[$cell getMaster] getName]
      set new [vt_master $old faster]
      if {$new eq ""} {
        continue
      }
      set wns [wns]
      set tns [tns]
      swap $cell $new
      retime
      if {[tns] >= $tns - 0.1 && [wns] >= $wns - 0.01} {
        lappend list [list vt $name $new]
        utl::info FLW 121 [format "Balance: %s earlier (%s), %s at %.1f ps, WNS %.1f ps, TNS %.1f ps" \
          $name $new [get_full_name $sink] [arrival $sink] [wns] [tns]]
      } else {
        swap $cell $old
        retime
      }
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap sink $sinks {arrival $sink}]]
  set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {arrival $sink}]]
  utl::info FLW 122 [format "Balance: sinks from %.1f to %.1f ps, spread %.1f ps" $earliest $latest [expr {$latest - $earliest}]]

  # 4. Registers at either end of every path still under the closing round's
  # setup margin, up to ten paths an endpoint, to SLVT (with one path an
  # endpoint, a macro address's second path, from another register, was
  # left at -1.3 ps once the first one's register was made faster: R26's
  # second and third runs); the check session steps them back where hold
  # asks for it
  set registers [dict create]
  foreach path [failing_paths $::env(ECO_SETUP_MARGIN) 10] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[llength [get_cells -quiet -of_objects $pin]] && [is_register $pin]} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[regexp {^(SDF|DFF).*_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} {
          dict set registers [$inst getName] [[$inst getMaster] getName]
        }
      }
    }
  }
  dict for {name master} $registers {
    regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell
    lappend list [list register $name ${cell}_ASAP7_75t_SL $master]
  }
  utl::info FLW 123 "Balance: [dict size $registers] registers on paths under $::env(ECO_SETUP_MARGIN) ps to SLVT, to be checked at FF"

  dict for {net flag} $critical {
    lappend list [list critical $net]
  }
  set stream [open $picked w]
  foreach line $list {
    puts $stream $line
  }
  close $stream
  report_corner "After the edits"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  exit
}

# -----------------------------------------------------------------------------
# Check, at the fast corner
# -----------------------------------------------------------------------------

if {$step eq "check"} {
  set critical [dict create]
  set registers [dict create]
  set original [dict create]
  set list {}
  set stream [open $picked]
  while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
      critical { dict set critical [lindex $line 1] 1 }
      register {
        dict set registers [lindex $line 1] [lindex $line 2]
        dict set original [lindex $line 1] [lindex $line 3]
      }
      default  { lappend list $line }
    }
  }
  close $stream

  # A hold path that the closing round can mend: one of its nets is not
  # critical, so its hold repair may put a buffer there
  proc mendable {path critical} {
    foreach point [get_property $path points] {
      set net [pin_net [get_property $point pin]]
      if {$net ne "" && ![dict exists $critical $net]} {
        return 1
      }
    }
    return 0
  }
  proc register_mendable {name critical} {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input || direction == output"] {
      if {[get_property $pin lib_pin_name] in {CLK SE}} {
        continue
      }
      foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]]] {
        if {![mendable $path $critical]} {
          return 0
        }
      }
    }
    return 1
  }

  # Registers step back SL, L, R while a pin has hold under the margin on a
  # path that the closing round's hold repair cannot mend
  for {set pass 0} {$pass < 4} {incr pass} {
    set stepped 0
    dict for {name master} $registers {
      if {$master ne [dict get $original $name] &&
          [register_slack $name slack_min] < $::env(ECO_HOLD_MARGIN) &&
          ![register_mendable $name $critical]} {
        set slower [vt_master $master slower]
        if {$slower eq ""} {
          utl::error FLW 124 "Balance: $name has no slower Vt"
        }
        swap [find_inst $name] $slower
        dict set registers $name $slower
        incr stepped
      }
    }
    if {$stepped == 0} {
      break
    }
    retime
    utl::info FLW 125 "Balance: pass $pass, $stepped registers stepped back"
  }
  if {$stepped != 0} {
    utl::error FLW 126 "Balance: hold still under the margin after $pass passes"
  }

  # A hold miss whose every net is critical is left to nobody
  set stuck 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    if {![mendable $path $critical]} {
      incr stuck
      puts "Hold miss on critical nets only: [get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
  }
  if {$stuck} {
    utl::error FLW 127 "Balance: $stuck hold misses on critical nets only"
  }
  report_corner "After the edits"

  set stream [open $edits w]
  foreach line $list {
    puts $stream $line
  }
  dict for {name master} $registers {
    if {$master ne [dict get $original $name]} {
      puts $stream [list register $name $master [dict get $original $name]]
    }
  }
  dict for {net flag} $critical {
    puts $stream [list critical $net]
  }
  close $stream
  exit
}

utl::error FLW 128 "Balance: unknown step $step"
