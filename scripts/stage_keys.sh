#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# stage_keys.sh: flow stage keys of a commit, without running tools
# -----------------------------------------------------------------------------

# Usage: scripts/stage_keys.sh COMMIT [WORK]
#
# The commit is unpacked into WORK/checkout and its stages are made with ORFS
# replaced by true, so that each stage computes and stores its key as it would
# in a real run. Keys hold the checkout's absolute paths, so two commits are
# compared by running both into the same WORK.
set -euo pipefail

commit=${1:?usage: stage_keys.sh COMMIT [WORK]}
work=${2:-/tmp/glaslyn_stage_keys}
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)

rm -rf "$work"
mkdir -p "$work/checkout" "$work/build"
git -C "$root" archive "$commit" | tar -x -C "$work/checkout"
ln -s "$work/build" "$work/checkout/build"
cd "$work/checkout"

# Files that the stages copy or edit between tool runs
results=build/flow/results/asap7/glaslyn_prf
placeholders() {
  mkdir -p "$results/$1"
  for file in 1_2_yosys.v 4_cts.sdc 6_final.odb 6_final_slow.spef 6_final_fast.spef 6_1_fill.sdc 6_final.sdc 6_final.spef; do
    touch "$results/$1/$file"
  done
}
placeholders base
placeholders base_closed

log=$work/make.log
make --no-print-directory eco ORFS=true FLOW_THREADS=1 > "$log" 2>&1 ||
  { echo "stage_keys: make eco failed at $commit (see $log)" >&2; exit 1; }
if grep -q '^speed-%:' speed/speed.mk 2>/dev/null; then
  placeholders speed1067
  placeholders speed1067_closed
  placeholders speed1067_closed2
  placeholders speed1067_registers
  placeholders speed1067_closed3
  placeholders speed1067_balance
  make --no-print-directory speed ORFS=true FLOW_THREADS=1 >> "$log" 2>&1 ||
    { echo "stage_keys: make speed failed at $commit (see $log)" >&2; exit 1; }
fi

# Every stage must have run under the stand-in
if grep -q 'inputs unchanged, kept' "$log"; then
  echo "stage_keys: a stage was kept from an earlier run (see $log)" >&2
  exit 1
fi

cd build/flow/keys
for key in */*.key; do
  printf '%-28s %s\n' "${key%.key}" "$(cat "$key")"
done
