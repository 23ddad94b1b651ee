# -----------------------------------------------------------------------------
# spares.tcl: spare gate groups for metal-only changes
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

# Eight LVT gates and the tie cell that holds all their inputs low. Outputs stay open.
set spare_masters {INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
                   AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AND2x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L}
set spare_tie     TIELOx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Group sites
# -----------------------------------------------------------------------------

# Macro boxes with their halo, which no group may start inside
set ::spare_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {int(2.0 * $dbu)}]
    lappend ::spare_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# A site inside a macro box moves to the nearer of its upper and lower edges
proc ::spare_site_clear {x y} {
  foreach box $::spare_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      if {$y - $y0 < $y1 - $y} {
        set y $y0
      } else {
        set y $y1
      }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - int(10.0 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - int(1.0 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  return [list $x $y]
}

# Centroids of a point list cut into equal runs along x
proc ::spare_quantile_sites {points count} {
  set points [lsort -integer -index 0 $points]
  set sites  {}
  set total  [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    set run [lrange $points [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    if {[llength $run] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $run {
      set x [expr {$x + [lindex $point 0] / double([llength $run])}]
      set y [expr {$y + [lindex $point 1] / double([llength $run])}]
    }
    lappend sites [list [expr {int($x)}] [expr {int($y)}]]
  }
  return $sites
}

proc ::spare_inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Even grid over the core, 8 columns by 5 rows
set sites {}
for {set row 0} {$row < 5} {incr row} {
  for {set column 0} {$column < 8} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / 8.0)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / 5.0)}]
    lappend sites [list {*}[spare_site_clear $x $y] grid]
  }
}

# Port registers of each edge: flops that load an input port's net or drive an
# output port's net, with the port's first cell where no flop is on the net
set edge_points [dict create north {} south {} west {} east {}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    iss_* - rpl_*         { set edge north }
    res_* - opd_*         { set edge south }
    ren_* - prd_*         { set edge west }
    ahb_*                 { set edge east }
    default               { continue }
  }
  set flops {}
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend flops [spare_inst_point $inst]
    } else {
      lappend others [spare_inst_point $inst]
    }
  }
  if {[llength $flops]} {
    dict lappend edge_points $edge {*}$flops
  } else {
    dict lappend edge_points $edge {*}$others
  }
}
set edge_groups [dict create north 5 south 8 west 3 east 2]
dict for {edge count} $edge_groups {
  set points [dict get $edge_points $edge]
  if {[llength $points] == 0} {
    utl::error FLW 61 "no port registers on the $edge edge"
  }
  if {$edge eq "west" || $edge eq "east"} {
    set swapped {}
    foreach point $points {
      lappend swapped [list [lindex $point 1] [lindex $point 0]]
    }
    set points {}
    foreach site [spare_quantile_sites $swapped $count] {
      lappend points [list [lindex $site 1] [lindex $site 0]]
    }
  } else {
    set points [spare_quantile_sites $points $count]
  }
  foreach site $points {
    lappend sites [list {*}[spare_site_clear {*}$site] $edge]
  }
}

# Arbiter request and grant registers
set arbiter_points {}
foreach inst [$block getInsts] {
  if {[string match u_arbiter.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend arbiter_points [spare_inst_point $inst]
  }
}
if {[llength $arbiter_points] == 0} {
  utl::error FLW 62 "no arbiter registers found"
}
foreach site [spare_quantile_sites $arbiter_points 12] {
  lappend sites [list {*}[spare_site_clear {*}$site] arbiter]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Each group stands in one row from its site, left to right, and detailed
# placement legalizes it
set spares   {}
set tie_nets {}
set group    0
set cells 0
foreach site $sites {
  lassign $site x y area
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend spares $tie
  set left [expr {$x + [[$tie getMaster] getWidth]}]
  incr cells

  foreach name $spare_masters {
    set master [$db findMaster $name]
    set kind   [lindex [split $name _] 0]
    set inst   [odb::dbInst_create $block $master spare_${group}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    set left [expr {$left + [$master getWidth]}]
    incr cells
  }
  lappend tie_nets $tie_net
  utl::info FLW 63 "spare group $group ($area) at [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]] um"
  incr group
}
# Supplies first, since global_connect skips a dont_touch cell. dont_touch
# then keeps repair and Vt swaps off the groups.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
utl::info FLW 64 "$group spare groups, $cells cells"
