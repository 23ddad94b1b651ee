# -----------------------------------------------------------------------------
# scan_swap.tcl: replace every flop by its scan twin
# -----------------------------------------------------------------------------

# scan_replace crashes on this platform, so the swap is done in the database.
# DFFHQNxN becomes SDFHxN of the same threshold voltage. The instance keeps its
# name, place and CLK, D and QN nets. SE and SI are joined when the chains are stitched.

set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match SDFH* $master_name]} {
      utl::error FLW 10 "[$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 11 "no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 12 "swapped $swapped flops for SDFH"

# Deleting the flops also dropped them from the exceptions held in this session, which
# would widen them to whole clocks. The floorplan's SDC is therefore the committed file.
proc ::orfs_write_sdc {output_file} {
  file copy -force $::env(GLASLYN_SDC_FILE) $output_file
}
