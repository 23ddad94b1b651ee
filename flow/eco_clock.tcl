# -----------------------------------------------------------------------------
# eco_clock.tcl: clock spread of the routed database, narrowed by the Vt of
# clock cells
# -----------------------------------------------------------------------------

# The tree stage balances its branches on a wire estimate (cts.tcl). On R30's
# routed database the latest sinks came 62 ps after that estimate and the
# earliest 9 ps before it:
#   - the root net reached clkbuf_1_0_0 over 113 um of M4, M5 and M6 around
#     the macro row, for 34 um of distance, with 2.4 kohm against 0.7 kohm
#     to its twin, and a 72 ps edge at that buffer's input;
#   - the nets below it, in and beside the macro row, added 20 to 35 ps more.
# The spread over every sink at SS read 97 ps against the estimate's 34.
#
# This session, the first of the closing round (flow.mk, close), times the
# routed database at the slow corner from the routed SPEF, with the SDC read
# again after each change so that the port budgets follow the mean arrival.
# Four passes:
#   - transition: every clock cell that drives a sink with an edge over
#     ECO_CLOCK_SLEW ps at SS goes to SLVT. On R30 the edge at three
#     registers of a read crossbar select gate read 94.5 ps at SS and
#     72.9 ps at TT in sign-off, against 60 ps;
#   - spread: the latest sinks come earlier, one clock cell at a time to the
#     next faster Vt (RVT, LVT, SLVT), the highest one on the path of the
#     latest sink whose other sinks are all later than the earliest sink by
#     2 ps or more. A swap is kept only where the latest arrival comes
#     earlier, no sink comes earlier than the earliest one did, setup at SS
#     at the data inputs of the sinks under the cell gets no worse than it
#     was, or than 0, by more than 2 ps, the worst setup slack no worse than
#     at the start of the pass, or than 0, by more than 2 ps, and total
#     negative slack stays within ECO_CLOCK_TNS ps of the routed database's.
#     The SDC's reference pin is the register nearest the mean arrival, and
#     each swap can move that choice: on R30's database the worst slack, a
#     port path, moved by up to 1.8 ps between swaps far from its registers.
#     The closing round's setup session mends what the swaps cost there: on
#     R30 it took total negative slack from -137 to -23 ps. The pass stops
#     once the spread over every sink is within ECO_CLOCK_SPREAD ps, or when
#     no cell on the latest sink's path can be swapped;
#   - registers: RVT registers on paths near or under 0 ps of setup slack
#     to SLVT (below);
#   - setup: delay buffers ahead of early clock cells (below).
# A cell of another Vt has the same footprint and pins, so every wire stays,
# and the later sessions take its new master as their reference. Sinks are
# the clock pins of core_clk: registers and the register file's rclk and
# wclk. The tree is RVT, the slowest Vt that the flow loads, so the first
# two passes only bring sinks earlier.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_CLOCK_SOURCE_ODB)

# An empty spread leaves the tree as it is (the ECO revision and the speed
# grade, eco/eco.mk and speed/speed.mk)
if {$::env(ECO_CLOCK_SPREAD) eq ""} {
  utl::info FLW 151 "Clock: no spread given, the tree is left as it is"
  write_db $::env(ECO_CLOCK_ODB)
  exit
}

set_thread_count $::env(NUM_CORES)
set block  [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set target $::env(ECO_CLOCK_SPREAD)

# The SDC is read after the parasitics, as in eco.tcl. It measures the mean
# clock arrival as it is read, so it is read again after each swap.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner $corner $::env(ECO_SLOW_SPEF)
set ::clock_tree_built 1
proc load_sdc {} {
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
load_sdc
read_spef -corner $corner $::env(ECO_SLOW_SPEF)

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
proc wns {} {
  return [ps [sta::worst_slack_cmd max]]
}
proc tns {} {
  return [ps [sta::total_negative_slack_cmd max]]
}

# -----------------------------------------------------------------------------
# The tree
# -----------------------------------------------------------------------------

# A clock cell's clock input: A of a buffer, CLK of a gate, NULL otherwise
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# The clock cells from a net's driver up to the root, root first
proc ancestors {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      break
    }
    set input [clock_input $driver]
    if {$input eq "NULL"} {
      utl::error FLW 140 "Clock: [$driver getName] on a clock path is neither buffer nor gate"
    }
    lappend chain $driver
    set net [$input getNet]
  }
  return [lreverse $chain]
}

