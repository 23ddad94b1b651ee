# -----------------------------------------------------------------------------
# cts_pre.tcl: clock wires, clock gates and macro pins before the tree
# -----------------------------------------------------------------------------

# The tree's wires run on M5 (19 ohm/um), not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# The RTL's ICGx1 drives the root buffer of its own subtree, and its delay then
# varied by 70 ps with the subtree's size. ICGx4 has the same clock pin load.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gate_count  0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
utl::info FLW 34 "$gate_count clock gates resized to ICGx4"

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead of the
# flops that they exchange data with. Their clock pins leave the net here and get
# their own buffers on the register tree once it is built (cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
utl::info FLW 30 "[llength $::macro_clock_pins] macro clock pins held back from the tree"

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# Each gated net is cut into groups of up to 16 flops within 40 um, and every
# group gets a clone of its gate (same clock, enable and test enable) at its
# centre, so that no gated net spans more than one group. The long distances
# are then covered by the ungated tree, which the tree builder balances at the
# gates' clock pins, and every gated branch is the same single ICGx4 level.
# Trunk buffers behind a gate (R12) and a second buffer level under them gave
# gated nets of 130 to 176 um whose delay the tree builder never saw.
proc ::split_sinks {sinks size span} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set xs     [lmap sink $sinks {lindex $sink 1}]
  set ys     [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $size $span] \
                 [split_sinks [lrange $sorted $half end] $size $span]]
}

proc ::centre {sinks} {
  set count [llength $sinks]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double($count))}]
  return [list $x $y]
}

set block      [ord::get_db_block]
set gates      {}
set clone_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set groups [split_sinks $sinks 16 40.0]
  $gate setLocation {*}[centre [lindex $groups 0]]

  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone[incr clone_count]]
    $clone setLocation {*}[centre $group]
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block [$clone getName]_gclk]
    $clone_net setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    [$clone findITerm GCLK] connect $clone_net
  }
}
global_connect
utl::info FLW 36 "[llength $gates] clock gates, $clone_count clones"
