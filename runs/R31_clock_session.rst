=================================================================
R31: a clock session on R30's routed database
=================================================================

R31 reads why R30's tree came out apart after routing, and tries a new
first session of the closing round (flow/eco_clock.tcl) that narrows the
clock spread of the routed database by the Vt of clock cells and mends
setup misses by delay buffers ahead of early clock cells. Its trials ran on
R30's routed database (variant base, before the closing round), in scratch
sessions and in one ``make close``, which was stopped after the new
session. No database of R31 was signed off.

Cause
-----

A session on R30's routed database with its SPEF (SS, no derate) read every
sink of core_clk, and another read the tree stage's database with the
stage's own estimate (M5 wires):

==============================  ==================  ==================
Figure                          Tree estimate       Routed
==============================  ==================  ==================
Sinks of core_clk (registers)   352.7 to 386.3 ps   348.9 to 445.9 ps
Mean                            368.4 ps            392.6 ps
Spread                          33.6 ps             97.0 ps
==============================  ==================  ==================

Per subtree the routed arrival less the estimate, each against its mean,
ran from -21.1 to +19.7 ps at the four buffers of the second level, and
the half under clkbuf_1_0_0 came 24 ps later than the other. At that
buffer's input the edge read 71.8 ps routed against 26.9 ps estimated. The
root net (clknet_0_core_clk, routed DEF) leaves clkbuf_0_core_clk at
(94, 53) um in a channel of the macro row, runs east on M6 to x = 113,
north on M5 to y = 76.5, west on M4 above the row to x = 60 and south on M5
into the next channel: 113 um for 34 um of distance. The SPEF gives
2,371 ohm from the driver to clkbuf_1_0_0/A and 713 ohm to its twin at
the same distance to the east. The macros block M1 to M4, so the net
could cross their blocks only on M6, and the router went round them.
Taking 24 ps off that half alone left a spread of 73.0 ps. Every sink later
than 420 ps (303 sinks) is under clkbuf_2_0_0, in the south-west quarter.

The latest sink, u_replay.opd_valid[5] (445.9 ps), hangs on a free
register buffer behind two delay buffers under clkbuf_leaf_65, 62.8 ps
after its estimate; the earliest, u_arbiter.destination_wrong[3]
(348.9 ps), is in the north-east quarter, 9 ps before its estimate.

Clock session trials
--------------------

Each trial read R30's routed database (base/6_final.odb) and SPEF at SS
with the flow's SDC (5% derate), so its arrivals read about 5% over the
table above. Routed: sinks 367.1 to 468.1 ps, spread 101.1 ps, setup WNS
-24.83 ps, TNS -67.97 ps.

====================================  ===========  ======  ========  ========
Trial                                 Swaps kept   Spread  WNS       TNS
                                      (cells)      (ps)    (ps)      (ps)
====================================  ===========  ======  ========  ========
Swaps timed without reading the SDC   4 (3)        88.2    -24.83    -67.97
again; a swap kept where WNS and
TNS each lose at most 0.5 and 5 ps
SDC read again after each swap, TNS   3 (2) + 9    69.7    -16.73    -135.58
within 100 ps, aim 70 ps
(same), aim 50 ps                     15 (13) + 9  53.5    -16.41    -130.62
Delay buffers on the 50 ps result,    4 buffers    53.7    -13.21    -72.58
tried and taken out again
Flow as stopped: also no sink's       4 (3) + 9    88.2    -25.32    -72.17
data inputs worse than 0 by 2 ps
====================================  ===========  ======  ========  ========

(+ 9: the transition pass, in every trial but the first, put 9 clock cells,
the drivers of 11 sinks with an edge over 72 ps at SS, to SLVT; the worst
sink edge went from 94.5 to 76.2 ps.)

What the trials showed:

* Read once, the SDC keeps the port budgets at the old mean, and every
  swap of a high buffer then read as a setup loss. With the SDC read
  again, clkbuf_1_0_0 to LVT moved the worst slack from -24.8 to -17.0 ps.
* Swaps high in the tree take the spread under the own check's 80 ps, but
  they bring forward registers whose port paths leaned on the late clock:
  res_tag to the bypass select slots' hit registers, and the arbiter's
  compare registers to the read crossbar's port address registers, fell to
  -12.2 and -10.1 ps. With a guard on the sinks' own data inputs, the high
  swaps were all refused and the spread stopped at 88.2 ps.
* The worst slack, iss_src_tag to slot 5's one_grant_q, is captured by an
  issue gate clone 27.6 ps before the mean. A delay buffer there was
  refused: paths that start at that clone's registers have 21.1 ps of
  setup slack, against the 30 ps of the buffer and 10 ps kept.
* A buffer tried and taken out again leaves the net that it cut on the
  placement estimate in the timer, since the cut drops the net's routed
  parasitics. The committed session places buffers only, in passes.
* Between swaps that reach none of its registers, the worst slack, a port
  path, moved by up to 1.8 ps, as the SDC's reference pin (the register
  nearest the mean) changed.

The spread and the worst slack cannot both be met on R30's routed tree by
Vt and delay alone, because the late half's port paths need the late clock
and the early quarter's need a later one. The next run (R32) removes the
cause at the tree stage and keeps the session as the closing round's first.

Where the trials ran
--------------------

Scratch sessions of eco_clock.tcl's versions under /var/cache, on 4 and 8
threads, 4 to 14 minutes each; the last trial is ``make close
FLOW_THREADS=14`` with the flow as it then stood, stopped after its first
session (the session's log: 6_0_0_clock.log of variant base_closed). The
scratch versions are not committed; the committed session is the last one,
with the setup pass in passes as described in its header.
