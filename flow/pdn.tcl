# -----------------------------------------------------------------------------
# pdn.tcl: power grid from M1 rails to M9 supply pins
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over cells and macros
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513

# M7 only bridges to the top straps, so it takes few signal tracks
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 21.60 -offset 2.000 -snap_to_grid

# Top straps, M9 being the block's supply pins. M8 carries no signals, so it runs at
# half the M9 pitch, and its offset puts three straps of each net across the macro row
# (y 38.88 to 66.88 um) for the macros' own M7 straps to land on.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 7.000 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 6.000 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 and V8 arrays break the cut spacing rules, so their pitch is set by hand
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# Upright macros bring their supply on M4 stripes that run east to west across the
# macro. A macro draws about ten times the current density of the cells, so it gets its
# own straps up to M8. The core M5 and M7 straps stop at its halo.
define_pdn_grid -name macros -macro -cells fakeregfile_64x64 -orient {R0 MY} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}

# Three M5 pairs take every M4 stripe three times, within 1.3 um of any point on it
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.384

# One M7 pair down the middle, so M6 carries macro current no more than about 4 um sideways
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.448 -pitch 8.36 -offset 3.684 -snap_to_grid

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}
