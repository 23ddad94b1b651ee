# -----------------------------------------------------------------------------
# views.sdc: a mode's constraints without input drivers
# -----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc of the view
# (about 25 ps on the clock port), and the top adds its own driver again. The
# mode SDC is therefore read with set_driving_cell made a no-op, and every other
# constraint of the mode is kept.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source $::env(VIEWS_MODE_SDC)

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
