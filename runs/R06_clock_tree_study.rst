====================================
R06: clock tree study on R03's placement
====================================

R05's tree was measured sink by sink on a copy of R03's placed database,
timed with placement parasitics and no repair.

Cause
-----

The tree builder takes the 104 core_clk clock gates as macro sinks
(``Clock net "core_clk" for macros has 104 sinks``) and balances only one
average delay between the tree of the gates and the tree of the 122 free
flops. Nothing balances one gated branch against another. The ICGx1 gates
also drive their subtrees weakly, so their delay follows the subtree's size,
and the macro clock pins (25 fF each, as much as 50 flops) hung on distant
free leaf nets became the latest and slowest sinks.

=================  =====  ============================  ==================
Sinks              Count  SS latency min/mean/max (ps)  SS clock slew (ps)
=================  =====  ============================  ==================
Clock gate pins    104    249 / 300 / 356               26
Gated flops        4,268  384 / 437 / 488               57
Free flops         122    441 / 462 / 551               272
Macro rclk/wclk    24     476 / 511 / 581               256
=================  =====  ============================  ==================

Fix
---

Three changes, in ``flow/cts_pre.tcl`` and ``flow/cts.tcl``:

* every ICGx1 is swapped for ICGx4 before the tree (same clock pin load),
  which alone cut the gated-flop spread from 103 to 56 ps at SS;
* each macro gets its own BUFx16f at its two clock pins, driven from an
  inner net of the free tree that arrives early enough;
* every branch (each gate, free leaf buffer and macro buffer) is measured
  and padded with delay buffers up to the latest one, in three passes.

==========  ===============  ==============  ====================  ====================
Corner      Skew before      Skew after      Mean insertion after  Max clock slew after
==========  ===============  ==============  ====================  ====================
SS          196.2 ps         37.8 ps         498 ps                87 ps
TT          162.9 ps         30.6 ps         355 ps                84 ps
FF          144.5 ps         29.6 ps         273 ps                83 ps
==========  ===============  ==============  ====================  ====================

Skew counts all 4,414 sinks, with the 24 macro pins. These are estimates from
placement parasitics without repair. Clock-pin slew at TT is still 84 ps on
7 free flops on one leaf net (limit 60 ps), and the gates' clock pins now
arrive about 130 ps ahead of their flops, which the enable paths lose. The
new scripts were then run on R04's placement through the tree and setup
repair. The tree built, but setup repair had not converged after 2,890
iterations (WNS -47.2 ps at ``u_arbiter.gen_slot[4].bypass_q[0]``, an issue
input path, whose capture flop now sits later than the mean arrival that
the port budget counts from) when the run was stopped for the macro fix of
R05, which changes the floorplan. Skew was not measured on that run.
