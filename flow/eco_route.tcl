# -----------------------------------------------------------------------------
# eco_route.tcl: legalisation and routing of a changed routed database
# -----------------------------------------------------------------------------

# The route session of the closing round (flow.mk, close). It differs from the
# route step of eco.tcl in two ways, both found on R13's repair stage:
#   - Nets are handed to the global router by name (grt::add_net_to_route). The
#     repair stage relied on the move of each changed cell to mark its nets,
#     and a cell that legalisation left where it stood marked none: 85 new nets
#     got no guide, the detailed router left them without wires and reported no
#     violation, and sign-off found them open.
#   - Nets without wires are routed here too, and the session fails if any net
#     of two or more pins has no wire at the end.
# The reference placement and masters are eco_placement.txt, written by the
# session before (eco_close.tcl). Cells not in it, or with another master, are
# changed; every other cell stays where it is.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_3_setup.odb

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set before {}
set stream [open $::env(OBJECTS_DIR)/eco_placement.txt]
while {[gets $stream line] >= 0} {
  dict set before [lindex $line 0] [lrange $line 1 end]
}
close $stream

# Signal nets of two or more pins without wires
proc open_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# New and changed cells get a free site each side and are legalised; every
# other cell is held in place
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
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
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set added 0
set resized 0
set moved 0
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    incr resized
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $names $name] &&
      [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
utl::info FLW 60 [format "Close: %d added, %d changed, %d moved of %d instances" \
  $added $resized $moved [dict size $before]]

# The nets of changed cells and every net without wires are routed again
set reroute [open_nets $block]
set opened [dict size $reroute]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
}
utl::info FLW 61 "Close: [dict size $reroute] nets routed again, $opened of them without wires before"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_close.rpt

# A pin beside a changed cell can lose its last access point (DRT-1231). The
# nets of that cell and of its neighbours in the row are cleared and handed to
# the router again, up to three attempts.
proc clear_cells {cells} {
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

set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/close_route_drc.rpt -verbose 1} message]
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
  set cleared [clear_cells $blocked]
  utl::info FLW 64 "Close: routing stopped with $message, $cleared nets of [llength $blocked] cells cleared for attempt [expr {$attempt + 1}]"
}

# The router can end with violations, or with nets it never routed, and no error
set report [open $::env(REPORTS_DIR)/close_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  utl::error FLW 66 "Close: detailed routing left $violations violations"
}
set left [open_nets $block]
if {[dict size $left] > 0} {
  utl::error FLW 72 "Close: [dict size $left] nets have no wires, among them [lrange [dict keys $left] 0 4]"
}

if {[llength $padded]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_3_setup.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_3_setup.sdc $::env(RESULTS_DIR)/6_final.sdc
