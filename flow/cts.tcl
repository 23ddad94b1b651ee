# -----------------------------------------------------------------------------
# cts.tcl: macro clocks, port budgets and timing repair on the built tree
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# Each macro clock pin joins the leaf net of the nearest flop clocked from the same
# root through buffers alone, never through a clock gate, so the macros are clocked
# with the registers around them
proc ::buffered_from {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq [$root getName]} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc ::leaf_net_near {x y root} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getName] eq [$root getName] || ![buffered_from $clock $root]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  return $best
}

foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  set box [[$iterm getInst] getBBox]
  set net [leaf_net_near [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $root]
  if {$net eq ""} {
    utl::error FLW 31 "no ungated leaf net for [[$iterm getInst] getName]"
  }
  $iterm connect $net
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# at_mean_arrival gives reference pins once the tree exists, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(GLASLYN_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
estimate_parasitics -placement
