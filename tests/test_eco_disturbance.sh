#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# test_eco_disturbance.sh: the disturbance check passes and fails
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

odb=${ECO_TEST_ODB:-build/flow/results/asap7/glaslyn_prf/base/6_final.odb}
scratch=$(mktemp -d /tmp/eco_disturbance.XXXXXX)
pending=$scratch/pending
python=${PYTHON_EXE:-python3}
passed=0
failed=0

if [ ! -f "$odb" ]; then
  echo "FAIL  no routed database to test on: $odb is missing (make final)"
  exit 1
fi

# ------------------------------------------------------------------------------
# The database against itself
# ------------------------------------------------------------------------------

if "$python" scripts/eco_disturbance.py --base "$odb" --eco "$odb" --pending "$pending" \
     > "$scratch/same.log" 2>&1 && ! grep -q "^eco_disturbance " "$pending" 2>/dev/null; then
  echo "ok    same database: $(grep -o 'PASS.*' "$scratch/same.log")"
  passed=$((passed + 1))
else
  echo "FAIL  same database did not pass (see $scratch/same.log)"
  failed=$((failed + 1))
fi

# ------------------------------------------------------------------------------
# A copy with every twentieth cell moved by one site and another twentieth
# swapped to its LVT twin, about 8% of the cells
# ------------------------------------------------------------------------------

cat > "$scratch/disturb.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
set site  [[[lindex [\$block getRows] 0] getSite] getWidth]
set index 0
foreach inst [\$block getInsts] {
  set master [\$inst getMaster]
  if {[\$master isFiller] || [\$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [\$master getName]]} {
    continue
  }
  incr index
  if {\$index % 20 == 0} {
    lassign [\$inst getLocation] x y
    \$inst setLocation [expr {\$x + \$site}] \$y
  } elseif {\$index % 20 == 10} {
    set other [[ord::get_db] findMaster [regsub {_R\$} [\$master getName] _L]]
    if {\$other ne "NULL" && [\$other getName] ne [\$master getName]} {
      \$inst swapMaster \$other
    }
  }
}
write_db $scratch/disturbed.odb
TCL
openroad -exit -no_init -no_splash -threads 1 "$scratch/disturb.tcl" > "$scratch/disturb.log" 2>&1

if [ ! -f "$scratch/disturbed.odb" ]; then
  echo "FAIL  the disturbed copy was not written (see $scratch/disturb.log)"
  failed=$((failed + 1))
elif "$python" scripts/eco_disturbance.py --base "$odb" --eco "$scratch/disturbed.odb" \
       --pending "$pending" > "$scratch/disturbed.log" 2>&1; then
  echo "FAIL  disturbed copy passed (see $scratch/disturbed.log)"
  failed=$((failed + 1))
elif ! grep -q "^eco_disturbance " "$pending"; then
  echo "FAIL  disturbed copy left no eco_disturbance row"
  failed=$((failed + 1))
else
  echo "ok    disturbed copy: $(grep "^eco_disturbance " "$pending" | sed 's/  */ /')"
  passed=$((passed + 1))
fi

# ------------------------------------------------------------------------------
# A missing database
# ------------------------------------------------------------------------------

rm -f "$pending"
if "$python" scripts/eco_disturbance.py --base "$odb" --eco "$scratch/none.odb" \
     --pending "$pending" > "$scratch/missing.log" 2>&1; then
  echo "FAIL  a missing database passed"
  failed=$((failed + 1))
elif ! grep -q "^eco_disturbance .*could not run" "$pending"; then
  echo "FAIL  a missing database left no could-not-run row"
  failed=$((failed + 1))
else
  echo "ok    missing database: $(grep "^eco_disturbance " "$pending" | sed 's/  */ /')"
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && rm -rf "$scratch"
[ "$failed" -eq 0 ]
