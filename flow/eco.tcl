# -----------------------------------------------------------------------------
# eco.tcl: hold and slew repair on the routed database
# -----------------------------------------------------------------------------

# Each step is an openroad session of its own (ECO_STEP), and the repair and
# report steps load one corner only. The port budgets of the SDC count from the
# register nearest the mean clock arrival, which with several corners loaded is
# a compromise pin, so each corner is timed as sign-off times it.
set step $::env(ECO_STEP)
set inputs [dict create \
  hold      $::env(ECO_SOURCE_ODB) \
  hold_slow $::env(RESULTS_DIR)/6_0_1_hold.odb \
  setup     $::env(RESULTS_DIR)/6_0_2_hold_slow.odb \
  hold_last $::env(RESULTS_DIR)/6_0_3_setup.odb \
  route     $::env(RESULTS_DIR)/6_0_3_setup.odb \
  report    $::env(RESULTS_DIR)/6_final.odb]

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [dict get $inputs $step]

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block  [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set placement_file $::env(OBJECTS_DIR)/eco_placement.txt

# -----------------------------------------------------------------------------
# Shared steps
# -----------------------------------------------------------------------------

# The SDC is read after the parasitics, because it measures the clock arrival
# at the registers as it is read. Nets that an earlier step made have no SPEF
# entry and keep the placement estimate, which repair also uses for its own.
proc load_timing {spef} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  read_spef -corner $::corner $spef
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]

  # The SDC's set_load is only timed right once the SPEF is read again
  read_spef -corner $::corner $spef
}

proc report_corner {label} {
  puts "$label, corner $::corner"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  utl::info FLW 62 "$label: [sta::max_slew_violation_count] pins over the transition limit"
}

