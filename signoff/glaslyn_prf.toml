# ------------------------------------------------------------------------------
# glaslyn_prf.toml: sign-off configuration of the base revision
# ------------------------------------------------------------------------------

include = "signoff/glaslyn_prf.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The flow variant to judge: base by default, another with -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/glaslyn_prf/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/glaslyn_prf/$variant/6_final.odb"
gds   = "build/flow/results/asap7/glaslyn_prf/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/glaslyn_prf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/glaslyn_prf_shift.sdc"]

# ------------------------------------------------------------------------------
# Register file macros
# ------------------------------------------------------------------------------

# The shipped behavioural model has other ports than the LEF
[[macro]]
name  = "fakeregfile_64x64"
model = ["tests/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

# Each register below sits behind a clock gate whose enable is the same
# condition, so its empty else arm is reached only with the gate held open by
# scan_en, which is 0 in every functional run
[[coverage.exclude]]
module = "prf_ahb_slave"
text   = ["else if (read_now) begin"]
reason = "the read data clock is gated by reset | read_now | capture, so the empty else arm needs scan_en"

[[coverage.exclude]]
module = "prf_event_counters"
text   = ["else if (count_enable) begin", "if (snapshot_load) begin"]
reason = "the counter and snapshot clocks are gated by the same enables, so the empty else arms need scan_en"
