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

# The tree builder splits a gated net down to 15 sinks a leaf, which gave a
# 64-flop gate three buffer levels. Instead, each gate moves to the middle of
# its flops (placement left gates up to 97 um away) and drives them directly
# when they are few and close. Larger sets are halved along the longer side into
# groups of up to 24 flops within 60 um, each with a BUFx24 at its centre, fed by
# a BUFx24 beside the gate. The tree is then built on the clock roots only
# (CTS_ARGS), and the gated nets keep these buffers. With groups of 32 within
# 80 um, 38 clock pins missed the 60 ps slew limit at TT after routing (R10), and
# every pin over 50 ps in the placed tree of the upright floorplan was on a group.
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

proc ::add_gate_buffer {input loads x y} {
  set block [ord::get_db_block]
  set name  gate_buffer_[incr ::gate_buffer_count]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_R] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

set ::gate_buffer_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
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
  lassign [centre $sinks] x y
  $inst setLocation $x $y
  if {[llength [split_sinks $sinks 16 40.0]] == 1} {
    continue
  }
  set groups [split_sinks $sinks 24 60.0]
  if {[llength $groups] > 1} {
    set net [add_gate_buffer $net {} $x $y]
  }
  foreach group $groups {
    add_gate_buffer $net [lmap sink $group {lindex $sink 0}] {*}[centre $group]
  }
}
utl::info FLW 36 "$::gate_buffer_count gated branch buffers"
