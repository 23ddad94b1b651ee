# -----------------------------------------------------------------------------
# cts_pre.tcl: clock wires and macro clock pins before the tree
# -----------------------------------------------------------------------------

# The tree's wires run on M5 (19 ohm/um), not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, clocked well ahead of the
# flops that they exchange data with. Their clock pins leave the net here and are
# joined to the register tree once it is built (cts.tcl).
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
