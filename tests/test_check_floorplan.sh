#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_check_floorplan.sh: floorplan check fails on a mutated design
# -----------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/flow/results/asap7/glaslyn_prf/base/3_place.odb}
if [ ! -f "$odb" ]; then
  echo "FAIL  no placed database at $odb (make place)"
  exit 1
fi

work=$(mktemp -d "${TMPDIR:-/tmp}/test_check_floorplan.XXXXXX")
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
  local log=$1 status=$2 label=$3
  if grep -qF "$status  $label" "$log"; then
    echo "ok    $status $label"
  else
    echo "FAIL  expected $status: $label"
    failures=$((failures + 1))
  fi
}

# -----------------------------------------------------------------------------
# Unchanged design
# -----------------------------------------------------------------------------

python3 scripts/check_floorplan.py --odb "$odb" --config flow/config.mk > "$work/good.log"
expect "$work/good.log" pass "bank 2 copy 0 upright MY (pins face east)"
expect "$work/good.log" pass "bank 2 copy 0 pins on the M4 tracks"
expect "$work/good.log" pass "copies of each bank face each other across a channel"
expect "$work/good.log" pass "pin sides by interface"
expect "$work/good.log" pass "every flop on a chain"
expect "$work/good.log" pass "signal routing up to M7"

# -----------------------------------------------------------------------------
# Mutated copy: one macro turned R90, one moved up a row, one operand pin on the
# north edge, one chain cut
# -----------------------------------------------------------------------------

cat > "$work/mutate.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[string match {gen_bank?2?.u_bank.u_copy0.u_macro} [string map {\\\\ {}} [\$inst getName]]]} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R90
    \$inst setPlacementStatus FIRM
  }
  if {[string match {gen_bank?4?.u_bank.u_copy1.u_macro} [string map {\\\\ {}} [\$inst getName]]]} {
    lassign [\$inst getLocation] x y
    \$inst setPlacementStatus PLACED
    \$inst setLocation \$x [expr {\$y + 270}]
    \$inst setPlacementStatus FIRM
  }
}
set die [\$block getDieArea]
foreach bpin [[\$block findBTerm {opd_data[0]}] getBPins] {
  set box [lindex [\$bpin getBoxes] 0]
  set layer [\$box getTechLayer]
  odb::dbBox_destroy \$box
  set x [expr {[\$die xMax] / 2 + 1000}]
  odb::dbBox_create \$bpin \$layer \$x [expr {[\$die yMax] - 240}] [expr {\$x + 24}] [\$die yMax]
}
set cut 0
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]] && [incr cut] == 100} {
    [\$inst findITerm SI] disconnect
  }
}
write_db $work/mutated.odb
TCL
openroad -no_init -no_splash -exit -threads 1 "$work/mutate.tcl" > "$work/mutate.log" 2>&1 \
  || { echo "FAIL  could not make the mutated copy"; cat "$work/mutate.log"; exit 1; }

python3 scripts/check_floorplan.py --odb "$work/mutated.odb" --config flow/config.mk > "$work/bad.log"
status=$?
expect "$work/bad.log" FAIL "bank 2 copy 0 upright MY (pins face east)"
expect "$work/bad.log" FAIL "bank 2 copy 0 pins on its east edge"
expect "$work/bad.log" FAIL "bank 4 copy 1 pins on the M4 tracks"
expect "$work/bad.log" FAIL "pin sides by interface"
expect "$work/bad.log" FAIL "every flop on a chain"
if [ $status -eq 0 ]; then
  echo "FAIL  the check passed a mutated design"
  failures=$((failures + 1))
fi

# -----------------------------------------------------------------------------
# Mutated settings: signals allowed up to M9
# -----------------------------------------------------------------------------

sed 's/^\(export MAX_ROUTING_LAYER *= *\).*/\1M9/' flow/config.mk > "$work/config.mk"
cp flow/pdn.tcl "$work/pdn.tcl"
python3 scripts/check_floorplan.py --odb "$odb" --config "$work/config.mk" > "$work/layers.log"
expect "$work/layers.log" FAIL "signal routing up to M7"

if [ $failures -ne 0 ]; then
  echo "$failures expectation(s) not met"
  exit 1
fi
echo "check_floorplan fails on each mutation"
