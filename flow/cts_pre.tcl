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
