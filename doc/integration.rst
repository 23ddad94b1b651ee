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
macro in ASAP7 of 211.14 by 105.57 um, the outline fixed at RTL freeze
(Glaslyn-PRF design specification, section 3.1). Its behaviour at the ports is
specified in the Glaslyn-PRF interface specification. These notes give what
the surrounding design must provide.

The block is delivered in two revisions. The base revision is timed with
5 ps of hold uncertainty and a data transition limit of 100 ps. The ECO
revision is the same routed layout after a hold and transition repair for
the next stepping's rules of 10 ps and 85 ps. It keeps the base's outline,
pins, clock tree, macros and flops, so both revisions are used alike.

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
delay. In R14's signed-off run (release 1.0) the mean ``core_clk`` arrival
was 374.9 ps at SS, 274.6 ps at TT and 216.5 ps at FF; in R35's signed-off
run of the base revision on the current RTL it was 350.5, 256.4 and
202.0 ps, and in R36's sign-off run of the ECO revision, whose tree is the
base's, 352.4, 257.8 and 203.2 ps.

3. Pins and port budgets
========================

The signal pins lie on the four edges as listed below, from the abstract of
R12's final database. Positions are along the edge, from the die's lower left
corner. Each pin is a shape 0.024 um wide and 0.24 um deep at its edge.

=====  ==============================  =====  =====  ==================
Edge   Ports                           Pins   Layer  Position (um)
=====  ==============================  =====  =====  ==================
North  ``rpl_*``                       66     M5     x 1.98 to 21.42
North  ``iss_*``                       288    M5     x 21.71 to 142.43
North  ``core_clk``                    1      M5     x 105.56
North  ``core_rst_n``                  1      M5     x 199.12
South  ``res_*``, ``opd_*``            1,218  M5     x 1.98 to 209.10
West   ``ren_*``                       42     M4     y 69.66 to 93.23
West   ``prd_*``                       18     M4     y 93.80 to 103.55
East   ``fab_clk``, ``fab_rst_n``      2      M4     y 69.66 and 70.00
East   ``ahb_*``                       94     M4     y 70.38 to 103.55
East   ``scan_*``                      19     M4     y 10.52 to 34.81
=====  ==============================  =====  =====  ==================

The delay that the surrounding design may take outside the block is listed
below for each interface. Inputs are timed with a BUFx2_ASAP7_75t_R driver and outputs with a
4 fF load. The minimum delays are 0, and the block is closed for hold with
them. In R14's signed-off run (release 1.0) hold is met on every path at
SS, TT and FF (worst +5.0 ps at FF, on a scan path inside the block), and
the worst paths at SS and TT start at ``res_data`` inputs (+14.1 and
+9.8 ps). In R35's signed-off run on the current RTL hold is met at SS, TT
and FF with +6.4, +6.0 and +2.0 ps, the worst at FF from ``res_data[0]``
to a macro's write data. In R36's sign-off run of the ECO revision, under
10 ps of hold uncertainty, it is met with +9.3, +7.8 and +5.1 ps, the worst
at SS and TT from ``iss_src_tag[8]`` and at FF on a scan path inside the
block.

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

Each rail has ten straps of 1.6 um, 21.6 um apart, that run the height of
the core from y = 1.07 to 104.50 um. The first VSS strap starts at
x = 7.24 um and the first VDD strap 3.2 um east of it (abstract of R12).

The block's static IR drop is at most 3% on each rail, counted from its own M9
pins. The specification takes 2.5 mW for each macro. Sign-off takes the
macros' Liberty power at the workload instead, about 7.7 mW each, which is
the harder case. The drop of the SoC grid up to those pins adds to the
block's own, so the SoC must budget its share of the total drop so that its
grid drop to the pins plus the block's 3% stays within the SoC's limit. The
signed-off run of R14 measured 2.28% on VDD and 2.06% on VSS, with the peaks at
a root clock buffer in a channel of the macro row (clkbuf_1_1_0_core_clk);
that of R35 on the current RTL measured 2.05% on VDD and 2.11% on VSS, with
the peaks at clock buffers in the same channel, and that of the ECO revision
(R36) 2.11% on each rail, with the peaks in the same channel.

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
clocks. In R12's final netlist the chains hold 82 to 570 flops, and the
project's scan shift simulation flushes all nine.

9. Hand-off views
=================

``make views`` writes the views of each revision from its final database, the
base revision into ``build/views/base/``, the ECO revision into
``build/views/eco/`` and the 1,067 MHz speed grade into ``build/views/speed/``
(``make views-base``, ``views-eco`` and ``views-speed`` write one each). A revision whose final database does not exist stops the
target with an error, and no flow stage is run for it. The files are listed
below.

============================  =========  ================================================
File                          Format     Content
============================  =========  ================================================
``glaslyn_prf.gds``           GDS        layout of the final database
``glaslyn_prf.lef``           LEF        outline, signal pins, M9 supply pins, an
                                         obstruction over the whole block on M1 to M9
                                         and the Vt layers
