# ------------------------------------------------------------------------------
# glaslyn_prf_1067.toml: sign-off configuration of the 1,067 MHz speed grade
# ------------------------------------------------------------------------------

include  = "signoff/glaslyn_prf_1067.limits.toml"
design   = "speed/design_1067.json"

# About 64,000 cells flat: every tool gets three times its default time-out
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The grade's final database (make speed): two closing rounds, its critical
# registers' Vt (speed/flops.tcl), a third closing round, the balance of hold
# buffers and clock gates (speed/balance.tcl), then a fourth closing round.
# Another variant with -D variant=NAME
[vars]
variant = "speed1067_closed4"

[files]
synth = "build/flow/results/asap7/glaslyn_prf/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/glaslyn_prf/$variant/6_final.odb"
gds   = "build/flow/results/asap7/glaslyn_prf/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["speed/constraints/glaslyn_prf_1067_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["speed/constraints/glaslyn_prf_1067_shift.sdc"]

# ------------------------------------------------------------------------------
# Registers clocked apart for pin timing
# ------------------------------------------------------------------------------

# The issue inputs arrive 420.1 ps into the 937.5 ps cycle (44.81% of it), and
# the arbiter's issue registers that take them (the tags, compares, one-read
# denial and slot state of all six slots, 422 registers, every register of
# u_arbiter.gen_slot[*]) are clocked about 30 ps late by two LVT delay buffers
# ahead of each issue gate (speed/cts.tcl, R22), so that those pin paths fit
# (plan, sections 10.4 and 10.10). They stand up to 61 ps after the mean
# arrival of the other port registers at SS (R25), and are not held to it.
[[timing.offset]]
name   = ["u_arbiter.gen_slot*"]
reason = "the arbiter's issue registers, clocked about 30 ps late behind delay buffers ahead of their issue gates so that the issue inputs, 420 ps into the cycle, reach them in time"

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
# Clock domain crossings (Interface specification, clocks and resets)
# ------------------------------------------------------------------------------

# core_rst_n is synchronous to core_clk, and also reaches the fabric's two-flop
# synchronizer so that the fabric sees a core reset while core_clk is stopped.
# The shift mode holds it inactive.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_control.u_core_reset_sync.stage1"]
modes  = ["func"]
reason = "core reset into the fabric's own two-flop synchronizer"

# Single-bit levels, each held until its synchronized copy is seen on the other
# side: the mode bits and the two request lines from the fabric, the two
# acknowledges and the lane error flag from the core
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_ahb_slave.command_request", "u_control.u_ahb_slave.snapshot_request",
          "u_control.u_ahb_slave.count_enable", "u_control.u_ahb_slave.pred_enable",
          "u_control.u_command_handshake.acknowledge", "u_control.u_snapshot_handshake.acknowledge",
          "u_control.u_event_counters.lane_error"]
reason = "four-phase request and acknowledge levels, static mode bits and a sticky error flag"

# Held data, each sampled only on the edge that its request's or acknowledge's
# synchronized copy selects
[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ahb_slave.command"]
to     = ["u_control.clear_counters", "u_control.clear_predictor"]
reason = "command bits, written with the command request and held until its acknowledge falls"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ahb_slave.snapshot_select"]
to     = ["u_control.u_event_counters.snapshot"]
reason = "counter select, written with the snapshot request and held until its acknowledge falls"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_event_counters.snapshot"]
to     = ["u_control.u_ahb_slave.ahb_hrdata"]
reason = "snapshot, loaded before the acknowledge rises and held until the request falls"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

# The AHB-Lite slave takes word accesses of single transfers only. Burst, protection
# and lock carry nothing it acts on, BUSY is answered as IDLE, and CTRL and CMD
# hold two bits each.
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]",
          "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]",
          "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
          "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
          "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that a word-only slave with two-bit registers does not use"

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