# The same cell one Vt faster, "" for none
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> cell vt]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq ""} {
    return ""
  }
  set new [[ord::get_db] findMaster ${cell}_ASAP7_75t_$next]
  if {$new eq "NULL"} {
    return ""
  }
  return [$new getName]
}

proc swap {inst master} {
  set new [[ord::get_db] findMaster $master]
  set old [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 141 "Clock: $master does not fit [$inst getName]"
  }
  $inst swapMaster $new
}

# Sinks of core_clk: each register clock pin and the macros' clock pins
set sinks [dict create]
foreach pin [concat [get_pins -hierarchical * -filter "is_register_clock==1"] \
               [get_pins -quiet -hierarchical */rclk] [get_pins -quiet -hierarchical */wclk]] {
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] core_clk] >= 0} {
    dict set sinks [get_full_name $pin] $pin
  }
}

# Each sink's path, and the sinks under each clock cell
set paths [dict create]
set under [dict create]
dict for {name pin} $sinks {
  set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 142 "Clock: no clock net at $name"
  }
  set chain [ancestors [$iterm getNet]]
  if {![llength $chain]} {
    utl::error FLW 143 "Clock: no clock cell ahead of $name"
  }
  dict set paths $name $chain
  foreach cell $chain {
    dict lappend under [$cell getName] $name
  }
}
set sink_count [dict size $sinks]
utl::info FLW 144 "Clock: $sink_count sinks of core_clk under [dict size $under] clock cells"

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

proc arrivals {} {
  set values [dict create]
  dict for {name pin} $::sinks {
    dict set values $name [get_property $pin arrival_max_rise]
  }
  return $values
}

