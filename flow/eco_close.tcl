# -----------------------------------------------------------------------------
# eco_close.tcl: last setup and transition misses of a routed database
# -----------------------------------------------------------------------------

# The repair stage (eco.tcl) routes every signal net again, which moves slack by
# up to 30 ps against the wires that it repaired on: on R13 its estimate of
# +10.0 ps setup came out at -19.9 ps after routing, with 17 pins over the
# transition limit, most of them on its own new nets. This session mends what
# is left with as little new wiring as it can, from the routed SPEF:
#   - setup by threshold voltage swaps only (repair_timing -sequence vt_swap);
#     a cell of another Vt has the same footprint and pins, so its wires stay;
#   - transition by a stronger driver of the same kind, and where that is not
#     enough by repair_design with a pessimistic wire estimate, which buffers
#     only the nets that the SPEF shows over the limit.
# It writes the inputs of the route session (eco_route.tcl), which then routes
# only the nets of cells whose footprint changed, and nets without wires.
#
# In the closing round of the route stage's database (flow.mk, close) it runs
# after the two hold sessions of eco.tcl: it then reads their database
# (ECO_CLOSE_ODB) and takes the placement reference that the first of them
# wrote (ECO_CLOSE_REFERENCE), so that the hold buffers count as new cells.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(ECO_CLOSE_ODB)]} {
  read_db $::env(ECO_CLOSE_ODB)
} else {
  read_db $::env(ECO_SOURCE_ODB)
}
remove_fillers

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

# The SDC is read after the parasitics, as in eco.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner $corner $::env(ECO_SLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(ECO_SLOW_SPEF)

# Placement and masters before any change: those of the database read, or the
# reference that the hold session wrote
set before {}
if {[info exists ::env(ECO_CLOSE_REFERENCE)]} {
  set stream [open $::env(OBJECTS_DIR)/eco_placement.txt]
  while {[gets $stream line] >= 0} {
    dict set before [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
} else {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
}

# Nets of cells not in the reference have no SPEF entry of their own, or the
# entry of the whole net that they split, and are estimated from placement
proc estimate_new_nets {block before} {
  set new_nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set new_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach net [get_nets *] {
    if {[dict exists $new_nets [[sta::sta_to_db_net $net] getName]]} {
      est::estimate_parasitic_net $net
    }
  }
  utl::info FLW 65 "Close: [dict size $new_nets] nets estimated from placement"
}
estimate_new_nets $block $before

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
# Transition
# -----------------------------------------------------------------------------

# Pins over the limit, from the report, and the drivers of their nets
proc slew_drivers {frozen} {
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
      if {![dict exists $frozen [$inst getName]]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return $drivers
}

# Masters of one kind and Vt by drive, weakest first
set ladders {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> kind drive fast vt]} {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      dict lappend ladders "$kind $vt" [list [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}] $name]
    }
  }
}

proc stronger {ladders name} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> kind drive fast vt]} {
    return ""
  }
  set ladder {}
  foreach entry [lsort -real -index 0 [dict get $ladders "$kind $vt"]] {
    lappend ladder [lindex $entry 1]
  }
  set index [lsearch -exact $ladder $name]
  if {$index < 0 || $index + 1 >= [llength $ladder]} {
    return ""
  }
  return [lindex $ladder [expr {$index + 1}]]
}

