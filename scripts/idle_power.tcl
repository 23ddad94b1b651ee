# ------------------------------------------------------------------------------
# idle_power.tcl: TT power of one activity window
# ------------------------------------------------------------------------------

set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $::env(POWER_ODB)

foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                     SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_folder/asap7sc7p5t_$file
  }
}
foreach file $::env(POWER_MACRO_LIBS) {
  read_liberty $file
}

read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if {$::env(POWER_SPEF) ne "none"} {
  read_spef $::env(POWER_SPEF)
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