# The worst setup slack at the data inputs of the sinks under a cell: the
# paths that a faster clock there makes shorter
proc capture_slack {cell_name} {
  set worst 1e9
  foreach sink [dict get $::under $cell_name] {
    set reg [get_cells -of_objects [dict get $::sinks $sink]]
    foreach pin [get_pins -of_objects $reg -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {CLK rclk wclk}} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc spread {values} {
  set list [dict values $values]
  return [list [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] \
               [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
}

proc report_spread {label values} {
  lassign [spread $values] earliest latest mean
  utl::info FLW 145 [format "Clock: %s: sinks %.1f to %.1f ps at %s, mean %.1f, spread %.1f ps; setup WNS %.2f ps, TNS %.2f ps" \
    $label $earliest $latest $::corner $mean [expr {$latest - $earliest}] [wns] [tns]]
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

set values [arrivals]
report_spread "Routed" $values
set swapped [dict create]
set tried   [dict create]

# Transition: the drivers of sinks over ECO_CLOCK_SLEW, to SLVT
set slow_edges 0
foreach name [dict keys $sinks] {
  set pin [dict get $sinks $name]
  if {[get_property $pin slew_max_rise] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  incr slow_edges
  set cell [lindex [dict get $paths $name] end]
  while {[set master [faster_master [[$cell getMaster] getName]]] ne ""} {
    swap $cell $master
    dict set swapped [$cell getName] $master
  }
}
set worst 0.0
dict for {name pin} $sinks {
  set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
}
load_sdc
set values [arrivals]
utl::info FLW 150 [format "Clock: %d sinks over %.0f ps at %s, their drivers to SLVT; worst sink edge now %.1f ps" \
  $slow_edges $::env(ECO_CLOCK_SLEW) $corner $worst]
report_spread "After transition" $values
set start_tns [tns]
set start_wns [wns]

for {set round 0} {$round < 1000} {incr round} {
  lassign [spread $values] earliest latest mean
  if {$latest - $earliest <= $target} {
    break
  }
  set last ""
  dict for {name value} $values {
    if {$last eq "" || $value > [dict get $values $last]} {
      set last $name
    }
  }

  # The highest cell on the latest sink's path that can still be swapped and
  # whose sinks are all later than the earliest by the step tried
  set chosen ""
  foreach cell [dict get $paths $last] {
    set cell_name [$cell getName]
    if {[dict exists $tried $cell_name] ||
        [llength [dict get $under $cell_name]] == $sink_count} {
      continue
    }
    set master [faster_master [[$cell getMaster] getName]]
    if {$master eq ""} {
      continue
    }
    set first [tcl::mathfunc::min {*}[lmap sink [dict get $under $cell_name] {dict get $values $sink}]]
    if {$first - 2.0 < $earliest} {
      continue
    }
    set chosen $cell
    break
  }
  if {$chosen eq ""} {
    utl::info FLW 146 "Clock: no cell left to swap on the path of $last"
    break
  }

  set old_master [[$chosen getMaster] getName]
  set old_capture [capture_slack [$chosen getName]]
  swap $chosen $master
  load_sdc
  set new_values [arrivals]
  lassign [spread $new_values] new_earliest new_latest
  set new_wns [wns]
  set new_tns [tns]
  set new_capture [capture_slack [$chosen getName]]
  if {$new_latest < $latest - 0.05 && $new_earliest >= $earliest - 0.05 &&
      $new_wns >= min($start_wns, 0.0) - 2.0 && $new_capture >= min($old_capture, 0.0) - 2.0 &&
      $new_tns >= $start_tns - $::env(ECO_CLOCK_TNS)} {
    set values $new_values
    dict set swapped [$chosen getName] $master
    utl::info FLW 147 [format "Clock: %s to %s, latest %.1f to %.1f ps, WNS %.2f ps" \
      [$chosen getName] $master $latest $new_latest $new_wns]
  } else {
    swap $chosen $old_master
    load_sdc
    dict set tried [$chosen getName] 1
    utl::info FLW 149 [format "Clock: %s to %s not kept: sinks %.1f to %.1f ps, WNS %.2f ps, TNS %.2f ps, capture slack under it %.2f to %.2f ps" \
      [$chosen getName] $master $new_earliest $new_latest $new_wns $new_tns $old_capture $new_capture]
  }
}

set values [arrivals]
report_spread "After Vt swaps" $values
utl::info FLW 148 "Clock: [dict size $swapped] clock cells to a faster Vt, [dict size $tried] tried and left as they were"

# -----------------------------------------------------------------------------
# Setup: critical registers to SLVT
# -----------------------------------------------------------------------------

# Synthesis maps every register to RVT, and the setup session's Vt swaps
# leave registers alone. On R33 the last miss, iss_src_tag[19] to one_grant_q
# of arbiter slot 5 (-10.3 ps at SS, every logic cell on it SLVT), ended at
# an RVT scan flop with 31.3 ps of setup time, and the same flop's own output
# had 20.9 ps of setup slack, which held back a later clock at its issue gate.
# The SLVT scan flop's setup time is 10 to 15 ps shorter and its clock to
# output about 30 ps shorter at SS (the kit's SS Liberty, SDFHx1). Every RVT
# register with a pin under ECO_CLOCK_REGISTER_GUARD ps of setup slack at SS
# therefore goes to SLVT, as the speed grade's register stage does
# (speed/flops.tcl, 15 ps there too); on R32's routed database 109 registers.
# The footprint and pins stay, so every wire stays. The hold that their
# shorter clock to output takes from the paths that they launch is repaired
# by the hold sessions that follow, at FF and at SS. An empty guard leaves
# every register as it is.
if {$::env(ECO_CLOCK_REGISTER_GUARD) ne ""} {
  set guard [expr {$::env(ECO_CLOCK_REGISTER_GUARD) * 1e-12}]
  set registers {}
  foreach cell [all_registers] {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || ![regexp {^(.*)_ASAP7_75t_R$} $master -> kind]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $guard} {
        lappend registers [list [sta::sta_to_db_inst $cell] ${kind}_ASAP7_75t_SL]
        break
      }
    }
  }
  foreach entry $registers {
    lassign $entry inst master
    swap $inst $master
  }
  load_sdc
  set values [arrivals]
  utl::info FLW 155 [format "Clock: %d RVT registers under %s ps of setup slack at %s to SLVT" \
    [llength $registers] $::env(ECO_CLOCK_REGISTER_GUARD) $corner]
  report_spread "After registers" $values
}

# -----------------------------------------------------------------------------
# Setup: early gates of failing registers come later
# -----------------------------------------------------------------------------

# On R30 the last setup miss (iss_src_tag[22] to one_grant_q of arbiter slot
# 5, every logic cell SLVT) was captured by an issue gate clone about 40 ps
# before the mean arrival, and faster clock cells elsewhere move the mean by
# less than that. The issue registers' own outputs feed the macros' read
# addresses with a few ps to spare, while the macros' read data have 270 ps
# and more (R32's routed database). A register or macro that ends a path
# under ECO_SETUP_MARGIN ps at SS therefore gets a delay buffer (BUFx2, as
# the tree stage's, cts.tcl) ahead of the clock cell that drives its clock
# pin (a macro's own clock buffer, whose delay reaches that macro alone),
# where:
#   - every path that starts under that cell keeps ECO_CLOCK_SETUP_KEEP ps
#     of setup slack more than the delay added;
#   - no sink under it comes later than the latest sink, or than the
#     earliest by ECO_CLOCK_LIMIT ps (the own check allows 80 ps).
# Where the launch slack alone stops it, the clock cell of that launch path's
# endpoint is tried in its place, and the first cell again in the next pass.
# The buffer stands at its clock cell and is legalised with every
# other cell held. The net that it cuts loses its wires, and the closing
# round's route session routes it and the new net (open nets, eco_route.tcl).
# The sessions between time the new net from the placement estimate and the
# cut net from the routed SPEF as it was before the cut. Hold at the macro
# inputs is then repaired on the data side by the hold sessions, as the plan
# asks (section 6.2).
set delay_cell BUFx2_ASAP7_75t_R
set added  {}
set delays [dict create]

proc estimate_net {net} {
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net]} {
    est::estimate_parasitic_net $sta_net
  }
}

proc insert_delay {cell} {
  set block [ord::get_db_block]
  set input [clock_input $cell]
  set net   [$input getNet]
  set name  clock_setup_delay_[llength $::added]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] $name]
  $inst setLocation {*}[$cell getLocation]
  $inst setPlacementStatus PLACED
  set new [odb::dbNet_create $block ${name}_net]
  $new setSigType CLOCK
  $input disconnect
  $input connect $new
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new
  estimate_net $net
  estimate_net $new
  return $inst
}

