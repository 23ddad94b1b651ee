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

# -----------------------------------------------------------------------------
# Issue cycle lag
# -----------------------------------------------------------------------------

# The issue inputs arrive 420.1 ps into the cycle, and the compares and the
# one-read denial behind them miss by about 45 ps (R21), where the request
# registers' next cycle to the macro addresses and the macros' read cycle
# have slack. The arbiter's issue gates and the macros' clock buffers are
# therefore clocked about 30 ps late, with LVT delay buffers ahead of each,
# so that the issue cycle gains that much and the request-to-address cycle
# keeps its own. The macro read cycle gives it up. The LVT tree's sinks
# spread over about 40 ps at global routing (R21), which leaves room under
# the 80 ps skew limit.
set issue_lag   30.0
set lag_cell    BUFx2_ASAP7_75t_L
set lag_targets {}
foreach inst [[ord::get_db_block] getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [string match u_arbiter.*.u_issue_gate.* $name]} {
    lappend lag_targets [$inst findITerm CLK]
  } elseif {[string match *_clock_buffer $name] && [[$inst findITerm Y] getNet] ne "NULL"} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_64x64"} {
        lappend lag_targets [$inst findITerm A]
        break
      }
    }
  }
}

estimate_parasitics -placement
set lag_start [dict create]
foreach iterm $lag_targets {
  dict set lag_start $iterm [get_property [sta_pin $iterm] arrival_max_rise]
}
set lag_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set inserted 0
  foreach iterm $lag_targets {
    set gained [expr {[get_property [sta_pin $iterm] arrival_max_rise] - [dict get $lag_start $iterm]}]
    if {$gained >= $issue_lag - 8.0} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr lag_count
    add_clock_buffer $lag_cell [$iterm getNet] [list $iterm] issue_lag_$lag_count $x $y
    incr inserted
  }
  estimate_parasitics -placement
  if {$inserted == 0} {
    break
  }
}
utl::info FLW 67 "[llength $lag_targets] issue gates and macro clock buffers clocked late by $lag_count delay buffers"
global_connect

estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
