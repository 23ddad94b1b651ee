=================================================================
R30: the base revision with wide branch nets split
=================================================================

R30 runs the base flow again from the tree stage on R29's placement, with
one change to the tree stage (3a0090c, flow/cts.tcl): every tree net that
drives more than eight buffers is split in two along its longer side, and
the half away from the driver gets a copy of the driver, fed from the same
net. R29's record gives the cause.

Tree
----

``make cts FLOW_THREADS=8`` (3a0090c) kept synthesis, the floorplan and
placement by their keys and ran the tree stage in 827 s. It split five nets
(FLW-0038), clknet_3_1__leaf_core_clk among them, which now drives six leaf
buffers, the other six hanging on the copy ``clock_split_1``. Balancing then
went 67.1, 47.4, 35.3 and 33.2 ps over 540 branches with 792 delay buffers,
as R29's had (67.3 to 33.0 ps, 800 buffers).

Routing onward
--------------

``make close FLOW_THREADS=14`` (3a0090c) kept the
earlier stages by their keys. At global routing the flow's own report read
setup -35.1 ps and TNS -274.7 ps (R29: -29.7 and -207.8 ps), with the leaf
buffer inputs of the split nets at 45.8 and 56.2 ps (clkbuf_leaf_69 and 70)
on global routing parasitics. Detailed routing's first two iterations left
37,263 and 11,040 violations.