proc read_placement {} {
  set before {}
  set stream [open $::placement_file]
  while {[gets $stream line] >= 0} {
    dict set before [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $before
}

# The clock tree, flops and macros are frozen. Clock nets are kept from repair
# as dont_touch. Cells are not, because repair then stops (RSZ-3006) where it
# would buffer ahead of a held cell's input, so the frozen cells that repair
# resized are given their own masters back afterwards.
proc frozen_cells {block} {
  set cells {}
  foreach net [$block getNets] {
    set clocked [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set cells [$inst getName] $inst
    }
  }
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    dict set cells [$inst getName] $inst
  }
  return $cells
}

proc restore_frozen {cells before} {
  set restored 0
  dict for {name inst} $cells {
    set master [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  utl::info FLW 63 "ECO: [dict size $cells] frozen cells, $restored given their own masters back"
}

# -----------------------------------------------------------------------------
# Hold, at the fast corner
# -----------------------------------------------------------------------------

if {$step eq "hold"} {
  set stream [open $placement_file w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  close $stream

  remove_fillers
  load_timing $::env(ECO_FAST_SPEF)
  set frozen [frozen_cells $block]
  report_corner "Before hold repair"

  # The slow corner's setup slack is not seen here. Hold buffers are therefore
  # kept off paths with little setup slack at this corner too, such as a result
  # port's net that also feeds the register file's write data.
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose
  restore_frozen $frozen [read_placement]

  report_corner "After hold repair"
  write_db $::env(RESULTS_DIR)/6_0_1_hold.odb
}

# -----------------------------------------------------------------------------
# Slew and setup, at the slow corner
# -----------------------------------------------------------------------------

# Nets that an earlier session split keep the SPEF of the whole net, so they and
# the new ones are estimated from placement instead
proc estimate_split_nets {block before} {
  set split {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set split [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach net [get_nets *] {
    if {[dict exists $split [[sta::sta_to_db_net $net] getName]]} {
      est::estimate_parasitic_net $net
    }
  }
  utl::info FLW 65 "ECO: [dict size $split] nets estimated from placement"
}

# -----------------------------------------------------------------------------
# Hold, at the slow corner
# -----------------------------------------------------------------------------

# A revision whose hold uncertainty is larger can miss hold at the slow corner
# too, which the fast corner's session does not see. Setup is guarded by the
# setup session's own margin here, since this is the corner where it binds.
if {$step eq "hold_slow"} {
  load_timing $::env(ECO_SLOW_SPEF)
  set frozen [frozen_cells $block]
  set before [read_placement]
  estimate_split_nets $block $before
  report_corner "Before hold repair"

  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  restore_frozen $frozen $before

  report_corner "After hold repair"
  write_db $::env(RESULTS_DIR)/6_0_2_hold_slow.odb
}

# -----------------------------------------------------------------------------
# Slew and setup, at the slow corner
# -----------------------------------------------------------------------------

if {$step eq "setup"} {
  load_timing $::env(ECO_SLOW_SPEF)
  set frozen [frozen_cells $block]
  set before [read_placement]
  estimate_split_nets $block $before
  report_corner "Before slew and setup repair"

  # The setup margin covers the change in parasitics when the signal nets are
  # routed again (ECO_ROUTE_CLEAR)
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

  # repair_design judges a net by its Steiner estimate when it buffers it, so
  # a routed net whose wires are longer than that keeps its miss: on R13's
  # database 13 pins on 4 nets stayed over 100 ps at SS. A second pass with the
  # signal wire estimate at three times the resistance and one and a half times
  # the capacitance buffers those nets, which the SPEF still shows over the
  # limit, and leaves the others alone. The nets it makes are then estimated
  # again with the platform's values.
  set_wire_rc -signal -resistance 9.69e-02 -capacitance 2.60e-01
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_split_nets $block $before
  report_corner "After slew repair"

  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -verbose

  # Transition buffers split long nets, so their far loads see the edge
  # sooner. On R14's closed database under the ECO's rules, the 638 buffers
  # for 1,104 pins over 85 ps took hold at SS from +9.1 to -2.3 ps, after the
  # hold session here had met it. A revision that asks for it (ECO_SETUP_HOLD)
  # repairs hold at this corner again, with the setup margin kept.
  if {[info exists ::env(ECO_SETUP_HOLD)] && $::env(ECO_SETUP_HOLD) eq "1"} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
      -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  }
  restore_frozen $frozen $before

  report_corner "After slew and setup repair"
  write_db $::env(RESULTS_DIR)/6_0_3_setup.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_3_setup.sdc
}

# -----------------------------------------------------------------------------
# Hold again, at the fast corner
# -----------------------------------------------------------------------------

# The transition buffers of the setup session can take hold at FF below its
# margin too, which that session, at SS, does not see. This step repairs it on
# the setup session's database and writes that database again, for the route
# session. The slow corner's setup is guarded as in the first hold session.
if {$step eq "hold_last"} {
  load_timing $::env(ECO_FAST_SPEF)
  set frozen [frozen_cells $block]
  set before [read_placement]
  estimate_split_nets $block $before
  report_corner "Before hold repair"

  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose
  restore_frozen $frozen $before

  report_corner "After hold repair"
  write_db $::env(RESULTS_DIR)/6_0_3_setup.odb
}

# -----------------------------------------------------------------------------
# Legalisation and routing
# -----------------------------------------------------------------------------

if {$step eq "route"} {
  set before [read_placement]

  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # New and resized cells get a free site each side, so that a cell beside them
  # keeps the access points of its pins. Every other cell is held in place.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set names {}
  foreach inst $changed {
    dict set names [$inst getName] 1
  }
  set padded {}
  foreach cell [get_cells *] {
    if {[dict exists $names [[sta::sta_to_db_inst $cell] getName]]} {
      lappend padded $cell
    }
  }
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Disturbance
  set added   0
  set resized 0
  set moved   0
  set removed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set share [expr {100.0 * ($added + $resized + $moved + $removed) / [dict size $before]}]
  utl::info FLW 60 [format "ECO: %d added, %d resized, %d moved, %d removed of %d instances (%.2f%%)" \
    $added $resized $moved $removed [dict size $before] $share]

  # The global router only routes again the nets whose cells it sees move in
  # this session, and the cells were changed in the sessions before. Every
  # changed cell is therefore set down again where it stands.
  foreach inst $changed {
    $inst setLocation {*}[$inst getLocation]
  }

  proc clear_wires {cells} {
    set nets {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    return [dict size $nets]
  }

  # With ECO_ROUTE_CLEAR = changed, only the nets of changed cells are routed
  # again. On R13 that left 3,138 violations beside the new cells in the south
  # band that 58 iterations did not clear, while the untouched wires around
  # them stayed in place. With all, every signal net's wires are destroyed and
  # its guide kept, so the router works as in the route stage; the clock nets,
  # which repair does not touch, keep their wires.
  set cleared [clear_wires $changed]
  utl::info FLW 61 "ECO: $cleared nets of [llength $changed] cells routed again"
  if {$::env(ECO_ROUTE_CLEAR) eq "all"} {
    set kept 0
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set clocked [expr {[$net getSigType] eq "CLOCK"}]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      set wire [$net getWire]
      if {$clocked} {
        incr kept
      } elseif {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    utl::info FLW 67 "ECO: wires of $destroyed more signal nets destroyed, guides kept; $kept clock nets keep their wires"
  } elseif {$::env(ECO_ROUTE_CLEAR) ne "changed"} {
    utl::error FLW 68 "ECO_ROUTE_CLEAR is $::env(ECO_ROUTE_CLEAR), not all or changed"
  }

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # A pin beside a changed cell can still lose its last access point, and the
  # router then stops with DRT-1231. The nets of that cell and of the cells
  # beside it are cleared too, and the routing is run again.
  set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set blocked {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set name [string range $pin 0 [string last / $pin]-1]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      lappend blocked $inst
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box yMin] == [$box yMin] &&
            [$other_box xMax] >= [$box xMin] - $reach &&
            [$other_box xMin] <= [$box xMax] + $reach} {
          lappend blocked $other
        }
      }
    }
    if {$attempt >= 3 || ![llength $blocked]} {
      error $message
    }
    set cleared [clear_wires $blocked]
    utl::info FLW 64 "ECO: routing stopped with $message, $cleared nets of [llength $blocked] cells cleared for attempt [expr {$attempt + 1}]"
  }

  # The router can end with violations left and no error
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$violations > 0} {
    utl::error FLW 66 "ECO: detailed routing left $violations violations"
  }

  set_placement_padding -instances $padded -left 0 -right 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_0_3_setup.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_0_3_setup.sdc $::env(RESULTS_DIR)/6_final.sdc
}

# -----------------------------------------------------------------------------
# Report, one corner from its own extraction
# -----------------------------------------------------------------------------

if {$step eq "report"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
  load_timing $::env(RESULTS_DIR)/6_final_$corner.spef
  report_corner "Repaired"
  report_check_types -max_slew -violators
  report_checks -path_delay max -format full_clock_expanded -digits 2
  report_checks -path_delay min -format full_clock_expanded -digits 2
}
