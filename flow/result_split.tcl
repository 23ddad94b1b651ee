# -----------------------------------------------------------------------------
# result_split.tcl: near and far branches of the result data
# -----------------------------------------------------------------------------

# Each res_data bit feeds its slice's held-stage register and operand selects
# near its pin, and the write data of both copies of its bank up to 245 um away.
# A buffer takes the two macro pins off the port net, so that hold delay added
# for the near captures stays off the far branch, which repair then buffers as
# a long wire.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count  0

foreach bterm [$block getBTerms] {
  if {![string match {res_data*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set far {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }

  set index  [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master ${index}_far_buffer]
  set branch [odb::dbNet_create $block ${index}_far]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  incr count
}
if {$count != 384} {
  utl::error FLW 50 "$count result data nets split, 384 expected"
}
global_connect
utl::info FLW 51 "$count result data far branches"