``glaslyn_prf_CORNER.lib``    Liberty    timing model of the func mode at one corner
                                         (SS, TT, FF), with the clock insertion delay
                                         on each clock pin
``glaslyn_prf.v``             Verilog    scan-inserted routed netlist without fill, taps
                                         and decaps
``glaslyn_prf_CORNER.spef``   SPEF       parasitics extracted from the routed layout,
                                         one file for each corner
``glaslyn_prf_MODE.sdc``      SDC        constraints of one mode (func, shift)
============================  =========  ================================================

Each Liberty file comes from an OpenROAD session with that corner's libraries
alone, because with several corners loaded the fast view takes the slow
corner's clock-to-output, which hides hold misses at the top. It is written
from the func SDC without its ``set_driving_cell``, because
``write_timing_model`` counts a port's driver into every arc and the top adds
its own. The SDC files are written from a session at TT with the mode's SDC
read on the layout, so that every query and port budget is resolved and the
files stand without the project's scripts. The ECO revision's SDC files carry
10 ps of hold uncertainty and a transition limit of 85 ps.

The views of release 1.2 (section 13) were written from R35's final
database (base revision, variant ``base_closed``) by ``make views-base`` in
184 s and from R36's (ECO revision, variant ``eco``) by ``make views-eco`` in
212 s, each with three sessions side by side on one thread each. Those of
R27's final database (speed grade, variant ``speed1067_closed4``) were
written by ``make views-speed`` in about 3 minutes, on the RTL before
623cd88. Their sizes are listed below. The speed grade's SDC files carry
its 937.5 ps period, 10 ps of hold uncertainty and 85 ps transition limit.

==========================  ============  ============  =====================
File                        Base (R35)    ECO (R36)     Speed grade (R27)
==========================  ============  ============  =====================
``glaslyn_prf.gds``         106.3 MB      107.2 MB      118.2 MB
``glaslyn_prf.lef``         268 kB        268 kB        268 kB
each ``.lib``               1.46 MB       1.46 MB       1.46 MB
``glaslyn_prf.v``           7.4 MB        7.4 MB        8.0 MB
each ``.spef``              140.3 MB      141.6 MB      150.3 MB
``glaslyn_prf_func.sdc``    0.82 MB       0.80 MB       0.79 MB
``glaslyn_prf_shift.sdc``   0.76 MB       0.76 MB       0.77 MB
==========================  ============  ============  =====================

The ECO revision's LEF equals the base's byte for byte (R37, compared with
``cmp``), since the ECO keeps the outline, the pins and the grid. The speed
grade keeps them too; its LEF was not compared with the base's, since its
views and the base's have not been in one build. The speed grade's views
come from the database that R27 signed off (section 12).

10. Estimates
=============

The only timing and power view of the register file macro
(``fakeregfile_64x64``) is a typical one. The block's timing through a macro
carries a 10% derate at every corner, and each macro is taken as 2.5 mW.
Every figure that rests on that model is an estimate, marked as such in the
run records. This covers the slack of the macro paths, the Liberty arcs
through them, the IR drop and the power figures. The header of each Liberty
file says the same.

11. What the views leave out
============================

The views serve placement, routing and timing at the top. They leave out the
items below, which the SoC must take from elsewhere or do without.

* Power. The Liberty files hold timing only, with no leakage or internal
  power. The power figures are in the run records.
* Shift mode. The Liberty files model the func mode. The scan ports are timed
  there at 40% of the period, and shift timing rests on the shift SDC with the
  block's own netlist and SPEF.
* RC corners. ASAP7 has one set of extraction rules, so the three SPEF files
  come from the same extraction. For R14 they differ only in their date line,
  and equal the final stage's own SPEF.
* Antenna data. The LEF pins carry no antenna gate or diffusion area, so an
  antenna check at the top does not count the gates inside the block.
