# -----------------------------------------------------------------------------
# eco_route.tcl: legalisation and routing of a changed routed database
# -----------------------------------------------------------------------------

# The route session of the closing round (flow.mk, close) and of the ECO
# round (eco/eco.mk). It differs from the route step of eco.tcl in two ways,
# both found on R13's repair stage, where 85 new nets got no guide, the
# detailed router left them without wires and reported no violation, and
# sign-off found them open:
#   - A net to be routed whose guides are missing or miss a pin gets guides of
#     its own over its pins.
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
    lappend changed $inst
  }
}
utl::info FLW 60 [format "Close: %d added, %d changed, %d moved of %d instances" \
  $added $resized $moved [dict size $before]]

# The nets of changed cells, of cells that legalisation moved (none, since the
# others are locked) and every net without wires are routed again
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

# Pins that lost their access point in an earlier attempt of this stage
# (DRT-1231, below): the net of each, and for a standard cell the nets of the
# cell and of its neighbours in the row
set blocked_file $::env(OBJECTS_DIR)/eco_route_blocked.txt
set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
if {[file exists $blocked_file]} {
  set stream [open $blocked_file]
  set entries [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
  set count [dict size $reroute]

  # Nets and cells named by violations that an earlier attempt left (below):
  # the nets, and the nets of the cells, are routed again
  set pins {}
  set named 0
  foreach entry $entries {
    if {[regexp {^net:(.+)$} $entry -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        utl::warn FLW 78 "Close: no net for the violation source $entry; it is not routed again"
        continue
      }
      if {![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
      incr named
    } elseif {[regexp {^inst:(.+)$} $entry -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst eq "NULL"} {
        utl::warn FLW 78 "Close: no cell for the violation source $entry; its nets are not routed again"
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set reroute [$net getName] $net
        }
      }
      incr named
    } else {
      lappend pins $entry
    }
  }
  if {$named} {
    utl::info FLW 79 "Close: $named nets and cells named by violations of an earlier attempt"
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 76 "Close: no instance for the blocked pin $pin"
    }
    set cells [list $inst]
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box yMin] == [$box yMin] &&
            [$other_box xMax] >= [$box xMin] - $reach &&
            [$other_box xMin] <= [$box xMax] + $reach} {
          lappend cells $other
        }
      }
      set iterms {}
      foreach cell $cells {
        lappend iterms {*}[$cell getITerms]
      }
    } else {
      # A macro's pins stand 0.288 um apart; on R14's closing round two pins
      # of bank 1 copy 1's write data, 0.288 um apart, lost their access
      # points one attempt after the other, on nets the round had not
      # changed. The nets of the macro's pins within 5 um of the one named are
      # routed again with it.
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        utl::error FLW 77 "Close: no pin for the blocked pin $pin"
      }
      set box [$iterm getBBox]
      set near 5000
      set iterms {}
      foreach other [$inst getITerms] {
        set other_box [$other getBBox]
        if {[$other getNet] ne "NULL" &&
            [$other_box xMax] >= [$box xMin] - $near && [$other_box xMin] <= [$box xMax] + $near &&
            [$other_box yMax] >= [$box yMin] - $near && [$other_box yMin] <= [$box yMax] + $near} {
          lappend iterms $other
        }
      }
    }
    foreach iterm $iterms {
      if {$iterm eq "NULL"} {
        utl::error FLW 77 "Close: no pin for the blocked pin $pin"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
  utl::info FLW 74 "Close: [expr {[dict size $reroute] - $count}] more nets of [llength $pins] pins that lost their access point and $named violation sources of earlier attempts"
}

# The nets to be routed lose their wires and are handed to the incremental
# global router. On R13's repaired database 82 of them came out with no guide
# at all, whether they were named to the router (grt::add_net_to_route) or one
# of their cells was moved by a site and back, and the detailed router routes
# only within guides: it left them without wires and reported no violation.
# Every net to be routed whose guides are missing or miss one of its pins
# therefore gets guides of its own: the box of its pins, widened by two global
# routing cells, on M1 to M6. Such nets are short, since a repair buffer
# stands beside its loads.
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
}
utl::info FLW 61 "Close: [dict size $reroute] nets routed again, $opened of them without wires before"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_close.rpt

proc pins_guided {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  if {![llength $boxes]} {
    return 0
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach pin $pins {
    set reached 0
    foreach box $boxes {
      if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] &&
          [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

set tech [[ord::get_db] getTech]
set gcell [expr {2 * 570}]
set guided 0
odb::Rect guide_box 0 0 1 1
dict for {name net} $reroute {
  if {[pins_guided $net]} {
    continue
  }
  $net clearGuides
  set box [$net getTermBBox]
  set x0 [expr {max([$box xMin] - $gcell, 0)}]
  set y0 [expr {max([$box yMin] - $gcell, 0)}]
  set x1 [expr {[$box xMax] + $gcell}]
  set y1 [expr {[$box yMax] + $gcell}]
  guide_box init $x0 $y0 $x1 $y1
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer guide_box 0
  }
  incr guided
}
utl::info FLW 73 "Close: $guided nets whose guides were missing or missed a pin given guides over their pins"

# A pin can lose its last access point (DRT-1231), even on a net that was not
# changed (signoff help closing, asap7). Routing again in the same session
# does not serve: on R14's closing round the second call started from the
# first one's state and ended with 919 violations that 62 iterations left as
# they were. The session therefore writes the pins to eco_route_blocked.txt
# and stops, and flow.mk starts it again (at most five attempts); each
# attempt routes again the nets of the pins listed so far (above).
utl::teeStringBegin
# Detailed routing stops after ECO_ROUTE_END_ITER iterations (10 unless
# given), and the sources of the violations left are routed again in a new
# attempt (below). On R15's first ECO try (8 threads) 11,113 violations fell
# to 19 in five iterations and then stood at 18, at four minutes an
# iteration; R14's converging attempts had ended within five.
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  set end_iter $::env(ECO_ROUTE_END_ITER)
} else {
  set end_iter 10
}
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/close_route_drc.rpt -verbose 1 \
  -droute_end_iter $end_iter} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    lappend pins $pin
  }
  if {[llength $pins]} {
    set stream [open $blocked_file a]
    foreach pin $pins {
      puts $stream $pin
    }
    close $stream
    utl::error FLW 75 "Close: routing stopped with $message on [llength $pins] pins, among them [lindex $pins 0]; their nets are routed again in a new session"
  }
  error $message
}

# The router can end with violations, or with nets it never routed, and no
# error. The sources of the violations left (nets and cells) are written to
# eco_route_blocked.txt, and the session stops, so that flow.mk starts it
# again and the next attempt routes their nets again from new guides.
set report [open $::env(REPORTS_DIR)/close_route_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^violation type:} $text]
if {$violations > 0} {
  set sources {}
  foreach {line kind name} [regexp -all -inline {(net|inst):(\S+)} $text] {
    dict set sources "$kind:$name" 1
  }
  if {[dict size $sources]} {
    set stream [open $blocked_file a]
    foreach source [dict keys $sources] {
      puts $stream $source
    }
    close $stream
  }
  utl::error FLW 66 "Close: detailed routing left $violations violations, of [dict size $sources] nets and cells; their nets are routed again in a new session"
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
