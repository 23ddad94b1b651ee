==================================
R08: first full pass, stopped
==================================

R08 ran the committed flow from synthesis at commit 5216345 (8 threads): the
flow SDC with ``scan_en`` free and its port path false, ``core_rst_n`` moved
to the east end of the north edge, and the clock tree scripts of R06.

Placement met setup with ideal clocks (WNS +0.033 ps after setup repair,
9,782 um2 with macros, 45% utilization). The nine chains flushed in the scan
shift simulation on the placed netlist (eight of 548 or 549 flops, one of 82),
the floorplan check passed, and ``signoff run --early`` on the placed database
passed all five of its checks.

After the tree, setup repair left one endpoint, and hold repair met every
endpoint with 2,458 hold buffers. Global routing had no overflow (31.8% of the
tracks), and its repair left the same endpoint:

::

  cts          setup WNS  -52.0 ps   1 endpoint   core_rst_n -> u_control.u_core_reset_sync.stage1
  global route setup WNS  -90.9 ps   TNS -578.6 ps   hold WNS +8.6 ps   51 slew misses

The path is the fabric's synchronizer of ``core_rst_n``. Its input delay counts
from the mean register clock arrival, which was 538 ps at SS, so the pin is
reached 1,018 ps after the clock edge and the 1 ns bound of the crossing cannot
hold whatever the wire:

::

  538 ps  u_bypass.gen_lane[3].gen_stage[0].data_q[15]/CLK (reference register)
  480 ps  input external delay
   44 ps  core_rst_n -> input buffer -> stage1/D
   35 ps  setup
  -96 ps  slack (placement parasitics, without derates)

The tree was deep because the tree builder split each gated net down to 15
flops a leaf, added a chain of five BUFx24 to match the free registers to the
gated ones, and the gates stood up to 97 um from their flops. The clock tree
scripts were changed (R09), and the run was stopped after the first iteration
of detailed routing (53,694 violations, mostly end-of-line keep-out on M2 and
M4, 52 minutes, 20.8 GB), so that R09 could use the cores. The slew misses
at global routing were the ``scan_out[0]`` and ``scan_out[1]`` ports (303 and
192 ps, from a buffer 170 um away), the clock trunk into the leaf buffers
(up to 141 ps) and nets behind hold buffers.

=======================  ==========  ==========  ============
Stage                    Setup WNS   Hold WNS    Cell area
=======================  ==========  ==========  ============
Placement                +0.0 ps     --          6,973 um2
Clock tree               -52.0 ps    +10.0 ps    7,390 um2
Global route             -90.9 ps    +8.6 ps     7,892 um2
=======================  ==========  ==========  ============

Not reached: detailed routing to the end, GDS, the whole sign-off run and the
project's own checks after layout.
