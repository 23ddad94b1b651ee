=================================
R07: second pass, in progress
=================================

The second pass starts again from synthesis on the outline of R04, with the
fixes found by R05 and R06:

* the macro rows placed so that every macro pin lies on an M5 track (R05);
* the clock tree scripts of R06 (clock gates swapped for ICGx4, a clock
  buffer for each macro, every branch padded to the latest);
* a flow SDC, ``glaslyn_prf_flow.sdc``, that read the func constraints and
  left ``scan_en`` free, so that repair would buffer its 4,578 loads and give
  the shift paths hold repair.

The placement (54,612 cells, 44.7% utilization) passed the floorplan check,
with every macro pin on an M5 track, once the check judged the macros by the
manufacturing grid and the rows rather than the sites. The free ``scan_en``
failed:

::

  slow corner  setup WNS   -660.4 ps  TNS  -214173.1 ps
    -660.4 ps    3 levels  scan_en -> u_control.u_ahb_slave.ahb_hrdata[23]$_SDFFE_PP0P_/SE

``scan_en`` has its input delay on core_clk only, so once free it reaches the
scan enables of the fabric's flops as a path from core_clk to fab_clk, which
have no common period. The flow SDC was withdrawn, and the flow reads the func
SDC again. Freeing ``scan_en`` needs its fabric-side paths constrained on
their own (a bound for a static enable), which is still to do; until then it
is buffered by no repair step, and sign-off's shift mode will show its slew.

Still to do before this pass routes cleanly: delay cells on the 768 macro
write-data pins and the write address and enable pins, placed on the pins
themselves (``insert_buffer -load_pins``), since hold repair could not add
delay on nets that also feed the operand registers' live path (R05, -42.7 ps
at FF), and a route for the ``core_rst_n`` crossing into the fabric's
synchronizer, which missed its 1,000 ps bound by 46 ps in R05.

The pass was stopped after placement, and has to start again from synthesis
with the func SDC.
