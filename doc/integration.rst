==============================
Glaslyn-PRF integration notes
==============================

1. Design
=========

Glaslyn-PRF (level ``glaslyn_prf``) is the integer physical register file and
operand-delivery block of one performance core, and the SoC carries one for
each of its two performance cores. It sits between the scheduler on its north
edge, the execution lanes on its south edge and the rename stage on its west
edge, with a 32-bit AHB-Lite control slave on its east edge. It is a hard
macro in ASAP7, planned at 201.96 by 100.98 um until the outline is fixed at
RTL freeze (Glaslyn-PRF design specification, section 3.1). Its behaviour at
the ports is specified in the Glaslyn-PRF interface specification. These notes
give what the surrounding design must provide.

2. Clocks and resets
====================

The block has two clock ports and one reset for each, listed below. No clock
is divided or generated inside the block, so every port is timed against
``core_clk`` or ``fab_clk`` as it arrives at the block.

==============  ===========================================================================
Port            Requirement
==============  ===========================================================================
``core_clk``    933.375 MHz (7,467 MT/s / 8), from the core's clock, may be stopped, for
                example until the memory clock is locked
``fab_clk``     400 MHz, asynchronous to ``core_clk``
``core_rst_n``  active low, synchronous to ``core_clk``, released by the core's reset
                controller together with the scheduler
``fab_rst_n``   active low (HRESETn), synchronous to ``fab_clk``
==============  ===========================================================================

Each reset may be asserted alone, in mid-traffic. The exact first edge at which
each port accepts transfers after its reset is given in the interface
specification, section 3.7, and the source must not present a transfer that
it needs accepted before that edge. In shift mode (``scan_en`` high) both clocks
run at 100 MHz.

The port budgets count from the mean arrival of each clock at the block's
registers. The SoC clock tree must therefore balance its own sinks against that
mean arrival, which the block's Liberty view gives as its clock insertion
delay.

3. Port budgets
===============

The delay that the surrounding design may take outside the block is listed
below for each interface. Inputs are timed with a BUFx2_ASAP7_75t_R driver and outputs with a
4 fF load. The minimum delays are 0, and the block meets hold with them.

==============================  =====  ========  ======  ======
Ports                           Edge   Clock     Input   Output
==============================  =====  ========  ======  ======
``iss_*``, ``core_rst_n``       north  core_clk  480 ps  none
``rpl_*``                       north  core_clk  none    585 ps
``res_*``                       south  core_clk  535 ps  none
``opd_*``                       south  core_clk  none    480 ps
``ren_*``                       west   core_clk  430 ps  none
``prd_*``                       west   core_clk  none    535 ps
``ahb_*``, ``fab_rst_n``        east   fab_clk   1.0 ns  1.0 ns
``scan_*``                      east   both      40%     40%
every port in shift mode        all    both      40%     40%
==============================  =====  ========  ======  ======

A percentage is of the clock period, 10 ns in shift mode. ``core_clk`` enters
at the centre of the north edge and ``fab_clk`` on the east edge. The
``res_`` and ``opd_`` pins are ordered by bit along the south edge, bit *b* of
all six lanes and twelve slots together, so the lanes' wiring should arrive in
the same order (design specification, section 3.5).

4. Execution lanes
==================

A result lane presents its tag one cycle ahead of its data
(interface specification, section 2.3). Lane *k* must carry only registers of
bank *k*. A result with another bank is dropped and counted as a protocol
error, so a lane that breaks the rule loses the result (interface
specification, section 3.2).

5. Scheduler duties
===================

The block never stalls the scheduler and returns every valid op exactly once,
on ``opd_`` or ``rpl_``. Three rules are left to the scheduler and are not
checked by the block.

* Forward progress. The port arbiter serves one-read ops first, so a two-read
  op can be denied without end by a steady stream of one-read ops in its bank.
  The scheduler must guarantee progress, for example by issuing an op that has
  been replayed twice with no other op of its bank (interface specification,
  section 3.4).
* Reissue. A replayed op is sent again with ``iss_reissue`` set. After a
  not-ready replay it is sent only once the missing source's tag has been seen
  on ``res_tag`` (interface specification, section 3.5).
* Register reuse. A physical register may be named again by a new producer
  only after every result of its previous producer has left the held stages
  (interface specification, section 3.3). Ordinary register allocation, which
  frees a register long after its last result, meets this.

The scheduler also returns the prediction and the predictor entry of each op
(``iss_src_bypass`` and ``iss_pidx``) as it received them on ``prd_``. IDs are
returned unchanged and need not be unique.

6. Control port
===============

The AHB-Lite slave supports word transfers only, and its registers and error
responses are given in the interface specification, section 4. A counter read
or a CMD write while the core is in reset, or with ``core_clk`` stopped, ends
with an ERROR response instead of a hang, so software may poll the block at
any time.

7. Power
========

The supply pins are the VDD and VSS straps on M9. The block uses every layer
up to M9, M8 and M9 for its own grid, so no SoC wiring may cross it. The SoC
must connect every M9 strap.

The block's static IR drop is at most 3% on each rail, counted from its own M9
pins with 2.5 mW for each macro and the workload's standard-cell activity.
The drop of the SoC grid up to those pins adds to the block's own. The SoC must
therefore budget its share of the total drop so that its grid drop to the pins
plus the block's 3% stays within the SoC's limit.

Standard-cell power at idle, with clocks running and no traffic, is at most 15%
of full load. The full-load and idle figures are produced by the sustained
workload run and are estimates until it has run on the routed netlist.

8. Scan
=======

The block has nine scan chains, as listed below. ``scan_en`` is high in shift
mode only and must be low in functional mode.

=========  ==========  =========  ====================================================
Chain      Clock       Ports      Notes
=========  ==========  =========  ====================================================
0 to 7     core_clk    in, out    balanced, stitched in placement order
8          fab_clk     in, out    fabric side of the control unit
=========  ==========  =========  ====================================================

The scan flop (SDFH) has only an inverted output, so each chain inverts at
every stage. The inversion of each chain from ``scan_in`` to ``scan_out`` follows
from its length, which the scan-inserted netlist records. Every clock gate
passes the clock while ``scan_en`` is high. No chain crosses between the two
clocks.

9. Hand-off views
=================

The Makefile builds the views below from the routed database of each revision
(base and ECO).

========  =========  ==============================================================
View      Format     Content
========  =========  ==============================================================
Layout    GDS        full layout with the macros merged
Abstract  LEF        outline, pins, obstructions on M1 to M9, M9 supply pins
Timing    Liberty    port timing at the slow and fast corners, clock insertion
                     delay
Netlist   Verilog    scan-inserted routed netlist
Wiring    SPEF       extracted parasitics of the routed layout
Timing    SDC        constraints for the modes func and shift
========  =========  ==============================================================

10. Estimates
=============

The only timing and power view of the register file macro
(``fakeregfile_64x64``) is a typical one. The block's timing through a macro
carries a 10% derate at every corner, and each macro is taken as 2.5 mW.
Every figure that rests on that model is an estimate, marked as such in the
run records. This covers the slack of the macro paths, the Liberty arcs
through them, the IR drop and the power figures.