* Macro layout. The kit has no layout of ``fakeregfile_64x64``, and the flow
  merges the GDS with that cell empty (no shape in R12's GDS). The macros'
  outlines and pins come from the kit's LEF.
* Supplies in the netlist. The Verilog netlist has no supply pins.
* Reference pins. The mode SDCs time the ports from a register clock pin near
  the mean arrival, chosen at TT. They name inner pins, so they serve only with
  the block's own netlist and parasitics.

12. Speed grade at 1,067 MHz
============================

The speed grade is deferred. What this section gives of it was built on the
RTL before commit 623cd88, whose command handshake and read port enables
differ, and the grade has not been built on the current RTL.

The speed grade is the same block with ``core_clk`` at 937.5 ps (1,066.625 MHz,
locked 1:8 to the 8,533 MT/s data rate), built by ``make speed`` as a flow
variant of its own. It keeps the function at every port, the pins, the die
and the macros of the base revision, so that it takes the base revision's
place in the core, and its port budgets keep their share of the period
(plan, section 10.1). It is timed with 10 ps of hold uncertainty and a
transition limit of 85 ps, on the clock network as well. Its arbiter carries
a change that resolves the two-read grants at once, proven equivalent to the
base's (plan, section 10.3).

The grade's final database is that of run R27: the routed tree of R22,
three closing rounds and, between the second and the third, its critical
registers given a faster Vt (plan, section 10.10), then the balance step and
a fourth closing round (plan, section 10.11). Its whole sign-off run ended
SIGNOFF PASS: setup at SS +1.87 ps, hold at FF +5.0 ps, no pin over 85 ps
at any corner, port skew 26.5 ps at SS. The balance step clocks copy 0 of
bank 1 about 10 ps later than R26 did (364 ps at SS, by the Vt of that
copy's clock buffer), so that its read address, reached from the arbiter,
meets setup; hold into that copy at FF keeps 12.9 ps.

The arbiter's 422 issue registers (``u_arbiter.gen_slot[*]``) are clocked
about 30 ps after the other registers at SS (up to 76 ps after the mean
arrival of the port registers), on purpose, so that the issue inputs reach
them; sign-off lists them as clocked apart for pin timing. A top that
times the block from its Liberty views sees this in the issue pins' setup
and hold arcs; one that times it flat must keep the block's clock network
as built. A top that takes the grade's views gets the port budgets of plan
section 10.1.

12.1 Spare gates
----------------

The grade carries 70 spare groups of nine cells each (630 cells), for a fix
in metal alone after tape-out. A group holds one INVx2, BUFx4, NAND2x1,
NOR2x1, AOI22x1, OAI22x1, AND2x2 and XOR2x1 (LVT) and one TIELOx1 that holds
every input of the group low. Every output is open, and no group holds a
flop. Forty groups stand on an even grid of 8 by 5 over the core, 18 beside
the port registers of the four edges (5 north, 8 south, 3 west, 2 east) and
12 among the arbiter's registers. The instances are named
``spare_GROUP_CELL`` (``spare_12_NAND2x1``, with ``spare_12_tie`` and the net
``spare_12_low``), and the flow's log lists each group's site
(``FLW-0063``).

A metal-only change picks the nearest group with the gates it needs, takes
the chosen gates' inputs off ``spare_GROUP_low`` and connects them, and their
outputs, to the nets of the fix. Only the wires of those nets and of the tie
net are routed again, and the base layers stay as they are. The changed
netlist is then checked for equivalence against the changed RTL and timed
as before. The groups are marked dont_touch, so no repair or Vt swap of the
flow changes them.

13. Release
===========

A release is identified by the commit on which it was built. A git tag is not
kept where the repository lands, so none is named here.

Release 1.0 is commit def6516 of the repository. Run R17
built both revisions on it from a clean checkout with ``make signoff`` (its
base part at 0bc6252, whose flow inputs are the same), and ``make views``
wrote their views there. The release runs of sign-off (``signoff run
--release``) gave SIGNOFF PASS for the base revision and SIGNOFF FAIL for the
ECO revision, whose one failing item is two pins of the frozen clock tree at
SS held to the 85 ps data transition limit (87.0 and 86.1 ps): the ECO
revision is not signed off. Its data pins are all within 85 ps at SS, TT and
FF (the project's own data transition check), and its clock-pin slew at TT is
58.3 ps against 60 ps.

Release 1.0's RTL carries the two core-domain faults that commit 623cd88
mended (interface specification, sections 3.7 and 4.3). A CMD write that
ends OKAY may not have cleared yet when ``core_clk`` stops right after the
acknowledge, and after a one-cycle core reset CNT_GRANTS may count the ports
of an op issued at the reset's first edge. A design that takes release 1.0
must restart ``core_clk`` before it relies on a clear, and must not read
CNT_GRANTS after a core reset shorter than the four fab_clk cycles that
section 3.7 of the interface specification requires.

Release 1.2 is commit c4e2c70 of the repository and carries the mended
RTL (run R37). Its flow inputs are those of fd461cb; release 1.1 was never
made. Its databases are R35's base revision and R36's ECO revision,
built in the development build, where ``make`` at fd461cb kept every stage
as equal in content to its inputs. A clean checkout built through the
closing round gave the base revision's databases byte for byte, the
signed-off one included; the ECO revision was not built from a clean
checkout. The release runs of sign-off gave SIGNOFF PASS for the base
revision and SIGNOFF FAIL for the ECO revision, whose one failing item is
again two pins of the frozen clock tree at SS held to the 85 ps data
transition limit (89.4 and 87.8 ps): the ECO revision is not signed off. Its
data pins are all within 85 ps at SS, TT and FF (the project's own data
transition check), and its clock-pin slew at TT is 53.3 ps against 60 ps.
The views of both revisions are those of section 9. The speed grade has no
release (section 12).
