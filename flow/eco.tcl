# -----------------------------------------------------------------------------
# eco.tcl: hold and slew repair on the routed database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_ODB)

set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# -----------------------------------------------------------------------------
# Parasitics of the routed wires
# -----------------------------------------------------------------------------

# The final stage's extraction is read, because extract_parasitics here would
# drop the router's patches from a database that is routed again
read_spef $::env(ECO_SPEF)

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
report_check_types -max_slew -violators

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells present before repair, with their masters and places
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -verbose

# Only new and resized cells move in legalisation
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
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# -----------------------------------------------------------------------------
# Disturbance
# -----------------------------------------------------------------------------

set added   0
set resized 0
set moved   0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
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
set count [llength [$block getInsts]]
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 60 "ECO: $added added, $resized resized, $moved moved, $removed removed of $count instances"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Cells by row, to find the neighbours of a changed cell
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Nets of every changed or moved cell are routed again, and those of the cells
# beside it. A new cell can take the access point of a neighbour's pin, and
# detailed routing then stops with DRT-1231 on a net that was not touched.
set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  set box [$inst getBBox]
  dict set touched $name $inst
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max neighbour
    if {$x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach} {
      dict set touched [$neighbour getName] $neighbour
    }
  }
}
set nets {}
dict for {name inst} $touched {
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
utl::info FLW 61 "ECO: [dict size $nets] nets of [dict size $touched] cells routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
