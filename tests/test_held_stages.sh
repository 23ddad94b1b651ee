#!/bin/bash
# ------------------------------------------------------------------------------
# test_held_stages.sh: testbench at HELD_STAGES 1, 2 and 3
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

BUILD=${HELD_BUILD:-build/held_stages}
RUNS=("+test=workload" "+test=random +seed=1" "+test=random +seed=5" "+test=replay"
      "+test=edges" "+test=core_reset" "+test=fab_reset" "+test=ahb" "+test=cmd_stopped_clock"
      "+test=short_reset_counters")
STDCELL=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
THREADS=${THREADS:-4}
RTL=${HELD_RTL:-$(ls rtl/*.sv | grep -v '/prf_pkg.sv$')}
PERIOD_NS=${HELD_PERIOD_NS:-1.0713}
failed=0

if ! command -v verilator >/dev/null || [ ! -f "$STDCELL" ]; then
  echo "FAIL: verilator or the ASAP7 sequential cell models are missing"
  exit 1
fi

for held in 1 2 3; do
  dir=$BUILD/held$held
  mkdir -p "$dir"

  # Package copy with the parameter changed; the bench takes it from there
  sed -E "s/(parameter int HELD_STAGES *= *)[0-9]+;/\1$held;/" rtl/prf_pkg.sv > "$dir/prf_pkg.sv"
  if ! grep -Eq "parameter int HELD_STAGES *= *$held;" "$dir/prf_pkg.sv"; then
    echo "FAIL: HELD_STAGES not found in rtl/prf_pkg.sv"
    exit 1
  fi

  # The runs take seconds, so the model is compiled unoptimized, which takes a
  # quarter of the time of the default -Os
  if ! verilator --binary --timing -j "$THREADS" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --timescale 1ns/1ps --top-module glaslyn_prf_tb -Mdir "$dir/obj" -o sim \
       "$dir/prf_pkg.sv" $RTL tests/models/fakeregfile_64x64.sv "$STDCELL" \
       tb/prf_tb_pkg.sv tb/prf_tb_traffic.sv tb/glaslyn_prf_tb.sv > "$dir/build.log" 2>&1; then
    echo "FAIL: HELD_STAGES $held does not build (see $dir/build.log)"
    failed=1
    continue
  fi

  for run in "${RUNS[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',-')
    log=$dir/$name.log
    # shellcheck disable=SC2086
    timeout 120 "$dir/obj/sim" $run +period_ns=$PERIOD_NS > "$log" 2>&1
    # Verilator's own report follows the bench's last line
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "pass  HELD_STAGES $held  $run"
    else
      echo "FAIL  HELD_STAGES $held  $run (see $log)"
      failed=1
    fi
  done
done

exit $failed
