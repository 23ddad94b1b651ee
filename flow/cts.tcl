# -----------------------------------------------------------------------------
# cts.tcl: macro clocks, branch balancing and repair on the built tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set root  [$block findNet core_clk]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Clock net helpers
# -----------------------------------------------------------------------------

proc ::clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc ::is_clock_sink {iterm} {
  return [expr {[$iterm isInputSignal] && ([$iterm isClocked] ||
                [[[$iterm getInst] getMaster] getName] eq "fakeregfile_64x64")}]
}

# Nets reached from the root through buffers alone
proc ::ungated_clock_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# A placed clock buffer between a net and some of its loads
proc ::add_clock_buffer {master input loads name x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
}

# -----------------------------------------------------------------------------
# Clock port
# -----------------------------------------------------------------------------

# The port's BUFx2 driving cell gave a 110 ps edge at the root buffer, 53 um
# from the pin. A BUFx12 at the pin drives that wire instead.
set port_box [[$block findBTerm core_clk] getBBox]
set core_box [$block getCoreArea]
set port_x   [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
set port_y   [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - 1080)}]
set port_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
add_clock_buffer BUFx12_ASAP7_75t_R $root $port_loads core_clk_port_buffer $port_x $port_y

# -----------------------------------------------------------------------------
# Tree nets across the macro row
# -----------------------------------------------------------------------------

# The macros block M1 to M4, so a tree net that runs along the macro row
# crosses their blocks on M6 or goes round them. On R30's routed database the
# root net reached clkbuf_1_0_0, 34 um to the west in the next channel, over
# 113 um around the row (2.4 kohm against 0.7 kohm to its twin), and that half
# of the tree came 24 ps after the other, where the estimate that balanced it
# read them equal. A tree buffer that stands in the macro row and drives
# loads on both sides of a macro block in x is therefore moved out of the row,
# at the same x, to the side of its loads' mean y, so that its net runs over
# the standard cells and enters the channels upright.
set band_low  ""
set band_high ""
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set band_low  [expr {$band_low eq "" ? [$box yMin] : min($band_low, [$box yMin])}]
    set band_high [expr {$band_high eq "" ? [$box yMax] : max($band_high, [$box yMax])}]
    lappend ::macro_boxes [list [$box xMin] [$box xMax]]
  }
}

# Whether a run in x between two points crosses a macro block
proc ::crosses_macro {x0 x1} {
  set low  [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  foreach box $::macro_boxes {
    lassign $box xmin xmax
    if {$xmin < $high && $xmax > $low} {
      return 1
    }
  }
  return 0
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved_count 0
foreach net [ungated_clock_nets $root] {
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  if {$y + $row_height <= $band_low || $y >= $band_high} {
    continue
  }
  set crossing 0
  set load_y   0.0
  set loads    0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x y_load
    set crossing [expr {$crossing || [crosses_macro $x $load_x]}]
    set load_y [expr {$load_y + $y_load}]
    incr loads
  }
  if {!$crossing || $loads == 0} {
    continue
  }
  set load_y [expr {$load_y / $loads}]
  if {$load_y >= ($band_low + $band_high) / 2.0} {
    set new_y [expr {$band_high + $row_height}]
  } else {
    set new_y [expr {$band_low - 2 * $row_height}]
  }
  utl::info FLW 39 [format "tree buffer %s moved out of the macro row, from y %.2f to %.2f um" \
    [$inst getName] [expr {$y / $dbu}] [expr {$new_y / $dbu}]]
  $inst setLocation $x [expr {int($new_y)}]
  incr moved_count
}
utl::info FLW 41 "$moved_count tree buffers moved out of the macro row; the stage's last legalisation places them"

# -----------------------------------------------------------------------------
# Free registers
# -----------------------------------------------------------------------------

# The tree builder mixes free registers and clock gates on one leaf net. Such
# registers get a BUFx12 of their own, so that delay added ahead of them does
# not reach the gates.
set split_count 0
foreach net [ungated_clock_nets $root] {
  set registers {}
  set others    0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_clock_sink $iterm] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {$others == 0 || [llength $registers] == 0} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $registers {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $registers]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $registers]}]
  }
  incr split_count
  add_clock_buffer BUFx12_ASAP7_75t_R $net $registers register_clock_buffer_$split_count $x $y
}
utl::info FLW 37 "$split_count free register buffers"

# -----------------------------------------------------------------------------
# Wide branch nets
# -----------------------------------------------------------------------------

