# -----------------------------------------------------------------------------
# global_place.tcl: scan stitching, then spare gates, after global placement
# -----------------------------------------------------------------------------

set speed_dir [file dirname [file normalize [info script]]]
source [file join $speed_dir .. flow scan_stitch.tcl]
source [file join $speed_dir spares.tcl]
