====================================================================
R22: the speed grade with its issue gates and macros clocked late
====================================================================

R22 adds one step to the grade's tree stage (a48a962): after the LVT swap of
R21, the arbiter's issue gates and the twelve macro clock buffers are
clocked about 30 ps late, each behind LVT delay buffers, and setup and hold
are repaired again (``speed/cts.tcl``). The issue cycle ends at the issue
gates' registers, so it gains the lag. The request-to-address cycle starts
there and ends at the macros, which lag by the same amount, so it keeps its
slack, and the macros' read cycle, which had over 190 ps, gives it up.

Cause
-----

R21's global routing left the issue cycle at -45.7 ps, every other class
within 20 ps, and the LVT tree's sinks spread over 38.6 ps at SS (301.2 to
339.8 ps of late arrival), against the 80 ps skew limit. The arbiter's
registers (303.1 to 333.1 ps) and the macros (310.2 to 331.4 ps) sat inside
that spread, so a lag of about 30 ps keeps the spread near 70 ps.

Run
---

``make speed-cts FLOW_THREADS=12`` kept synthesis to placement and rebuilt
the tree in 1,246 s:

.. code-block:: text

   [INFO FLW-0066] 1602 clock cells swapped to LVT
   [INFO FLW-0067] 69 issue gates and macro clock buffers clocked late by 138 delay buffers

The 69 targets are 57 issue gates (with their clones) and 12 macro clock
buffers, each now behind two BUFx2 (LVT). The classes, at SS in ps:

=======================================  ==========  ==========  ==========  ============
Class                                    R21 tree    R22 tree    R21 global  R22 global
                                                                 routing     routing
=======================================  ==========  ==========  ==========  ============
Request registers to macro read address  -17.2       -2.4        -20.0       -17.4
``iss_`` to registers                    -41.1       -16.1       -45.7       -24.8
``res_tag`` to operand registers         -3.3        -3.4        -8.1        -6.3
``res_data`` near branch                 +2.2        -3.4        -5.9        -13.2
``res_data`` far branch                  +5.6        +5.4        -15.0       -8.6
``ren_`` to registers                    +13.8       +10.4       -5.0        -10.2
Macro read data to registers             +213.9      +171.6      +194.1      +94.0
Design WNS                               -41.1       -16.1       -45.7       -41.1
Design TNS                               -301        -162        -998        -1,318
=======================================  ==========  ==========  ==========  ============

At global routing (scratch session, before any repair, no overflow) the
design's worst endpoints are scan outputs in the func mode, at 40% of the
period from chain ends in the north band to the east edge:

.. code-block:: text

   scan_out[4] (output)                  853.38  894.49  -41.11 (VIOLATED)
   scan_out[2] (output)                  853.38  885.44  -32.06 (VIOLATED)
   u_replay.gen_read_slot[3].written_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1175.34 1204.72  -29.38 (VIOLATED)
   scan_out[3] (output)                  853.38  882.69  -29.31 (VIOLATED)
   u_arbiter.gen_slot[4].bank_two_q[0]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R) 1190.40 1215.23  -24.82 (VIOLATED)

Those scan outputs are single long wires from a flop's output that the
flow's repair after global routing buffers, not logic.

Routing stage
-------------

Every class was within 25 ps at global routing, so the grade's route stage
was started from this tree (``make speed-route FLOW_THREADS=14`` at
a48a962). Its global routing had no overflow (32.2% of the resources). The
flow's repair on global routing parasitics then fixed transition and
capacitance (2,892 buffers in 1,474 nets, +2.5% area) and setup and hold:

.. code-block:: text

       0* |    0 |    0 |    0 |  0 |  0 |  +0.0% | -83.459 | -48601.3 | -4540.2 | 308 | u_replay.gen_select_slot\[4\].fil
    final |  190 |  482 |  114 |  2 | 99 |  -0.0% |  -5.379 | -42876.7 |   -11.2 |   3 | u_read_xbar.port_address_q\[0\]\[15\]$_DFF_
   [INFO RSZ-0051] Resized 482 instances: 144 up, 1 up match, 0 down, 337 VT
    final |    0 |  115 |    0 | +0.1% |  10.011 |   0.000 | u_control.u_event_counters.gen_counter[5].count[17]$_SDFFE_PP0P_/SI

So the grade entered detailed routing at -5.4 ps of setup at SS on three
endpoints (TNS -11.2 ps), with hold met at its 10 ps margin after 115 hold
buffers. Detailed routing then went from 23,487 violations at 90% of its
first pass to 105, 19, 8, 8 and 0 in 26 minutes (peak 26.8 GB), and the
route stage took 3,570 s in all. ``make speed-final`` (272 s) wrote the
GDS and its final report, which reads at SS:

.. code-block:: text

   wns max -40.14
   tns max -3505.76
   max slew violation count 148

The closing round, which repairs hold, transition and setup on the routed
SPEF (the base's went from -13.3 to +5.2 ps in R14), has not run on it.

Outcome
-------

The lag takes the issue cycle from -41.1 to -16.1 ps after the tree, and
the route stage's repair on global routing parasitics brings the design to
-5.4 ps before detailed routing. Detailed routing is clean, and the final
report reads -40.1 ps with 148 pins over 85 ps, which the closing round must
now take. The closed figures, the skew over every sink and the hold cost of
the lag on the routed database are not known yet.
