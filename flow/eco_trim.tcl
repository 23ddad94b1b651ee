# -----------------------------------------------------------------------------
# eco_trim.tcl: last setup and transition misses of the routed closing round,
# by threshold voltage swaps alone
# -----------------------------------------------------------------------------

# The closing round (flow.mk, close) repairs from the routed SPEF, but the nets
# that it makes are estimated from placement until they are routed. On R14 the
# routed result then missed setup by 8.1 ps on one output port path (scan_out[2],
# through three of the round's own transition buffers) and the transition
# limit by 1 ps on two pins, where the round's estimate read +5.6 ps and none.
# This session extracts the routed database, and mends such misses by giving
# cells another Vt of the same kind: the master keeps its footprint and pins,
# so every wire stays, and nothing is routed again.
#   - transition: the driver of each pin over the limit, less the margin
#     (ECO_SLEW_MARGIN, in %), goes to the next faster Vt (R, then L, then SL);
#   - setup: the cells on each path under ECO_SETUP_MARGIN go to the next
#     faster Vt, path by path, until none is left.
# The session fails if a master changes in any other way. It reads
# 6_1_fill.odb and writes the swaps, which a second session applies to it;
# the final report and GDS are then made as usual.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set swaps_file $::env(OBJECTS_DIR)/eco_trim_swaps.txt

# A database written after extract_parasitics lost 116 wire shapes in the GDS
# on R14 (sign-off's gds/wires), so this session writes only its list of
# swaps, and a second session (ECO_TRIM_APPLY) gives the cells of the list
# their masters on the database as routed, and writes it.
if {[info exists ::env(ECO_TRIM_APPLY)]} {
  set block [ord::get_db_block]
  set stream [open $swaps_file]
  set count 0
  while {[gets $stream line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      utl::error FLW 84 "Trim: no cell or master for $line"
    }
    $inst swapMaster $new
    incr count
  }
  close $stream
  utl::info FLW 85 "Trim: $count cells given the Vt of the list"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block  [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

proc report_corner {label} {
  puts "$label, corner $::corner"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  utl::info FLW 62 "$label: [sta::max_slew_violation_count] pins over the transition limit"
}

# Routed parasitics of this database, then the SDC after them, as in eco.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_trim_$corner.spef
write_spef $spef
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Frozen: the cells on clock nets, the macros and the registers, as in eco.tcl
set frozen {}
foreach net [$block getNets] {
  set clocked [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      dict set frozen [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set frozen [$inst getName] 1
  }
}
foreach cell [all_registers -cells] {
  dict set frozen [[sta::sta_to_db_inst $cell] getName] 1
}

report_corner "Routed"

# -----------------------------------------------------------------------------
# Transition, by a faster Vt of the driver
# -----------------------------------------------------------------------------

# A faster cell also takes hold slack from the paths through it. On R15's
# first ECO try the trim's 351 swaps took hold at SS from +8.5 to -3.4 ps, so a
# cell with a pin whose hold slack at this corner is under twice the hold
# margin (ECO_HOLD_MARGIN) keeps its Vt. On R14's base, hold at SS was
# +14.1 ps or more in its trim session, so no cell there was kept by it.
set hold_guard [expr {2.0 * $::env(ECO_HOLD_MARGIN)}]

# The cells on every hold path under the guard, found again before each
# round of swaps, and before the setup paths of the round: a timing query made
# while those paths were still in use left them dangling, and stopped the
# session on R15's ECO closing round (an assertion in the timing graph after
# get_property slack_min, a segmentation fault after find_timing_paths).
proc hold_cells {guard} {
  set cells {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $guard] {
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        dict set cells [$inst getName] 1
      }
    }
  }
  return $cells
}
set guarded {}

# The limit less the margin, for the report of pins over it. The limit is
# 100 ps, or the revision's own (ECO_SLEW_LIMIT, in ps: 85 for the ECO).
if {[info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne ""} {
  set full_limit $::env(ECO_SLEW_LIMIT)
} else {
  set full_limit 100.0
}
set limit [expr {$full_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]

proc faster {name} {
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $name -> kind vt]} {
    return ""
  }
  set next [dict create R L L SL]
  if {![dict exists $next $vt]} {
    return ""
  }
  set master [[ord::get_db] findMaster "${kind}_ASAP7_75t_[dict get $next $vt]"]
  if {$master eq "NULL"} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$master getName]]} {
      return ""
    }
  }
  return $master
}

for {set pass 1} {$pass <= 2} {incr pass} {
  set short [hold_cells $hold_guard]
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 2
  set text [utl::teeStringEnd]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[dict exists $frozen [$inst getName]]} {
        continue
      }
      if {[dict exists $short [$inst getName]]} {
        dict set guarded [$inst getName] 1
        continue
      }
      dict set drivers [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    set master [faster [[$inst getMaster] getName]]
    if {$master ne ""} {
      $inst swapMaster $master
      incr swapped
    }
  }
  utl::info FLW 80 "Trim: pass $pass, [dict size $drivers] drivers of pins over $limit ps, $swapped given a faster Vt"
  if {$swapped == 0} {
    break
  }
  # The swaps were made in the database: the estimate is made again and the
  # SPEF read over it (EST-0104)
  estimate_parasitics -placement
  read_spef -corner $corner $spef
}
set_max_transition $full_limit [current_design]
report_corner "After transition repair"

# -----------------------------------------------------------------------------
# Setup, by Vt swaps alone
# -----------------------------------------------------------------------------

# repair_timing -sequence vt_swap crashed here on R14 (signal 11 in the global
# router's callback on swapMaster), so the swaps are made directly: each cell
# on a path with less than the margin goes to the next faster Vt, and the
# paths are timed again, until none is left or no cell can be made faster.
set margin $::env(ECO_SETUP_MARGIN)
for {set round 1} {$round <= 10} {incr round} {
  set short [hold_cells $hold_guard]
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $margin]
  if {![llength $ends]} {
    break
  }
  set cells {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $frozen [$inst getName]] ||
          [dict exists $cells [$inst getName]]} {
        continue
      }
      if {[dict exists $short [$inst getName]]} {
        dict set guarded [$inst getName] 1
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $cells {
    set master [faster [[$inst getMaster] getName]]
    if {$master ne ""} {
      $inst swapMaster $master
      incr swapped
    }
  }
  estimate_parasitics -placement
  read_spef -corner $corner $spef
  utl::info FLW 83 "Trim: round $round, [llength $ends] endpoints under $margin ps, $swapped of [dict size $cells] cells on their paths given a faster Vt"
  if {$swapped == 0} {
    break
  }
}
utl::info FLW 86 "Trim: [dict size $guarded] cells kept their Vt for hold slack under $hold_guard ps"
report_corner "After setup repair"

# Every change must be a Vt of the same kind and footprint
set changed 0
set swaps {}
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  regsub {_ASAP7_75t_[A-Z]+$} $old {} old_kind
  regsub {_ASAP7_75t_[A-Z]+$} $new {} new_kind
  set old_master [[ord::get_db] findMaster $old]
  if {$old_kind ne $new_kind ||
      [[$inst getMaster] getWidth] != [$old_master getWidth] ||
      [[$inst getMaster] getHeight] != [$old_master getHeight]} {
    utl::error FLW 81 "Trim: [$inst getName] changed from $old to $new, not by Vt alone"
  }
  incr changed
  lappend swaps [list [$inst getName] $new]
}
utl::info FLW 82 "Trim: $changed cells given another Vt, every wire kept"

set stream [open $swaps_file w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
