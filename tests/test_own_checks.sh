#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# test_own_checks.sh: each own check fails on a bad input
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

scratch=$(mktemp -d /tmp/own_checks.XXXXXX)
pending=$scratch/pending
gcd=build/own_checks/gcd
gcd_results=$gcd/results/asap7/gcd/base
passed=0
failed=0

# Each case must exit non-zero and leave its row in the scratch pending file
expect_failure() {
  local name=$1 key=$2
  shift 2
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "FAIL  $name passed on a bad input"
    failed=$((failed + 1))
  elif ! grep -q "^$key " "$pending"; then
    echo "FAIL  $name left no $key row"
    failed=$((failed + 1))
  else
    echo "ok    $name: $(grep "^$key " "$pending" | sed 's/  */ /')"
    passed=$((passed + 1))
  fi
}

# ------------------------------------------------------------------------------
# Scan shift: a clock gate whose test enable is tied low
# ------------------------------------------------------------------------------

cat > "$scratch/scan_netlist.v" <<'EOF'
module glaslyn_prf (core_clk, fab_clk, scan_en, scan_in, scan_out, data_in);
 input core_clk;
 input fab_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 wire n1, n2, n3, n4, n5, gated, clock;
 BUFx2_ASAP7_75t_R in0 (.A(scan_in[0]), .Y(n1));
 BUFx4_ASAP7_75t_SL root (.A(core_clk), .Y(clock));
 ICGx1_ASAP7_75t_R gate (.CLK(clock), .ENA(data_in), .SE(1'b0), .GCLK(gated));
 SDFHx1_ASAP7_75t_R flop_a (.CLK(gated), .D(data_in), .SE(scan_en), .SI(n1), .QN(n2));
 SDFHx2_ASAP7_75t_L flop_b (.CLK(clock), .D(n2), .SE(scan_en), .SI(n2), .QN(n3));
 HB1xp67_ASAP7_75t_R hold0 (.A(n3), .Y(n4));
 SDFHx1_ASAP7_75t_R flop_c (.CLK(gated), .D(n2), .SE(scan_en), .SI(n4), .QN(n5));
 INVx1_ASAP7_75t_R out0 (.A(n5), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop_d (.CLK(fab_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule
EOF
echo "module fakeregfile_64x64; endmodule" > "$scratch/macro.v"
expect_failure scan_shift scan_shift \
  python3 scripts/scan_shift_sim.py --netlist "$scratch/scan_netlist.v" \
    --macro-model "$scratch/macro.v" --chains core_clk:0,fab_clk:1 \
    --work "$scratch/scan" --pending "$pending"

# ------------------------------------------------------------------------------
# Four-state: a replay valid register without reset
# ------------------------------------------------------------------------------

cat > "$scratch/four_state_rtl.sv" <<'EOF'
module glaslyn_prf (
  input  logic core_clk, core_rst_n, fab_clk, fab_rst_n, scan_en,
  input  logic [8:0] scan_in, output logic [8:0] scan_out,
  input  logic [5:0] iss_valid, input logic [47:0] iss_id, input logic [5:0] iss_reissue,
  input  logic [11:0] iss_src_valid, input logic [107:0] iss_src_tag,
  input  logic [11:0] iss_src_bypass, input logic [5:0] iss_dst_valid,
  input  logic [53:0] iss_dst_tag, input logic [35:0] iss_pidx,
  input  logic [5:0] res_tag_valid, input logic [53:0] res_tag, input logic [383:0] res_data,
  output logic [5:0] opd_valid, output logic [767:0] opd_data,
  output logic [5:0] rpl_valid, output logic [47:0] rpl_id, output logic [11:0] rpl_cause,
  input  logic [5:0] ren_valid, input logic [35:0] ren_pidx,
  output logic [5:0] prd_valid, output logic [11:0] prd_bypass,
  input  logic ahb_hsel, input logic [11:0] ahb_haddr, input logic [1:0] ahb_htrans,
  input  logic ahb_hwrite, input logic [2:0] ahb_hsize, input logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot, input logic ahb_hmastlock, input logic [31:0] ahb_hwdata,
  input  logic ahb_hready, output logic [31:0] ahb_hrdata, output logic ahb_hreadyout,
  output logic ahb_hresp
);
  logic gated_clock;
  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(1'b1), .SE(scan_en), .GCLK(gated_clock));
  always_ff @(posedge gated_clock) begin
    opd_valid <= core_rst_n ? iss_valid : '0;
    prd_valid <= core_rst_n ? ren_valid : '0;
    rpl_valid <= rpl_valid;
  end
  always_ff @(posedge fab_clk) begin
    ahb_hreadyout <= 1'b1;
    ahb_hresp     <= !fab_rst_n && ahb_hsel;
  end
  assign {scan_out, opd_data, rpl_id, rpl_cause, prd_bypass, ahb_hrdata} = '0;
endmodule
EOF
printf '{"top": "glaslyn_prf", "files": ["%s"], "inc": []}\n' "$scratch/four_state_rtl.sv" \
  > "$scratch/four_state.json"
expect_failure four_state four_state \
  env MACRO_MODEL="$scratch/macro.v" PENDING="$pending" \
    bash scripts/four_state_sim.sh "$scratch/four_state.json" "$scratch/four_state"

# ------------------------------------------------------------------------------
# Routed database: the stock gcd block, every cell renamed as a hold buffer
# ------------------------------------------------------------------------------

if [ ! -f "$gcd_results/6_final.spef" ]; then
  mkdir -p "$gcd"
  (cd "$gcd" && make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" \
     NUM_CORES=4 > make.log 2>&1)
fi
cat > "$scratch/rename.tcl" <<EOF
read_db $gcd_results/6_final.odb
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  \$inst rename hold[incr index]
}
write_db $scratch/renamed.odb
EOF
openroad -exit -no_init -threads 4 "$scratch/rename.tcl" > "$scratch/rename.log" 2>&1
expect_failure physical_checks hold_buffer_area \
  python3 scripts/physical_checks.py --odb "$scratch/renamed.odb" --sdc "$gcd_results/6_final.sdc" \
    --spef "$gcd_results/6_final.spef" --signoff "$scratch/none" --clock core_clock \
    --macro-clock-pins 0 --work "$scratch/physical" --pending "$pending"

# ------------------------------------------------------------------------------
# Data transition: the gcd block under a 1 ps transition limit
# ------------------------------------------------------------------------------

cp "$gcd_results/6_final.sdc" "$scratch/tight.sdc"
echo "set_max_transition 1 [current_design]" >> "$scratch/tight.sdc"
expect_failure data_transition data_transition \
  python3 scripts/data_transition.py --odb "$gcd_results/6_final.odb" --sdc "$scratch/tight.sdc" \
    --spef "$gcd_results/6_final.spef" --macro-lib --work "$scratch/data_transition" \
    --pending "$pending"
grep -q "^data_transition .*SS [1-9][0-9]* data pins over" "$pending" || {
  echo "FAIL  data_transition failed for another reason than data pins over the limit"
  failed=$((failed + 1))
}

# ------------------------------------------------------------------------------
# Idle power: a gcd workload whose idle window carries full traffic
# ------------------------------------------------------------------------------

cat > "$scratch/gcd_tb.sv" <<'EOF'
`timescale 1ns/1ps
module gcd_tb;
  logic clk = 1'b0, reset = 1'b1, req_val = 1'b0, resp_rdy = 1'b1;
  logic [31:0] req_msg = '0;
  wire req_rdy, resp_val;
  wire [15:0] resp_msg;
  gcd dut (.*);
  always #0.5 clk = ~clk;
  always @(negedge clk) begin
    req_val <= !reset;
    req_msg <= $urandom;
  end
  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;
    $display("FIGURE full_start_ns %0d", 10);
    $display("FIGURE full_end_ns %0d", 110);
    $display("FIGURE idle_start_ns %0d", 120);
    $display("FIGURE idle_end_ns %0d", 220);
    #240 $display("BENCH PASS");
    $finish;
  end
endmodule
EOF
printf '{"top": "gcd", "clocks": [{"port": "clk", "period_ns": 1.0}], "bench": {"top": "gcd_tb", "files": ["%s"], "plusargs": ["+test=workload"]}}\n' \
  "$scratch/gcd_tb.sv" > "$scratch/gcd.json"
expect_failure idle_power idle_power \
  python3 scripts/idle_power.py --design "$scratch/gcd.json" --netlist "$gcd_results/6_final.v" \
    --odb "$gcd_results/6_final.odb" --sdc "$gcd_results/6_final.sdc" \
    --spef "$gcd_results/6_final.spef" --macro-model "$scratch/macro.v" --macro-lib \
    --work "$scratch/idle_power" --pending "$pending"

# ------------------------------------------------------------------------------
# Row writer: a prefixed key of 20 or more characters, written twice
# ------------------------------------------------------------------------------

# Its row must keep a space after the key and be replaced, not added again,
# on the second write
rows_file=$scratch/pending_rows
if OWN_KEY_PREFIX=speed_ python3 -c '
import sys
sys.path.insert(0, "scripts")
from own_pending import record
record("routed_utilization", "52.3% routed utilization (first run)", sys.argv[1])
record("routed_utilization", "52.3% routed utilization (second run)", sys.argv[1])
' "$rows_file" && [ "$(grep -c '^speed_routed_utilization ' "$rows_file")" -eq 1 ] &&
   grep -q '^speed_routed_utilization .*(second run)$' "$rows_file" && [ "$(wc -l < "$rows_file")" -eq 1 ]; then
  echo "ok    row writer: $(cat "$rows_file")"
  passed=$((passed + 1))
else
  echo "FAIL  row writer: a long key's row was not kept apart or not replaced:"
  sed 's/^/      /' "$rows_file" 2>/dev/null
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && rm -rf "$scratch"
[ "$failed" -eq 0 ]
