# -----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by placement
# -----------------------------------------------------------------------------

# Eight core_clk chains on scan_in/scan_out[0:7] and one fab_clk chain on [8].
# SDFH has only QN, so each chain inverts at every stage.

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Netlist helpers
# -----------------------------------------------------------------------------

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc ::scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 20 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
  }
  return $net
}

# The net that a port reaches after its input buffer, if any
proc ::scan_input_net {name} {
  set net [scan_port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# Clock source port of a register, through clock gates and buffers
proc ::scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set input [$gate findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc ::scan_qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Snake through bands of rows so that neighbours in the chain are neighbours on the die
proc ::scan_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc ::scan_is_sync_first {inst} {
  return [regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]]
}

# -----------------------------------------------------------------------------
# Registers by domain
# -----------------------------------------------------------------------------

set core_flops {}
set fab_flops  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    utl::error FLW 21 "[$inst getName] ($master) is not a scan flop"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  switch [scan_domain $inst] {
    core_clk { lappend core_flops $inst }
    fab_clk  { lappend fab_flops $inst }
    default  { utl::error FLW 22 "[$inst getName] has no clock from core_clk or fab_clk" }
  }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set dbu  [$block getDbUnitsPerMicron]
set band [expr {int(5.4 * $dbu)}]

# Core flops in eight strips of equal count from west to east, then snaked by band
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {($chain * $count) / 8}]
  set last  [expr {(($chain + 1) * $count) / 8 - 1}]
  set strip {}
  foreach entry [lrange $by_x $first $last] {
    lappend strip [lindex $entry 1]
  }
  lappend chains [scan_order $strip $band]
}
lappend chains [scan_order $fab_flops $band]

set enable [scan_input_net scan_en]

for {set chain 0} {$chain < 9} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    utl::error FLW 23 "scan chain $chain is empty"
  }

  # A chain must not end on a synchronizer's first stage
  set end [expr {[llength $flops] - 1}]
  if {[scan_is_sync_first [lindex $flops $end]]} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      if {![scan_is_sync_first [lindex $flops $index]]} {
        set other [lindex $flops $index]
        lset flops $index [lindex $flops $end]
        lset flops $end $other
        break
      }
    }
  }

  set previous [scan_input_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [scan_qn_net $inst]
  }

  # scan_out is tied low in the RTL: the tie (or the port buffer's input) moves to the chain end
  set net [scan_port_net "scan_out\[$chain\]"]
  set driver [scan_driver $net]
  if {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $net
    [$block findBTerm "scan_out\[$chain\]"] disconnect
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
  }
  if {$tie_net ne "NULL"} {
    set tie [scan_driver $tie_net]
    if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  set domain [expr {$chain < 8 ? "core_clk" : "fab_clk"}]
  utl::info FLW 24 "scan chain $chain ($domain): [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
