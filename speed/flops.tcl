# -----------------------------------------------------------------------------
# flops.tcl: the speed grade's critical registers to a faster Vt, on the
# routed database
# -----------------------------------------------------------------------------

# Synthesis maps every register to RVT, and the closing round's threshold
# swaps leave registers alone, so the grade's critical paths start and end on
# RVT scan flops (SDFHx1: 109 ps from clock to output and 28 ps of setup at SS)
# with every cell between them already SLVT (R23). A register of another Vt
# has the same footprint and pins, so every wire stays and nothing is routed
# again. A faster register also takes hold slack from the paths that it
# launches (on R23's database, all 297 registers under 15 ps of setup slack
# in SLVT took hold at FF from +2.9 to -7.9 ps, on scan-in pins that they
# feed), so each register gets the fastest Vt that keeps its hold slack.
#
# Three sessions, each with one corner loaded (FLOPS_STEP):
#   pick  (slow): the RVT registers with a pin under FLOPS_GUARD ps of setup
#                 slack, written to a list;
#   hold  (fast): every listed register SLVT first, then, pass by pass, a
#                 register with a pin under ECO_HOLD_MARGIN ps of hold slack
#                 steps back to LVT and then RVT; the Vt that each keeps is
#                 written to a second list;
#   apply:        the second list's masters on the database as routed,
#                 written as this variant's 6_1_fill.odb.
# Every session reads the second closing round's routed database
# (FLOPS_SOURCE_ODB).
# The two sessions that extract parasitics write no database (see
# eco_trim.tcl: a database written after extraction lost wire shapes).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOPS_SOURCE_ODB)

set step       $::env(FLOPS_STEP)
set block      [ord::get_db_block]
set candidates $::env(OBJECTS_DIR)/flops_candidates.txt
set swaps      $::env(OBJECTS_DIR)/flops_swaps.txt

proc vt_master {master vt} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> cell]} {
    utl::error FLW 90 "Registers: $master has no Vt suffix"
  }
  set new [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
  if {$new eq "NULL"} {
    utl::error FLW 91 "Registers: no master ${cell}_ASAP7_75t_$vt"
  }
  return $new
}

# -----------------------------------------------------------------------------
# Apply
# -----------------------------------------------------------------------------

if {$step eq "apply"} {
  set stream [open $swaps]
  set count 0
  while {[gets $stream line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      utl::error FLW 92 "Registers: no cell or master for $line"
    }
    set old_master [$inst getMaster]
    set old_pins [lsort [lmap mterm [$old_master getMTerms] {$mterm getName}]]
    set new_pins [lsort [lmap mterm [$new getMTerms] {$mterm getName}]]
    if {[$old_master getWidth] != [$new getWidth] || [$old_master getHeight] != [$new getHeight] ||
        $old_pins ne $new_pins} {
      utl::error FLW 93 "Registers: $master does not fit $name"
    }
    $inst swapMaster $new
    incr count
  }
  close $stream
  utl::info FLW 94 "Registers: $count registers given the Vt of the list"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# -----------------------------------------------------------------------------
# Routed parasitics and the SDC, as in eco_trim.tcl
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
set corner [lindex $::env(CORNERS) 0]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/flops_$corner.spef
write_spef $spef
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

proc report_corner {label} {
  puts "$label, corner $::corner"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
}

# The worst slack of a register's data, scan and output pins
proc register_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input || direction == output"] {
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

report_corner "Routed"

# -----------------------------------------------------------------------------
# Pick, at the slow corner
# -----------------------------------------------------------------------------

if {$step eq "pick"} {
  set picked {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^(SDF|DFF).*_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
      continue
    }
    if {[register_slack $cell slack_max] < $::env(FLOPS_GUARD)} {
      lappend picked [$inst getName]
    }
  }
  set stream [open $candidates w]
  foreach name $picked {
    puts $stream $name
  }
  close $stream
  utl::info FLW 95 "Registers: [llength $picked] RVT registers under $::env(FLOPS_GUARD) ps of setup slack"
  exit
}

# -----------------------------------------------------------------------------
# Hold, at the fast corner
# -----------------------------------------------------------------------------

if {$step eq "hold"} {
  set stream [open $candidates]
  set names [split [string trim [read $stream]] "\n"]
  close $stream

  set vt [dict create]
  set original [dict create]
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 96 "Registers: no cell $name"
    }
    dict set original $name [[$inst getMaster] getName]
    dict set vt $name SL
  }

  set slower {SL L L R}
  for {set pass 0} {$pass < 8} {incr pass} {
    dict for {name target} $vt {
      set inst [$block findInst $name]
      set master [vt_master [dict get $original $name] $target]
      if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
      }
    }
    # A swap in the database leaves the parasitics of the cell's nets unknown
    # to the timer (on R23's database setup at FF then read -764 ps), so the
    # estimate is made again and the SPEF read over it, as in eco_close.tcl
    estimate_parasitics -placement
    read_spef -corner $corner $spef
    set stepped 0
    dict for {name target} $vt {
      if {$target eq "R"} {
        continue
      }
      set cell [get_cells $name]
      if {[register_slack $cell slack_min] < $::env(ECO_HOLD_MARGIN)} {
        dict set vt $name [dict get $slower $target]
        incr stepped
      }
    }
    set count [dict create SL 0 L 0 R 0]
    dict for {name target} $vt {
      dict incr count $target
    }
    utl::info FLW 97 "Registers: pass $pass, [dict get $count SL] SLVT, [dict get $count L] LVT, [dict get $count R] RVT, $stepped stepped back"
    if {$stepped == 0} {
      break
    }
  }
  if {$stepped != 0} {
    utl::error FLW 98 "Registers: hold still under the margin after $pass passes"
  }
  report_corner "After the swaps"

  set stream [open $swaps w]
  dict for {name target} $vt {
    if {$target ne "R"} {
      puts $stream [list $name [[vt_master [dict get $original $name] $target] getName]]
    }
  }
  close $stream
  exit
}

utl::error FLW 99 "Registers: unknown step $step"
