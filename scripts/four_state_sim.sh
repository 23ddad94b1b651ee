#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# four_state_sim.sh: Icarus run for unknown control outputs after reset
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

design=${1:-design.json}
work=${2:-build/own_checks/four_state}
bench=${BENCH:-tests/four_state/four_state_tb.sv}
macro_model=${MACRO_MODEL:-tests/models/fakeregfile_64x64.sv}
pending=${PENDING:-signoff/pending}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

record() {
  PYTHONPATH=scripts python3 -c 'import sys, own_pending
sys.exit(own_pending.judge([("four_state", sys.argv[1] == "pass", sys.argv[2])], sys.argv[3], sys.argv[4]))' \
    "$1" "$2" "$design" "$pending"
  exit $?
}

# ------------------------------------------------------------------------------
# Sources from the design description
# ------------------------------------------------------------------------------

for file in "$design" "$bench" "$macro_model"; do
  [ -f "$file" ] || record fail "could not run: $file is missing"
done
mkdir -p "$work"

sources=$(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(f"-I{folder}" for folder in design.get("inc") or []))
print(" ".join(f"-D{name}" if value is None else f"-D{name}={value}"
               for name, value in (design.get("defines") or {}).items()))
print(" ".join(design["files"]))
EOF
) || record fail "could not run: $design is unreadable"
{ read -r includes; read -r defines; read -r files; } <<< "$sources"
case " $files " in
  *" $macro_model "*) macro_model= ;;
esac

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

log=$work/four_state.log
# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb $includes $defines \
     "$bench" $files $macro_model "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
     > "$log" 2>&1; then
  record fail "could not run: the RTL does not compile (see $log)"
fi
timeout 600 vvp -n "$work/four_state.vvp" >> "$log" 2>&1
grep -E "^(UNKNOWN|FOUR STATE)" "$log"

verdict=$(grep -E "^FOUR STATE (PASS|FAIL)" "$log" | tail -1)
case "$verdict" in
  "FOUR STATE PASS") record pass "no control output unknown after reset" ;;
  "FOUR STATE FAIL"*)
    first=$(grep -m1 '^UNKNOWN' "$log" | sed 's/^UNKNOWN \([^ ]*\) at/\1 unknown from/')
    record fail "${first:+$first, }${verdict#FOUR STATE FAIL: }" ;;
  *) record fail "could not run: the simulation ended without a verdict (see $log)" ;;
esac
