# -----------------------------------------------------------------------------
# glaslyn_prf_eco_func.sdc: functional mode under the ECO's rules (ps, fF)
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. constraints glaslyn_prf_func.sdc]

# -----------------------------------------------------------------------------
# ECO limits
# -----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 85 [current_design]