# On R29's tree two nets of the third level each drove 12 leaf buffers (BUFx24)
# over 150 to 170 um of M4 and M5. The tree's own repair judged them on the M5
# estimate, but the routed extraction put their far leaf inputs at 121 to
# 161 ps against the 100 ps limit. A net that drives more than eight buffers
# is therefore split in two along its longer side, and the half away from its
# driver gets a copy of the driver, fed from the same net, so every leaf keeps
# the same number of levels.
set wide_count 0
foreach net [ungated_clock_nets $root] {
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    } else {
      incr other
    }
  }
  if {$other > 0 || [llength $loads] <= 8} {
    continue
  }

  # Halves by the median of the longer side
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads {
    list $iterm [lindex [[$iterm getInst] getLocation] $axis]
  }]]
  set half  [expr {[llength $sorted] / 2}]
  set lower [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  set driver_position [lindex [[$driver getInst] getLocation] $axis]
  set far [expr {abs($driver_position - [lindex $sorted 0 1]) > abs($driver_position - [lindex $sorted end 1]) ?
                 $lower : $upper}]

  set x 0.0
  set y 0.0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / double([llength $far])}]
    set y [expr {$y + $load_y / double([llength $far])}]
  }
  incr wide_count
  set input [[[$driver getInst] findITerm A] getNet]
  add_clock_buffer [[[$driver getInst] getMaster] getName] $input $far clock_split_$wide_count $x $y
}
utl::info FLW 38 "$wide_count wide branch nets split"

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# A macro clock pin loads 25 fF, as much as 50 flops, so each macro gets its own
# buffer at its pins. The buffer taps an inner net of the register tree that
# arrives 100 ps or more before the mean register, so that balancing below only
# adds delay ahead of it. Of those, the tap with the least wire and padding is
# taken, counting 1 ps for each micron.
estimate_parasitics -placement
set registers [get_pins -hierarchical * -filter "is_register_clock==1"]
set mean 0.0
foreach pin $registers {
  set mean [expr {$mean + [get_property $pin arrival_max_rise] / [llength $registers]}]
}
set tap_latest [expr {$mean - 100.0}]

set taps {}
foreach net [ungated_clock_nets $root] {
  set driver [clock_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set arrival [get_property [sta_pin $driver] arrival_max_rise]
  if {$arrival > $tap_latest} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    incr sinks [is_clock_sink $iterm]
  }
  if {$sinks == 0} {
    lappend taps [list $net $arrival {*}[[$driver getInst] getLocation]]
  }
}

set macros [dict create]
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  dict lappend macros [$iterm getInst] $iterm
}
dict for {macro pins} $macros {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tx ty
    set cost [expr {(abs($tx - $x) + abs($ty - $y)) / $dbu + $tap_latest - $arrival}]
    if {$best eq "" || $cost < $best_cost} {
      set best      $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 31 "no clock tap for [$macro getName]"
  }
  add_clock_buffer BUFx16f_ASAP7_75t_R $best $pins [$macro getName]_clock_buffer $x $y
}
utl::info FLW 32 "[dict size $macros] macro clock buffers"

# -----------------------------------------------------------------------------
# Branch balancing
# -----------------------------------------------------------------------------

# The tree builder balances the clock gate pins and free registers only, and the
# gated branches below differ by up to one buffer level. Each branch is therefore
# brought to the latest one here, with delay buffers ahead of its clock gate, or
# of its leaf buffer where the branch is free.
proc ::clock_branches {root} {
  set branches [dict create]
  set queue    [list [list $root ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue  [lrange $queue 1 end]
    set driver [clock_driver $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $gate]
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL" && $gate eq ""} {
          lappend queue [list $output $iterm]
        }
      } elseif {[is_clock_sink $iterm]} {
        if {$gate ne ""} {
          dict lappend branches $gate [sta_pin $iterm]
        } elseif {$driver ne "NULL"} {
          dict lappend branches [[$driver getInst] findITerm A] [sta_pin $iterm]
        }
      }
    }
  }
  return $branches
}

# The target is the latest branch before any delay is added. A delay buffer
# adds about 22 ps at the slow corner, so each pass adds a little less than the
# deficit and the next pass tops it up. A large leaf buffer is driven by BUFx4,
# because a BUFx2 would slow its input edge.
set delay_cell      BUFx2_ASAP7_75t_R
set leaf_delay_cell BUFx4_ASAP7_75t_R
set delay_step      26.0
set tolerance       8.0
set delay_count     0
set target          ""
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set latency [dict create]
  dict for {key sinks} [clock_branches $root] {
    set total 0.0
    foreach pin $sinks {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    dict set latency $key [expr {$total / [llength $sinks]}]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $latency]]
  }

  set inserted 0
  dict for {key value} $latency {
    set deficit [expr {$target - $value}]
    if {$deficit <= $tolerance} {
      continue
    }
    lassign [[$key getInst] getLocation] x y
    set cell $delay_cell
    if {[regexp {^BUFx(1[26]|24)} [[[$key getInst] getMaster] getName]]} {
      set cell $leaf_delay_cell
    }
    for {set i 0} {$i < max(1, int($deficit / $delay_step))} {incr i} {
      incr delay_count
      add_clock_buffer $cell [$key getNet] [list $key] clock_delay_$delay_count $x $y
      incr inserted
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $latency]] - [tcl::mathfunc::min {*}[dict values $latency]]}]
  utl::info FLW 35 "balancing pass $pass: [dict size $latency] branches over [format %.1f $spread] ps, $inserted buffers added"
  if {$inserted == 0} {
    break
  }
}
utl::info FLW 33 "$delay_count clock delay buffers"
global_connect

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# at_mean_arrival gives reference pins once the tree exists, so the SDC is read
# again. The wires of the delay buffers are estimated first, since the register
# nearest the mean is picked from the arrivals as they stand.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(GLASLYN_SDC_FILE)

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
estimate_parasitics -placement
