# -----------------------------------------------------------------------------
# macros.tcl: register file macro rows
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
# Rows
# -----------------------------------------------------------------------------

# Turned, a macro is 28 um wide and 8.36 um high. The six banks stand side by side from
# west to east, centred in x. The lower row (copy 0, R90) has its pins facing south, the upper row
# (copy 1, R270) facing north, one placement row above it.
set master       [[dict get $macros 0 0] getMaster]
set macro_width  [$master getHeight]
set macro_height [$master getWidth]
set macro_rows   [expr {int(ceil(double($macro_height) / $row_height))}]

# South band of 195 rows (52.7 um) for the bit slices, north band 40 um,
# so the die centre falls on the lower macro row
set south_rows 195

# The turned macros' pins lie on M4 along their south or north edge, and the router reaches
# them only from M5 tracks above. Banks are therefore a whole number of sites and of M5
# tracks apart (28.080 um, 0.432 um being the least common step), and each macro is then
# moved east by less than one track so that its pins fall on the M5 tracks. Placed on
# sites alone, 11 of the 12 macros had every pin off the tracks, and detailed routing
# could not reach them (DRT-0255).
set track_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_x     [$track_grid getGridX]
set track_first [lindex $track_x 0]
set track_pitch [expr {[lindex $track_x 1] - $track_first}]
for {set common $track_pitch} {$common % $site_width != 0} {incr common $track_pitch} {}
set pitch [expr {int(ceil(double($macro_width) / $common)) * $common}]
set span  [expr {5 * $pitch + $macro_width}]
set x0    [expr {([$core xMin] + [$core xMax] - $span) / 2}]
set x0    [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
set y0    [expr {[$core yMin] + $south_rows * $row_height}]
set y1    [expr {$y0 + $macro_rows * $row_height}]

proc ::track_shift {inst first pitch} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      return [expr {(($first - $centre) % $pitch + $pitch) % $pitch}]
    }
  }
  return 0
}

for {set bank 0} {$bank < 6} {incr bank} {
  set x [expr {$x0 + $bank * $pitch}]
  foreach {copy y orientation} [list 0 $y0 R90 1 $y1 R270] {
    set inst [dict get $macros $bank $copy]
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -orientation $orientation -exact
    set shift [track_shift $inst $track_first $track_pitch]
    if {$shift != 0} {
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] placed_x placed_y
      $inst setLocation [expr {$placed_x + $shift}] $placed_y
    }
    if {[track_shift $inst $track_first $track_pitch] != 0} {
      utl::error FLW 4 "[$inst getName]: pins still off the M5 tracks"
    }
    $inst setPlacementStatus FIRM
  }
}
