# -----------------------------------------------------------------------------
# cts.tcl: the base's clock tree steps, then an LVT tree
# -----------------------------------------------------------------------------

set speed_dir [file dirname [file normalize [info script]]]
source [file join $speed_dir .. flow cts.tcl]

# -----------------------------------------------------------------------------
# Clock cells to LVT
# -----------------------------------------------------------------------------

# Every buffer and gate of the tree drops from RVT to LVT. The insertion delay
# then falls by about a fifth, and with it the 5% derates on port paths, whose
# reference register gets no common path credit, and the spread between
# branches. Leakage of the 1,600 clock cells stays a few microwatts at TT.
set swapped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^((?:BUF|ICG)[^_]*)_ASAP7_75t_R$} $master -> cell]} {
      $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
      incr swapped
    }
  }
}
utl::info FLW 66 "$swapped clock cells swapped to LVT"

estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
