# -----------------------------------------------------------------------------
# glaslyn_prf_eco_shift.sdc: scan shift mode under the ECO's rules (ps, fF)
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. constraints glaslyn_prf_shift.sdc]

# -----------------------------------------------------------------------------
# ECO limits
# -----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 85 [current_design]
