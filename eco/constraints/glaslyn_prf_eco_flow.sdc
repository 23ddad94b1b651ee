# -----------------------------------------------------------------------------
# glaslyn_prf_eco_flow.sdc: ECO rules with scan_en free, for the repair stage
# -----------------------------------------------------------------------------

# The base flow SDC reads the functional SDC named by GLASLYN_FUNC_SDC and
# frees scan_en, so that shift paths get hold repair too
source [file join [file dirname [file normalize [info script]]] .. .. constraints glaslyn_prf_flow.sdc]

# -----------------------------------------------------------------------------
# ECO limits
# -----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 85 [current_design]
