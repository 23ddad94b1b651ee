# -----------------------------------------------------------------------------
# route_pre.tcl: scan output buffers and transition margin
# -----------------------------------------------------------------------------

# Chains are stitched after the port buffers exist, so a chain in the west
# reaches its east-edge scan_out pin over up to 170 um of one net. Repair does
# not buffer a net that drives a port, so the port is left with a 300 ps edge.
# Each scan_out gets a buffer at its pin, and the net behind it is repaired
# with the rest of the design after global routing.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count  0

foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]

  set index  [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master ${index}_port_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set chain [odb::dbNet_create $block ${index}_chain]

  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $chain
  }
  [$buffer findITerm A] connect $chain
  [$buffer findITerm Y] connect $net
  incr count
}
utl::info FLW 40 "$count scan output buffers"

global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The tree stage writes its port delays without reference pins (flow.mk), and
# they are read again here, so that the register nearest the mean arrival is
# picked on the tree as it now stands. A pin picked before repair and kept in
# the written SDC drifted from the mean by routing, and the final report of R12
# read setup 9 ps worse than sign-off.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(GLASLYN_SDC_FILE)

# -----------------------------------------------------------------------------
# Transition margin
# -----------------------------------------------------------------------------

# Global routing of R09 left 26 pins over the 100 ps limit, the sign-off run of
# its detailed routing (R10) 435. Repair after global routing therefore aims
# 20% under the limit.
set ::env(SLEW_MARGIN) 20
