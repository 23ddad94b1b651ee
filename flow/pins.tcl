# -----------------------------------------------------------------------------
# pins.tcl: block pins by interface and edge
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

proc pin_bus {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^(${pattern})(\\\[(\[0-9\]+)\\\])?\$" $name -> base - index]} {
      lappend found [list $base [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  set names {}
  foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
    lappend names [lindex $entry 2]
  }
  if {![llength $names]} {
    utl::error FLW 1 "no block pin matches $pattern"
  }
  return $names
}

proc pin_bit {pattern bit} {
  return [lindex [pin_bus $pattern] $bit]
}

# Spread pins evenly between two points of one edge, each on a track of its layer
proc place_along {names edge layer from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid  [$block findTrackGrid $tech_layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set depth 0.240

  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set count [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set last  -1
  set index 0
  foreach name $names {
    set target [expr {round(($from + $index * $step) * $dbu)}]
    set track  [lsearch -sorted -integer -bisect $tracks $target]
    if {$track <= $last} {
      set track [expr {$last + 1}]
    }
    set last $track
    set position [expr {[lindex $tracks $track] / double($dbu)}]
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size [list $width $depth] }
      south { set location [list $position 0.0];                                set size [list $width $depth] }
      west  { set location [list 0.0 $position];                                set size [list $depth $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set centre    [expr {$die_width / 2}]
set margin    2.0

# -----------------------------------------------------------------------------
# North: scheduler
# -----------------------------------------------------------------------------

# The sources of slots 0 to 2 west of the clock and of slots 3 to 5 east of it, over the
# arbiter. Destinations, predictor entries, IDs and replay lie further west.
proc source_bits {first last} {
  set names {}
  foreach bus {iss_src_valid iss_src_bypass} {
    lappend names {*}[lrange [pin_bus $bus] [expr {2 * $first}] [expr {2 * $last + 1}]]
  }
  lappend names {*}[lrange [pin_bus iss_src_tag] [expr {18 * $first}] [expr {18 * $last + 17}]]
  return $names
}

set outer_west [concat [pin_bus rpl_valid] [pin_bus rpl_cause] [pin_bus rpl_id] [pin_bus iss_id] \
                       [pin_bus iss_pidx] [pin_bus iss_dst_valid] [pin_bus iss_dst_tag] \
                       [pin_bus iss_valid] [pin_bus iss_reissue]]
set inner_west [source_bits 0 2]
set inner_east [source_bits 3 5]

# Source pins at 0.56 um, about twelve M5 tracks
set pitch 0.56
set west_start [expr {$centre - 0.5 - $pitch * ([llength $inner_west] - 1)}]
set east_end   [expr {$centre + 0.5 + $pitch * ([llength $inner_east] - 1)}]

place_along [pin_bus core_clk] north M5 $centre $centre
place_along $inner_west north M5 $west_start [expr {$centre - 0.5}]
place_along $inner_east north M5 [expr {$centre + 0.5}] $east_end
place_along $outer_west north M5 $margin [expr {$west_start - $pitch}]

# The reset stands at the east end, over the fabric's synchronizer of it, whose path
# from the pin has 1 ns less the issue budget. Between the source pins and the AHB
# corner it missed that bound by 46 ps (R05). The core registers it once, and its
# fanout is buffered from there.
place_along [pin_bus core_rst_n] north M5 [expr {$die_width - 12.0}] [expr {$die_width - 12.0}]

# -----------------------------------------------------------------------------
# South: execution lanes
# -----------------------------------------------------------------------------

# One slice per bit: the six result lanes, then the twelve operand slots.
# Tags and valids sit in the middle, near the operand select decode.
proc bit_slice {bit} {
  set names {}
  foreach name [pin_bus res_data] {
    if {[regexp {\[([0-9]+)\]} $name -> index] && $index % 64 == $bit} {
      lappend names $name
    }
  }
  foreach name [pin_bus opd_data] {
    if {[regexp {\[([0-9]+)\]} $name -> index] && $index % 64 == $bit} {
      lappend names $name
    }
  }
  return $names
}

set south {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend south {*}[bit_slice $bit]
}
lappend south {*}[pin_bus res_tag_valid] {*}[pin_bus res_tag] {*}[pin_bus opd_valid]
for {set bit 32} {$bit < 64} {incr bit} {
  lappend south {*}[bit_slice $bit]
}

place_along $south south M5 $margin [expr {$die_width - $margin}]

# -----------------------------------------------------------------------------
# West: rename lookup, beside the predictor in the north band
# -----------------------------------------------------------------------------

# The outer macros stand on the core's west and east edges up to 0.64 of the die
# height, so the side pins start above them or end below them

set west [concat [pin_bus ren_valid] [pin_bus ren_pidx] [pin_bus prd_valid] [pin_bus prd_bypass]]

place_along $west west M4 [expr {$die_height * 0.66}] [expr {$die_height - $margin}]

# -----------------------------------------------------------------------------
# East: AHB-Lite and fabric clock in the north band, scan below
# -----------------------------------------------------------------------------

set bus [concat [pin_bus fab_clk] [pin_bus fab_rst_n] [pin_bus ahb_hsel] [pin_bus ahb_hready] \
                [pin_bus ahb_htrans] [pin_bus ahb_hwrite] [pin_bus ahb_hsize] [pin_bus ahb_hburst] \
                [pin_bus ahb_hprot] [pin_bus ahb_hmastlock] [pin_bus ahb_haddr] [pin_bus ahb_hwdata] \
                [pin_bus ahb_hrdata] [pin_bus ahb_hreadyout] [pin_bus ahb_hresp]]
set scan [concat [pin_bus scan_en] [pin_bus scan_in] [pin_bus scan_out]]

place_along $bus  east M4 [expr {$die_height * 0.66}] [expr {$die_height - $margin}]
place_along $scan east M4 [expr {$die_height * 0.10}] [expr {$die_height * 0.33}]
