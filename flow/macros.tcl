# -----------------------------------------------------------------------------
# macros.tcl: register file macro row
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# -----------------------------------------------------------------------------
# Banks and copies by query
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {gen_bank\\?\[([0-9]+)\\?\].*u_copy([01])} $name -> bank copy]} {
    utl::error FLW 2 "macro $name is not a bank copy"
  }
  dict set macros $bank $copy $inst
}
if {[dict size $macros] != 6} {
  utl::error FLW 3 "found [dict size $macros] banks, expected 6"
}

# -----------------------------------------------------------------------------
# Row height
# -----------------------------------------------------------------------------

# Every signal pin is an M4 stub on one long edge, 0.096 um apart, and the macro
# cannot be turned in a FinFET process. Only R0 and MY leave the pins at the height
# of the abstract, so the row is placed where the pins fall on the M4 tracks: one
# placement row in eight (2.16 um) does. The row is centred on the core and moved
# to the nearest such row.
set master       [[dict get $macros 0 0] getMaster]
set macro_width  [$master getWidth]
set macro_height [$master getHeight]

set track_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y      [$track_grid getGridY]
set track_first  [lindex $track_y 0]
set track_pitch  [expr {[lindex $track_y 1] - $track_first}]

foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set box [$mterm getBBox]
    set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}

proc ::off_track {y first pitch} {
  return [expr {(($y - $first) % $pitch + $pitch) % $pitch}]
}

set centre_row [expr {round((([$core yMin] + [$core yMax] - $macro_height) / 2.0 - [$core yMin]) / $row_height)}]
for {set step 0} {$step < 8} {incr step} {
  set y [expr {[$core yMin] + ($centre_row + $step) * $row_height}]
  if {[off_track [expr {$y + $pin_offset}] $track_first $track_pitch] == 0} {
    break
  }
  set y [expr {[$core yMin] + ($centre_row - $step) * $row_height}]
  if {[off_track [expr {$y + $pin_offset}] $track_first $track_pitch] == 0} {
    break
  }
}

# -----------------------------------------------------------------------------
# Bank pairs
# -----------------------------------------------------------------------------

# The two copies of a bank face each other across a channel, copy 0 (MY) with its
# pins east and copy 1 (R0) with its pins west, so the write data, write address
# and enable of the bank come up one channel to both copies. Neighbouring pairs
# stand back to back. The six pairs share the core width in whole sites, which
# leaves each channel 17.78 um wide and puts the outer macros on the core edge.
set macro_sites [expr {($macro_width + $site_width - 1) / $site_width}]
set core_sites  [expr {([$core xMax] - [$core xMin]) / $site_width}]
set pair_sites  [expr {$core_sites / 6}]
set x0 [expr {[$core xMin] + (($core_sites - 6 * $pair_sites) / 2) * $site_width}]

for {set bank 0} {$bank < 6} {incr bank} {
  set x [expr {$x0 + $bank * $pair_sites * $site_width}]
  set copy_x [list $x [expr {$x + ($pair_sites - $macro_sites) * $site_width}]]
  foreach copy {0 1} orientation {MY R0} {
    set inst [dict get $macros $bank $copy]
    place_macro -macro_name [$inst getName] \
      -location [list [expr {[lindex $copy_x $copy] / double($dbu)}] [expr {$y / double($dbu)}]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# Pin tracks
# -----------------------------------------------------------------------------

set off 0
dict for {bank copies} $macros {
  dict for {copy inst} $copies {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      if {[off_track [expr {([$box yMin] + [$box yMax]) / 2}] $track_first $track_pitch] != 0} {
        utl::warn FLW 5 "[$inst getName]/[[$iterm getMTerm] getName] off the M4 tracks"
        incr off
      }
    }
  }
}
if {$off != 0} {
  utl::error FLW 4 "$off macro pins off the M4 tracks"
}
utl::info FLW 6 "macro row at y [expr {$y / double($dbu)}] um, channels\
  [expr {(($pair_sites - $macro_sites) * $site_width - $macro_width) / double($dbu)}] um"
