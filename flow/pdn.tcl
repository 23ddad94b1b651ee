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

# Top straps, M9 being the block's supply pins
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 4.000 -snap_to_grid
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
# macro, so the M5 straps that pass over them take them with a via each
define_pdn_grid -name macros -macro -cells fakeregfile_64x64 -orient {R0 MY} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
