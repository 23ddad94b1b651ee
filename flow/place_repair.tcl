# -----------------------------------------------------------------------------
# place_repair.tcl: setup repair on the legal placement
# -----------------------------------------------------------------------------

# The detailed placement step sets no cell list of its own
set_dont_use $::env(DONT_USE_CELLS)

# Setup only: hold waits for the clock tree
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
