# -----------------------------------------------------------------------------
# glaslyn_prf_flow.sdc: functional constraints with scan_en free, for the flow
# -----------------------------------------------------------------------------

source $::env(GLASLYN_FUNC_SDC)

# The flow leaves scan_en free, so that repair buffers its 4,578 loads and
# gives the shift paths hold repair; held at 0, it was a constant that repair
# skipped. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
