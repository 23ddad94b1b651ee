# -----------------------------------------------------------------------------
# route_pre.tcl: the base's routing set-up, then resistance-aware routing
# -----------------------------------------------------------------------------

set speed_dir [file dirname [file normalize [info script]]]
source [file join $speed_dir .. flow route_pre.tcl]

# The request-to-address wires cross from the arbiter to the macro row. Routed
# without regard to resistance, R20's worst such path read -119.8 ps, and
# -56.8 ps with the most critical tenth of the nets kept on the low-resistance
# layers.
set ::env(ENABLE_RESISTANCE_AWARE) 1
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -critical_nets_percentage 10"
