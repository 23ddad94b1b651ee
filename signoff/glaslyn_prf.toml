# ------------------------------------------------------------------------------
# glaslyn_prf.toml: sign-off configuration of the base revision
# ------------------------------------------------------------------------------

include = "signoff/glaslyn_prf.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/glaslyn_prf/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/glaslyn_prf/base/6_final.odb"
gds   = "build/flow/results/asap7/glaslyn_prf/base/6_final.gds"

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
