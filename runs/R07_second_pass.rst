=================================
R07: second pass, in progress
=================================

The second pass starts again from synthesis on the outline of R04, with the
fixes found by R05 and R06:

* the macro rows placed so that every macro pin lies on an M5 track (R05);
* the clock tree scripts of R06 (clock gates swapped for ICGx4, a clock
  buffer for each macro, every branch padded to the latest);
* a flow SDC, ``constraints/glaslyn_prf_flow.sdc``, that reads the func
  constraints and leaves ``scan_en`` free, so that repair buffers its 4,578
  loads and the shift paths get hold repair. Sign-off still reads the func
  and shift SDCs, which hold ``scan_en`` by case analysis.

Still to do before this pass routes cleanly: delay cells on the 768 macro
write-data pins and the write address and enable pins, placed on the pins
themselves (``insert_buffer -load_pins``), since hold repair could not add
delay on nets that also feed the operand registers' live path (R05, -42.7 ps
at FF), and a route for the ``core_rst_n`` crossing into the fabric's
synchronizer, which missed its 1,000 ps bound by 46 ps in R05.

This pass had not reached the clock tree when the figures in this folder
were last updated.
