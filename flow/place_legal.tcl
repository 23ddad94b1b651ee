# -----------------------------------------------------------------------------
# place_legal.tcl: global placement on legal sites, for CI
# -----------------------------------------------------------------------------

# Legalization only, with no resizing or repair. Global placement leaves cells in
# the macro halos, and a legal copy lets CI judge keep-outs and taps without the
# two later placement steps.
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/3_3_place_gp_legal.odb