# A long routed wire slows the edge by itself, and a stronger driver then
# gains little: on R15's ECO closing round, three passes took _56680_/A1 only
# from 134.0 to 118.9 ps, since its BUFx5 driver's own edge was 47 ps and the
# 31 um wire to the pin added the rest (108.4 ps routed). The input pins still
# over the limit in the routed SPEF get a repeater halfway along their net:
# between the driver and the middle of the far loads, those at least half as
# far from the driver as the farthest, which it drives. Nets shorter than
# 10 um, and nets with a port, are left to repair_design below. Every closing
# round asks for it (ECO_CLOSE_SPLIT).
proc split_long_nets {frozen reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 2
  set text [utl::teeStringEnd]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin is_driver]} {
      continue
    }
    set sta_net [get_nets -of_objects $pin]
    set net [sta::sta_to_db_net $sta_net]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict set nets [$net getName] [list $net $sta_net]
  }
  set split 0
  dict for {name entry} $nets {
    lassign $entry net sta_net
    set driver ""
    set loads {}
    foreach sta_pin [get_pins -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $sta_pin]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm $sta_pin]
      }
    }
    if {$driver eq "" || [dict exists $frozen [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} {
      continue
    }
    set far_distance 0
    set placed {}
    foreach load $loads {
      lassign $load iterm sta_pin
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        lappend placed [list $sta_pin $x $y $distance]
        set far_distance [expr {max($far_distance, $distance)}]
      }
    }
    if {$far_distance < $reach * $dbu} {
      continue
    }
    set far_pins {}
    set sx 0.0
    set sy 0.0
    foreach entry $placed {
      lassign $entry sta_pin x y distance
      if {$distance >= 0.5 * $far_distance} {
        lappend far_pins $sta_pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set count [llength $far_pins]
    set x [expr {($dx + $sx / $count) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / $count) / 2.0 / $dbu}]
    incr split
    insert_buffer -net $sta_net -load_pins $far_pins -buffer_cell $::split_buffer \
      -location [list $x $y] -buffer_name eco_split -net_name eco_split_net
    utl::info FLW 72 "Close: $name split at ([format %.2f $x], [format %.2f $y]) um, $count of [llength $loads] loads behind the repeater, [format %.1f [expr {$far_distance / double($dbu)}]] um to the farthest"
  }
  utl::info FLW 73 "Close: $split long nets of $reach um or more given a repeater halfway"
}

# A pin over the limit in the routed SPEF on a net that reaches 40 um or more
# gets its repeater (split_long_nets) before any driver is made
# stronger. On R33 and R34, net42238 (58 um, place42238/A and place42236/A)
# read 102 ps in the routed SPEF; a stronger driver took it under the limit
# in this session's timing, but the new footprint had its net routed again,
# and the new wire read 114 to 122 ps at SS. The nets that kept a pin over
# the limit after the passes in R34 reached 41 to 77 um.
set split_buffer BUFx4_ASAP7_75t_L
if {[info exists ::env(ECO_CLOSE_SPLIT)] && $::env(ECO_CLOSE_SPLIT)} {
  split_long_nets $frozen 40
  estimate_new_nets $block $before
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers [slew_drivers $frozen]
  set swapped 0
  dict for {name inst} $drivers {
    set master [stronger $ladders [[$inst getMaster] getName]]
    if {$master ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr swapped
    }
  }
  utl::info FLW 70 "Close: pass $pass, [dict size $drivers] drivers of pins over the limit, $swapped made stronger"
  if {$swapped == 0} {
    break
  }
}

# The swaps above were made in the database, which leaves the parasitics'
# state unknown to repair (EST-0104): the estimate is made again and the SPEF
# read over it, as when loading. The stronger drivers keep their nets' wires.
estimate_parasitics -placement
read_spef -corner $corner $::env(ECO_SLOW_SPEF)
estimate_new_nets $block $before

# The repeaters of long nets, after that, since the buffering commands need
# the parasitics' state known; the nets that they split are estimated anew
if {[info exists ::env(ECO_CLOSE_SPLIT)] && $::env(ECO_CLOSE_SPLIT)} {
  split_long_nets $frozen 10
  estimate_new_nets $block $before
}

# Nets still over the limit get buffers, judged with a pessimistic estimate so
# that the routed nets that the SPEF shows over the limit are buffered
set_wire_rc -signal -resistance 9.69e-02 -capacitance 2.60e-01
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_new_nets $block $before
report_corner "After transition repair"

# -----------------------------------------------------------------------------
# Setup, by threshold voltage only
# -----------------------------------------------------------------------------

# Cells that repair_timing changes only in their Vt keep their footprint and
# pins, so they go into the route step's reference with their new master and
# keep their wires. A cell changed by the transition repair above is routed
# again whatever happens here.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap \
  -skip_last_gasp -verbose

set kept 0
set other 0
set stream [open $::env(OBJECTS_DIR)/eco_placement.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set entry [dict get $before $name]
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    regsub {_ASAP7_75t_[A-Z]+$} $old {} old_kind
    regsub {_ASAP7_75t_[A-Z]+$} $new {} new_kind
    if {$old_kind eq $new_kind && [lindex $entry 0] eq $old &&
        [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster $old] getWidth]} {
      set entry [lreplace $entry 0 0 $new]
      incr kept
    } else {
      incr other
    }
  }
  puts $stream [list $name {*}$entry]
}
close $stream
utl::info FLW 71 "Close: setup repair swapped $kept cells to another Vt, which keep their wires, and changed $other others"

report_corner "After setup repair"
write_db $::env(RESULTS_DIR)/6_0_3_setup.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_3_setup.sdc
