========================================================================
R34: critical registers to SLVT and long nets split in the closing round
========================================================================

R34 runs the closing round again on R32's routed database (tree, routing
and final stage kept by their keys), with two changes to the round:

* the clock session sends every RVT register with a pin under 15 ps of
  setup slack at SS to SLVT, after its Vt passes and before its delay
  buffers (eco_clock.tcl, CLOSE_CLOCK_REGISTERS). On R33 the last miss,
  iss_src_tag[19] to one_grant_q of arbiter slot 5, ended at an RVT scan
  flop with 31.3 ps of setup time, and the same flop's own output, with
  20.9 ps of setup slack, held back a later clock at its gate clone;
* the transition step of the round splits long nets (ECO_CLOSE_SPLIT=1,
  as the ECO revision's round already did), for R33's two pins of one
  58 um net.

Closing round
-------------

``make close FLOW_THREADS=14``: 3,510 s.

==========================================  ==========  ==========  =========
Session                                     Setup SS    TNS (ps)    Spread
                                            (ps)                    (ps)
==========================================  ==========  ==========  =========
Routed database (as R32)                    -30.55      -153.12     77.5
Clock: transition and Vt passes (as R33)    -25.61      -96.66      57.7
Clock: 39 registers to SLVT                 -21.75      -53.00      57.7
Clock: 17 delay buffers (6 passes)          -8.63       -9.19       69.2
After the hold sessions (106 at FF)         -33.01      -134.49     --
Stronger drivers, 11 long nets split,       -39.13      -289.12     --
transition repair
Vt swaps (54 cells)                         +5.09       0           --
Routed again (358 nets, then 368 after one  --          --          --
retry on a pin without access)
Trim, before its swaps                      -8.39       -8.39       --
Trim, 45 cells to a faster Vt               +2.62       0           --
==========================================  ==========  ==========  =========

The hold sessions time the clock buffers' new nets from placement and the
data nets from R32's routed SPEF, so setup reads worse there than at the
clock session's end. Spread is over every core_clk sink at SS with the
SDC's 5% derate.

Final reports of the flow (not sign-off): setup +2.62 ps at SS, hold
+2.08 ps at FF, and two pins over the transition limit at SS,
place42238/A at 116.1 ps and place42236/A at 114.6 ps.

The long net
------------

The split did not reach net42238. Its two far loads read 102.0 and
101.0 ps in R32's routed SPEF at the start of the transition step, the
first of the stronger-driver passes took its driver place42239 from BUFx5
to BUFx6f, and the session's timing, on the net's old wires, then read
them under the limit, so the split after the passes left it alone. The
new footprint had the net routed again, and the new wire read 121.9 and
120.4 ps at SS before the trim session's Vt swap of the driver (R33:
114.0 and 112.6 ps). The eleven nets that the split took after the
passes reached 41 to 77 um.

No sign-off run was made on R34: the two pins would fail the electrical
check, and R35 changes the transition step.

Next
----

R35: a pin over the limit in the routed SPEF on a net of 40 um or more
gets its repeater before any driver is made stronger.
