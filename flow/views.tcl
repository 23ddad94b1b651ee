# -----------------------------------------------------------------------------
# views.tcl: hand-off views of one revision at one corner
# -----------------------------------------------------------------------------

set corner     $::env(VIEWS_CORNER)
set out        $::env(VIEWS_DIR)
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_folder $platform/lib/NLDM

read_db $::env(VIEWS_ODB)

# -----------------------------------------------------------------------------
# Liberty of the one corner
# -----------------------------------------------------------------------------

# Only one corner is loaded, because with several the fast view takes the
# slow corner's clock-to-output
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_folder/asap7sc7p5t_$file
  }
}

# The register file macro has a typical view only, read at every corner
read_liberty $lib_folder/fakeregfile_64x64.lib

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so each corner is extracted alike.
# Parasitics come before the SDC, whose port budgets are taken from the
# clock arrivals on the routed wires.
if {[info exists ::env(VIEWS_SPEF)]} {
  set spef $::env(VIEWS_SPEF)
  read_spef $spef
} else {
  set spef $out/glaslyn_prf_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Port budgets count from the built tree. The SPEF is read again after the
# SDC, because a load set after the parasitics is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A mode's own SDC, written out with every query and port budget resolved
if {[info exists ::env(VIEWS_MODE)]} {
  write_sdc -no_timestamp -digits 3 $out/glaslyn_prf_$::env(VIEWS_MODE).sdc
  exit
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

set liberty $out/glaslyn_prf_$corner.lib
write_timing_model -library_name glaslyn_prf_$corner -cell_name glaslyn_prf $liberty

# Arcs through the macros are estimates
set stream [open $liberty r]
set text [read $stream]
close $stream
set stream [open $liberty w]
puts $stream "/* glaslyn_prf at $corner, $::env(VIEWS_REVISION) revision. Arcs through the fakeregfile_64x64"
puts $stream "   macros rest on their typical-only model with a 10% derate, so they are estimates. */"
puts -nonewline $stream $text
close $stream

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------

if {$corner eq $::env(VIEWS_PHYSICAL_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $out/glaslyn_prf.lef

  # Fill, taps and decaps have no signal pin and stay out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/glaslyn_prf.v
}
