# -----------------------------------------------------------------------------
# glaslyn_prf_1067_shift.sdc: scan shift mode of the 1,067 MHz grade (ps, fF)
# -----------------------------------------------------------------------------

# Shift runs at 100 MHz in every revision, so only the later stepping's rules differ
source [file join [file dirname [file normalize [info script]]] .. .. constraints glaslyn_prf_shift.sdc]

# -----------------------------------------------------------------------------
# Next stepping's limits
# -----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 85 [current_design]