# The clock cell that drives a register's or a macro's clock pin, "" for none
proc clock_cell {pin} {
  set cell_obj [get_cells -quiet -of_objects $pin]
  if {![llength $cell_obj]} {
    return ""
  }
  foreach clock [get_pins -quiet -of_objects $cell_obj -filter "direction == input"] {
    set name [get_full_name $clock]
    if {[dict exists $::sinks $name]} {
      return [lindex [dict get $::paths $name] end]
    }
  }
  return ""
}

# The worst setup slack of the paths that start at the sinks under a cell,
# and that path's endpoint
proc launch_slack {cell} {
  set worst 1e9
  set worst_pin ""
  foreach sink [dict get $::under [$cell getName]] {
    set reg [get_cells -of_objects [dict get $::sinks $sink]]
    foreach pin [get_pins -of_objects $reg -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
  }
  set endpoint ""
  if {$worst_pin ne ""} {
    foreach path [find_timing_paths -path_delay max -through $worst_pin -group_path_count 1 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $endpoint]
}

# A delay buffer ahead of a cell where its conditions hold; where only the
# launch slack stops it, the capturing side of that launch path is tried
# first, and the cell waits for the next pass
proc try_delay {cell slack endpoint pass depth} {
  set cell_name [$cell getName]
  if {[dict exists $::seen $cell_name]} {
    return 0
  }
  dict set ::seen $cell_name 1
  set count [expr {[dict exists $::delays $cell_name] ? [dict get $::delays $cell_name] : 0}]
  set last  [tcl::mathfunc::max {*}[lmap sink [dict get $::under $cell_name] {dict get $::values $sink}]]
  lassign [launch_slack $cell] launch next_endpoint
  set bound [expr {max($::latest, $::earliest + $::env(ECO_CLOCK_LIMIT))}]
  set delay $::env(ECO_CLOCK_DELAY)
  set keep  $::env(ECO_CLOCK_SETUP_KEEP)
  if {$count >= 3 || -$slack > 3 * $delay - 5.0 || $last + $delay > $bound} {
    utl::info FLW 153 [format "Clock: pass %d, no delay buffer ahead of %s for %s at %.2f ps: %d there, latest sink under it %.1f ps" \
      $pass $cell_name $endpoint $slack $count $last]
    return 0
  }
  if {$launch - $delay < $keep} {
    utl::info FLW 153 [format "Clock: pass %d, no delay buffer ahead of %s for %s at %.2f ps: %.1f ps of launch slack, to %s" \
      $pass $cell_name $endpoint $slack $launch $next_endpoint]
    if {$depth == 0 && $next_endpoint ne ""} {
      set next_pin [get_pins -quiet $next_endpoint]
      if {[llength $next_pin]} {
        set next_cell [clock_cell $next_pin]
        if {$next_cell ne ""} {
          return [try_delay $next_cell $launch $next_endpoint $pass 1]
        }
      }
    }
    return 0
  }
  lappend ::added [insert_delay $cell]
  dict incr ::delays $cell_name
  utl::info FLW 152 [format "Clock: pass %d, delay buffer ahead of %s for %s at %.2f ps, %.1f ps of launch slack, latest sink under it %.1f ps" \
    $pass $cell_name $endpoint $slack $launch $last]
  return 1
}

# The buffer's delay is taken as ECO_CLOCK_DELAY ps for the conditions, and
# a cell gets three buffers at most, for endpoints within three times that,
# less 5 ps, of 0. Endpoints under ECO_SETUP_MARGIN ps count as failing, as
# in the setup session. A pass places buffers from the slacks at its start,
# and the next pass times them. No buffer is tried and taken out again, since
# a net cut by a buffer loses its routed parasitics in the timer and would be
# left on the placement estimate. On R32 a pass that took endpoints under
# 0 ps and gave a cell two buffers at most left one_grant_q of slot 5 at
# -5.7 ps, with its issue gate clone and the read crossbar's address gate
# clone that limited that clone's launch slack both at two, and the routed
# result read -10.7 ps.
for {set pass 0} {$pass < 6} {incr pass} {
  set inserted 0
  # Each path's endpoint and slack are read at once: a later timing query
  # can free the path objects that find_timing_paths returned
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max [sta::time_sta_ui [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]]] {
    lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  lassign [spread $values] earliest latest mean
  set seen [dict create]
  foreach entry $failing {
    lassign $entry endpoint slack
    set end [get_pins -quiet $endpoint]
    if {![llength $end]} {
      continue
    }
    set cell [clock_cell $end]
    if {$cell ne ""} {
      incr inserted [try_delay $cell $slack $endpoint $pass 0]
    }
  }
  load_sdc
  set values [arrivals]
  report_spread "Setup pass $pass" $values
  if {$inserted == 0} {
    break
  }
}

# The buffers are legalised with every other cell held, and the nets that
# they cut lose their wires
if {[llength $added]} {
  remove_fillers
  set names [dict create]
  foreach inst $added {
    dict set names [$inst getName] 1
  }
  set padded {}
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $added {
    set net [[$inst findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
load_sdc
set values [arrivals]
report_spread "After delay buffers" $values
utl::info FLW 154 "Clock: [llength $added] delay buffers ahead of clock cells"
write_db $::env(ECO_CLOCK_ODB)
