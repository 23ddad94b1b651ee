==================================
Glaslyn-PRF design specification
==================================

1. Design
=========

Glaslyn-PRF (level ``glaslyn_prf``) is the integer physical register file and
operand-delivery block of one performance core. The phone SoC carries two of
them. Each cycle the block accepts up to six micro-ops from the scheduler, four
ALU ops in slots 0 to 3 and two address ops in slots 4 and 5, with up to twelve
9-bit source tags between them. Three edges after the issue edge it drives
their twelve 64-bit operands to the execution lanes, or it returns an op that
could not be served to the scheduler for replay. The scheduler is never
stalled.

The 384 physical registers are held in six banks of 64 entries, and bank *k*
holds exactly the registers that result lane *k* writes. A bank is two copies
of the ASAP7 macro ``fakeregfile_64x64`` (64 words of 64 bits, one read port
and one write port). Both copies are written by their lane and read
independently, which gives the file twelve read ports and six write ports.
Values that are too young to be read from the file are taken from the bypass
network, which keeps the last ``HELD_STAGES`` results of each lane with their
tags. A written scoreboard of 384 bits stops a file value from being delivered
before its producer's result has been written.

The block is implemented flat on OpenROAD-flow-scripts in ASAP7 at
933.375 MHz (period 1.0713 ns), with about |est_cells| cells and 12 macros. A
partition would add abstract views and flat timing work without shortening any
run, so there is none. What is seen at the ports and registers is specified in
the Glaslyn-PRF interface specification. This document gives the
implementation, its floorplan and clocking, and the derivation of its sizes and
margins.

1.1 Units
---------

The units are listed below with their first estimates at ``HELD_STAGES`` = 2.
Every flop and cell count in this table is an estimate that the first
synthesis replaces.

=================  ===============  ==============================================  =====  ======
Unit               Module           Function                                        Flops  Cells
=================  ===============  ==============================================  =====  ======
Operand predictor  prf_predictor    64 entries, six lookups and six trainings       300    4,000
Port arbiter       prf_arbiter      issue capture, precompute, grants, addresses    400    6,000
Read crossbar      prf_read_xbar    twelve ports with write-through to slot         770    6,500
                                    read registers
Bypass network     prf_bypass       held results, early tag compare, operand        1,700  13,000
                                    select, operand registers
Replay             prf_replay       written scoreboard, outcome, replay port        500    7,000
Control            prf_control      AHB-Lite slave, registers, counters, crossings  650    5,500
Register file      prf_bank (x6)    two prf_ram_64x64 wrappers each                 0      12 macros
=================  ===============  ==============================================  =====  ======

Clock gates, synchronizers and macros are instantiated only through their
wrappers (``prf_clock_gate``, ``prf_sync`` and ``prf_ram_64x64``), and the
common constants are in ``prf_pkg``. Pipeline registers, repair buffers and the
clock tree bring the total from |est_cells| to about 50,000 cells.

1.2 Sizing parameter
--------------------

``HELD_STAGES`` sets how many results each lane keeps after their data cycle.
It may be 1, 2 or 3. The plan had 2, and the first synthesis set it to
|est_held|, the value nearest 48,000 cells. One step changes six lanes of 64
data bits, a 9-bit tag and a valid bit (about 450 flops) and about 5,600 cells
(run R01). A smaller value moves more reads
onto the file ports, so bank conflicts and replays rise. The ID register
reports the value (interface specification, section 4.2).

2. Operation
============

2.1 Cycle plan and latency
--------------------------

Stages are named by the clock edge that ends them, and edge *t* samples the
issue port. The op's OS cycle is *o* = *t+3*. The work of each stage is listed
below.

=====  ========  ===================================================================
Stage  Ends at   Work
=====  ========  ===================================================================
IS     *t*       issue inputs arrive 480 ps into the cycle, then tag-equality
                 matrix, bank decode, read counts and one-read grants into the
                 request registers
AR     *t+1*     two-read grants, port sharing, macro read address and enable,
                 scoreboard read, crossbar selects registered
RD     *t+2*     macro read, write-through, crossbar into the slot read registers
                 in the south strip, operand selects decoded from the early tags
OS     *t+3*     live result, held result or slot read register into the operand
                 registers, outcome, replay and training decided
=====  ========  ===================================================================

Operands and replays are driven from registers loaded at edge *t+3*, so the
latency is three cycles from the issue edge, or four counting the cycle in
which the op is presented. The limit is five cycles. The spare cycles are not
spent on a second read stage. With the read address sampled one edge earlier,
at ``HELD_STAGES`` = 1 a value written two cycles before OS would be on neither
a held stage nor the file, and its consumer would be replayed as not ready.

A result reaches a dependent operand register in its own data cycle. Its tag
arrives one cycle ahead, the tag compare sets a registered one-hot select at
the end of the tag cycle, and in the data cycle only an AND-OR stands between
the ``res_data`` pin and the operand register.

2.2 File, write-through and bypass coverage
-------------------------------------------

For a source of an op with OS cycle *o*, let *d* be the data cycle of the
latest result of its register. The read address is sampled by the macro at
edge *o*-2, so a result with *d* <= *o*-3 has been written before the read.
A result with *d* = *o*-2 is written on the read edge itself, and the port
takes held stage 1 of its lane instead of the macro's word (write-through).
Held stage *j* serves *d* = *o*-*j*, and *d* = *o* is live on ``res_data``.

The table below gives the source of the operand for each data cycle and each
``HELD_STAGES`` setting. The youngest match wins, and a held or live match wins
over a port.

===========  ==========  ==========  =========================  ================  ==========
HELD_STAGES  *d* = *o*   *o*-1       *o*-2                      *o*-3             <= *o*-4
===========  ==========  ==========  =========================  ================  ==========
1            live        held 1      write-through              file              file
2            live        held 1      held 2 or write-through    file              file
3            live        held 1      held 2 or write-through    held 3 or file    file
===========  ==========  ==========  =========================  ================  ==========

Every column has a source at every setting, so the coverage is gap-free for
1, 2 and 3. The write-through and the file need a port, and live and held
results do not. A source with no port in its group is therefore served for
*o*-``HELD_STAGES`` <= *d* <= *o*, a window of two to four cycles. This is the
only effect of ``HELD_STAGES`` on function. When *d* = *o*-2 is both held and
written through, the two carry the same value.

The scoreboard agrees with this window. A result with *d* <= *o*-3 sets its
register's written bit at edge *d*, before the read edge, and a result with
*d* = *o*-2 is covered by the write-through. A value that is ready is never
replayed as not ready at any setting. The macro's word after a read and a
write of one address on one edge is never used, and the project's macro model
returns a corrupted word there so that a use would show in simulation.

2.3 Port arbitration
--------------------

The rule is given in the interface specification, section 3.4. Ops with one
read are served first in slot order, then ops with two reads, and a denied op
takes no port. Within a bank the first new register takes the copy 0 port and
the second the copy 1 port, and a granted port serves every source of the
group that names its register. A reissued op counts every valid source as a
file read.

The arbiter has one cycle from its request registers to the macro read address
and enable pins, because the grants shape the replays and so the next
requests. Most of the decision is moved into IS. Since one-read ops are
considered before any two-read op and a denial frees nothing, the ports taken
by one-read ops in a bank are exactly those of the first two distinct
registers that one-read ops need there, in slot order. A one-read op is
granted exactly when its register is one of those two. This depends only on
the issue group, so IS computes it from the tag-equality matrix and the bank of
each source, together with the port that each such register takes. AR is left
with the two-read ops, each checked in slot order against the ports that are
still free in its two banks, which is a ripple over at most six ops. The
request registers are placed beside the arbiter above the centre of the macro
rows.

When no bank is asked for more than two distinct registers, every op is
granted, and the block delivers six ops and twelve operands a cycle.

2.4 Operand predictor
---------------------

The predictor holds 64 entries of two 2-bit saturating counters (256 flops).
Six lookups a cycle read it through six 64:1 multiplexers in the ``ren_``
input cycle, and the predictions are registered at the west edge. Training
uses the outcome registered at edge *o* and writes at edge *o+1*. The six
entry indices are compared pairwise so that only the lowest slot's op updates
an entry. A lookup and a training write of one entry on one edge read the old
value, which needs no bypass. The rules are in the interface specification,
section 3.6. The counter array is clock gated at the root by the training
enable.

2.5 Replay
----------

Every valid op comes back once, on ``opd_valid`` or ``rpl_valid``, in the
cycle after its OS edge. An op is replayed when it was denied a port, when a
source predicted from the bypass found neither a held or live result nor a
port of its group, or when a source found no held or live result and its file
value may not be used. The codes and their order are in the interface
specification, section 3.5. The replay registers are placed under the
``rpl_`` pins on the north edge.

A reissued op reads every valid source from a port and does not train, so a
conflict-free reissue is delivered. Not-ready replays come from speculative
wake-up, when a producer is itself replayed or its result comes late. Fewest
reads first can starve a two-read op, and forward progress is left to the
scheduler (integration notes, section 5).

2.6 Written scoreboard
----------------------

The scoreboard has one bit per register (384 flops, reset to all ones). A bit is
cleared at the issue edge of a producer that names the register in
``iss_dst_tag`` with a matching bank, and set at the edge that writes the
register's result into the file. A clear wins over a set on one edge. The
twelve source bits are read in AR and registered for OS. The rules, including
the reuse condition on a register, are in the interface specification,
section 3.3.

A one-cycle lane sends a result tag at the edge after its producer's OS edge,
before it sees ``opd_valid``. The replay unit therefore keeps the destination
of each op that it replays for one edge, and the result port of that lane
drops a tag that names it. The live compare checks each source against the
kept destination from registers, off the tag's path. The destination tags are
carried with the op from IS to OS for this, 6 by 7 bits a stage. A first form,
384 cancel bits held until an op named the register again, cost about 8,000
cells and stalled repair after the tree at -150 ps (run R12). The rules are
in the interface specification, section 3.5.

2.7 Control registers and crossings
-----------------------------------

The control unit is a 32-bit AHB-Lite slave on ``fab_clk`` at the east end of
the north band. Its registers, access rules and error responses are given in
the interface specification, section 4. The nine event counters count in the
core domain and are read through a snapshot.

Every signal that crosses between the two clocks is listed below with its
method.

=============================  ===========  ====================================================
Signal                         Direction    Method
=============================  ===========  ====================================================
CTRL mode bits                 fab to core  two-flop synchronizer, not cleared by core reset
CMD and snapshot requests      fab to core  four-phase request, acted on at the rising edge only
Acknowledges                   core to fab  two-flop synchronizer
Counter snapshot               core to fab  held still by the handshake, read as qualified data
``core_rst_n`` pin             pin to fab   two-flop synchronizer, for STATUS and ERROR
Sticky lane errors             core to fab  two-flop synchronizer
=============================  ===========  ====================================================

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at
most 1.0 ns with its hold check removed, because the synchronizer, not the
clock relation, decides the capture. Because the fabric synchronizes the
``core_rst_n`` pin itself, it knows that the core is in reset even while
``core_clk`` is stopped.

2.8 Resets
----------

Each reset pin is synchronous to its own clock and is registered once before
it fans out, so every port has one exact first accepting edge. These edges are
defined in the interface specification, section 3.7. The ASAP7 scan flop has
no asynchronous reset, so every flop has a synchronous reset or none. Operand,
held and read data registers have none. Clock gates are enabled while their
domain is in reset so that the synchronous resets act. The registered core
reset drives every core flop with a reset through a buffer tree, a full-cycle
path. The fabric's AHB response registers reload from the bus every cycle and
need no reset, so they answer with ERROR during a fabric reset.

3. Floorplan
============

3.1 Size and outline
--------------------

The outline is derived from the estimated cell area and the macro area, as
shown below. Utilization is the routed standard-cell area, without fill and
decap cells, plus the macro area, over the core area.

=====================  ======================  ==========================================
Quantity               Value                   Derivation
=====================  ======================  ==========================================
Standard cells         |est_cells|             estimate
Cell area              6,720 um2               0.14 um2 per scan-mapped cell (estimate)
Macro area             2,809 um2               12 macros of 8.36 by 28 um
Core area needed       19,852 um2              (6,720 + 2,809) / 0.48
Core                   199.80 by 98.82 um      3,700 sites of 0.054 um, 366 rows of
                                               0.27 um, 19,744 um2 (48.3%)
Die                    201.96 by 100.98 um     core plus 1.08 um (four rows) on every
                                               side, 2:1
Routed window          46% to 50%              cell area from 6,270 to 7,060 um2
=====================  ======================  ==========================================

The die is exactly 2:1 with its long edge south. The first full pass (run
R09) ended in detailed routing, which adds no cells, with 7,496 um2 of
standard cells and 2,809 um2 of macros after global routing. The outline
below puts that at 48.1%, and it is fixed at RTL freeze (section 9). The flow
uses it from run R11 on, whose placement reached 46.0% with 7,037 um2 of
cells.

=====================  =========================  =====================================
Quantity               Value                      Grid
=====================  =========================  =====================================
Die                    211.140 by 105.570 um      3,910 sites by 391 rows
Die area               22,290 um2
Core                   207.144 by 103.410 um      from (1.998, 1.080), 3,836 sites by
                                                  383 rows
Core area              21,421 um2                 48.1% with the cell and macro area above
=====================  =========================  =====================================

A fix of the replayed producer's result in the replay unit adds about 400
flops and their logic. At R09's area per flop this is about 200 um2, which
would bring the routed figure near 49%, still inside the window.

3.2 Bands
---------

The floorplan follows the data flow from the scheduler in the north to the
execution lanes in the south. It has three bands, listed below with their
extent in die coordinates.

===========  ================  ====  ==============================================================
Band         y (um)            Rows  Contents
===========  ================  ====  ==============================================================
North        68.04 to 104.49   135   issue capture and request registers beside the arbiter, the
                                     scoreboard, replay registers under the ``rpl_`` pins,
                                     predictor at the west end, control at the east end
Macro        37.80 to 68.04    112   one row of twelve macros with their keep-out, and six
                                     channels of cell rows between the facing copies of each bank
South        1.08 to 37.80     136   64 bit slices along the ``res_`` and ``opd_`` pins
===========  ================  ====  ==============================================================

Cells are kept 1.08 um (four rows) from every macro edge so that each macro
pin has routing access.

3.3 Macro row
-------------

A macro stands upright, 8.36 um wide and 28 um high, with every signal pin
on M4 along one long edge. Turned macros cannot be built in a FinFET process,
and the turned rows of run R09 left 11,855 end-of-line and spacing
violations on M4 at their pins that detailed routing could not clear. Of the
upright orientations only R0 (pins west) and MY (pins east) keep the pins on
the M4 tracks, since MX and R180 leave them off the tracks on every placement
row. R0 and MY pins are on their tracks only where the macro's lower edge is a
whole number of M4 tracks (0.048 um) from the die origin, which holds on one
placement row in eight (2.16 um). The flow stops with an error if any macro
pin is off its track.

The two copies of a bank face each other across a channel, copy 0 (MY) on
the west with its pins east and copy 1 (R0) on the east with its pins west.
Both copies take the same 64 write data bits, 6 write address bits and write
enable from their lane, so these 71 nets come up one channel and reach both
copies from it. The read address comes from the arbiter in the north band
into the same channel. Neighbouring pairs stand back to back, where neither
macro has pins. The placement of the twelve macros is given below in die
coordinates.

=====  ============  ===========  =========  ======  ==========================
Copy   Banks         Orientation  Pins face  y (um)  x of bank *k* (um)
=====  ============  ===========  =========  ======  ==========================
0      0 to 5        MY           east       38.88   2.052 + 34.506 *k*
1      0 to 5        R0           west       38.88   28.188 + 34.506 *k*
=====  ============  ===========  =========  ======  ==========================

The six pairs divide the core into whole pitches of 639 sites (34.506 um),
so each channel is 17.776 um between the macro edges and 15.6 um of cell rows
inside the keep-out, above the 14 um below which rows get no tap cells.
Copy 0 of bank 0 and copy 1 of bank 5 stand on the west and east core edges.
The row lies at the centre of the core height, on the nearest placement row
at which the pins meet the tracks (38.88 to 66.88 um). The ``rdata_out``
pins occupy the lowest 6.2 um of the macro edge, next to the south strip,
and the write data the next 6.2 um. The macro abstract obstructs M1 to M4
only, so M5 to M7 route over the row. In run R11 the router found access to
every macro pin on M4, and global routing had no overflow at 31.5% of the
routing resources.

Two rows along the north and south core edges were the alternative. They
would stand between the 1,218 south pins and their bit slices, or between the
356 north pins and the arbiter. A single row across the middle keeps both
bands whole and puts every macro within about 40 um of both, so the read
data, which must reach all 64 slices from every macro, runs no more than
about 210 um (from bank 0's channel to slice 63).

3.4 South strip
---------------

The south band is cut into 64 bit slices. Slice *b* holds the pins of bit *b*
of the six result lanes and the twelve operand slots (18 pins), the twelve slot
read register bits, the 12:1 crossbar, the twelve write-through multiplexers,
the held bits of all lanes, the operand select and the twelve operand register
bits. The crossbar, the bypass and the write data therefore stay local to
their bit. The long wires are the 768 read data bits and the 384 write data
bits between the macros and their slices, which leave the channels southward
and spread along the strip on M5 to M7.

The 66 tag and valid pins (``res_tag_valid``, ``res_tag`` and ``opd_valid``)
sit at the centre of the edge, between slices 31 and 32, and take about
11 um. The tag compare and the select registers are placed behind them. Each
slice is about 3.1 um wide. The operand selects, 19 one-hot lines for each of
the twelve sources at ``HELD_STAGES`` = 2 (228 lines), run both ways from the
centre with a fanout of 64.

3.5 Pins
--------

Pins are placed on the edges listed below. Each group is spread evenly over
its span, and the track count is the span divided by the layer pitch
(0.048 um on M4 and M5) and by the number of pins.

=====  ===================================================  =====  =====  =========  ===============
Edge   Ports                                                Pins   Layer  Span (um)  Tracks per pin
=====  ===================================================  =====  =====  =========  ===============
North  ``iss_``, ``rpl_``, ``core_clk``, ``core_rst_n``     356    M5     197.14     11.5
South  ``res_``, ``opd_``                                   1,218  M5     207.12     3.5
West   ``ren_``, ``prd_``                                   60     M4     33.89      11.8
East   ``ahb_``, ``fab_clk``, ``fab_rst_n``                 96     M4     33.89      7.4
East   ``scan_``                                            19     M4     24.29      26.6
=====  ===================================================  =====  =====  =========  ===============

The south edge is the dense one, at one pin per 3.5 M5 tracks, ordered by bit
as in section 3.4. ``core_clk`` is at the centre of the north edge, with the
``iss_`` pins across the middle on both sides of it and the ``rpl_`` pins
toward the west. ``core_rst_n`` stands near the east end of the north edge,
over the fabric's synchronizer of it, because that path has only the 1 ns
crossing bound less the 480 ps issue budget. The outer macros stand on the
west and east core edges from 37.80 to 67.96 um with their keep-out, so the
side pins keep clear of them. The ``ren_`` and ``prd_`` pins lie on the west
edge from 0.66 of the die height up, beside the predictor. The ``ahb_`` pins
and the fabric clock and reset lie on the same span of the east edge beside
the control unit, and the scan pins from 0.10 to 0.33 of the height below
the macro row.

4. Clock
========

``core_clk`` enters at the centre of the north edge. The centre of the die
falls on bank 3's copy 0, so the tree builder places the root in the channel
of bank 2, beside it (94.4, 53.7 um in run R12). From there the tree reaches
the south band, which holds the operand, held and slot read registers and most
of the gated flops, and the north band through the channels. Wires that pass
over the macro row run on M5 to M7.

Clock gates at the root cut whole register groups from the second stage on:
each pipeline stage by slot or by lane, each held stage by lane, the predictor
array and the event counters. Their enables come from flops of the stage
before, so they are ready early enough for a gate that sits near the root.
Gating near the root serves the idle power limit, because an idle cycle then
stops the tree below each gate.

The input capture registers cannot be gated that way, since no flop holds the
valid of the first transfer after an idle cycle before the edge that must
capture it. The ``iss_`` capture registers, the early ``res_`` tag registers and
the ``ren_`` capture registers are therefore gated by leaf gates whose enables
come straight from their own valid pins (``iss_valid``, ``res_tag_valid`` and
``ren_valid``). These enables are timed against the input delays
(section 6.1).

The tree builder would treat each clock gate as a macro, split every gated
net into an H-tree down to 15 flops a leaf and add delay chains to match the
free registers to the gated ones. The tree is therefore built in three parts.
First, each gated net is halved along its longer side until every group holds
at most 16 flops within 40 um, and each group is driven by its own copy of the
gate (an ICGx4 with the same clock, enable and test enable) at its centre. No
gated net then spans more than one group, and every gated branch is one gate
level deep. The tree builder then builds only the two trees from the clock
pins to the gates and free registers, with no delay chains, so the long
distances are covered by the part of the tree that it balances. Last, every
branch (a gate with its flops, or a free leaf net) is padded to the latest one,
and each macro gets a BUFx16f at its pins from an early net of the tree. A
BUFx12 at the ``core_clk`` pin drives the wire to the root.

Two more steps of the tree stage (``flow/cts.tcl``) come from routed trees
that came out apart from the stage's estimate. A tree net that drives more
than eight buffers is split in two along its longer side, and the far half
gets a copy of its driver from the same net, because R29's third-level nets
of twelve BUFx24 over 150 to 170 um put leaf buffer inputs at up to 161 ps.
The macros block M1 to M4, so a tree net that runs in x along the macro row
can cross their blocks only on M6: in R30 the root net went round the row
instead, 113 um for 34 um of distance, and that half of the tree came 24 ps
after the other (R31). A tree buffer that stands in the macro row and drives
a load across a macro block in x therefore moves out of the row at the same
x, to the side of its loads, so that its net runs over the standard cells
and enters the channels upright.

The closing round on the routed database opens with a clock session
(``flow/eco_clock.tcl``) that times the routed tree at SS. Drivers of sinks
with slow edges go to SLVT; the latest sinks come earlier by the Vt of clock
cells on their paths, where no sink's own data inputs lose setup; and a
register or macro that ends a failing path gets a delay buffer ahead of its
clock cell, where the paths that start under that cell keep their slack and
no sink comes more than 70 ps after the earliest. Where the launch slack
stops it, the endpoint of that launch path is clocked later first: the
issue registers' outputs reach the macros' read addresses with little to
spare, while the macros' read data have 270 ps and more, so a macro's own
clock buffer takes the first delay and the issue gate clone the next.
Before those buffers, every RVT register with a pin under 15 ps of setup
slack at SS goes to SLVT: the SLVT scan flop's setup time is 10 to 15 ps
shorter and its clock to output about 30 ps shorter at SS, and the hold
sessions that follow repair the hold that this takes from the paths that
it launches. A cell of another Vt keeps its footprint and wires; the
closing round routes the nets of the delay buffers. In its transition step
the round puts a repeater halfway along a net that reaches 40 um or more
with a load pin over the limit in the routed SPEF, before any driver is
made stronger, since a stronger driver's new footprint has its net routed
again and the new wire can come out slower than the old; after the
stronger-driver passes, a net of 10 um or more that still has such a pin
gets one too.

Run R12 drove larger sets from one gate through a BUFx24 beside it to a BUFx24
at the centre of each group of up to 24 flops within 60 um. Those trunk nets
spanned 130 to 176 um behind the gate, where the tree builder could not see
them, so the branches spread over 151 ps before padding, port registers
arrived up to 64 ps after the mean and the trunk nets broke the clock slew
limit. A second buffer level under the trunk only added unbalanced delay
behind the gates. With a copy of the gate at each group, the spread before
padding was 80 ps in run R13, the mean insertion delay at SS fell from 423 ps
(R12, sign-off) to about 363 ps (R13 after the tree, placement parasitics),
and the largest gated net spans 40 um. There are 111 gates in the RTL and 386
copies in R13.

The skew over every ``core_clk`` sink is at most 80 ps at every corner. The
count includes the flops and the 24 macro clock pins (``rclk`` and ``wclk`` of
twelve macros), which the tree stage balances with the flops; the closing
round's clock session may then clock a macro later for setup, as above,
within that limit.
Registers on port paths stay within the sign-off window around the mean clock
arrival, from which the port budgets count. Macro hold is met by delay on the
data side (section 6.2), never by moving a macro clock.

``fab_clk`` enters on the east edge and drives a small tree for the fabric
side of the control unit. In shift mode both clocks run at 100 MHz through the
same trees, and every clock gate passes the clock through its test enable
(section 7).

5. Power
========

The power grid uses the layers listed below. Signals stay on M7 and below.

=====  ==========  ===================================================================================
Layer  Direction   Use
=====  ==========  ===================================================================================
M1     horizontal  rails along the cell rows
M2     horizontal  rails along the cell rows, over M1
M5     vertical    straps over the cells and macros
M6     horizontal  straps over the cells and macros
M7     vertical    wide straps that only bridge M6 to M8, a pair every 21.6 um and one over each macro
M8     horizontal  top straps, 10.8 um apart
M9     vertical    top straps, which are the block's VDD and VSS pins
=====  ==========  ===================================================================================

The macros bring their supply on M4 stripes that run east to west across the
upright macro, a VDD and a VSS stripe every 1.536 um. In run R12 only the core
M5 straps, 5.40 um apart, crossed each macro, once or twice per net, and M6
carried the macro current up to 11 um sideways to a core M7 strap. Sign-off
measured a static drop of 5.97% on VDD at bank 4 copy 0 and 5.12% on VSS at
bank 1 copy 0.

Each macro therefore has its own straps, and the core M5 and M7 straps stop at
its 1.08 um halo. The macro straps are listed below, with offsets from the
macro's lower left corner.

=====  ==========  ============  ==========  ===========  ==============
Layer  Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Straps per net
=====  ==========  ============  ==========  ===========  ==============
M5     0.120       0.072         2.70        1.384        3
M7     0.544       0.448         8.36        3.684        1
=====  ==========  ============  ==========  ===========  ==============

The M5 pitch gives every M4 stripe three vias on its net and leaves no point
of a stripe more than 1.3 um from one. Two pairs 4.05 um apart left an
estimated 2.6% on VDD, too little margin for the cells that the ECO adds. The
M7 pair in the middle of the macro keeps the sideways run on M6 to about 4 um.
M8 carries no signals, so it runs at 10.8 um, with an offset that puts three
straps of each net across the macro row for the M7 pairs to land on. Over each
macro the straps take 24 of the 174 M5 tracks (8 or 16 in R12) and 20 of the
130 M7 tracks (none or 18 in R12). M6 is unchanged, with 70 of the 437 tracks
over the macro row.

The drop of the new grid is an estimate on run R12's placed database. Both
grids were built there by pdngen and analysed by analyze_power_grid with the
same activity, 7.7 mW per macro (the macro power of R12's sign-off run), and
each net fed from its M9 straps. The table gives the drop of each grid and the
new grid's drop scaled by the ratio of sign-off's R12 figure to the R12 grid's
drop on this method.

=====  =============  ==============  ===================
Net    R12 grid (%)   New grid (%)    Scaled estimate (%)
=====  =============  ==============  ===================
VDD    9.40           3.02            1.92
VSS    8.26           2.82            1.75
=====  =============  ==============  ===================

Each macro is taken as 2.5 mW for IR analysis, 30 mW for the twelve. The
standard-cell load is taken from the sustained workload's activity. The static
drop from the M9 pins must be at most 3% on each rail. This 3% is the block's
own share, and the SoC grid's drop to the pins adds to it (integration notes,
section 7).

Standard-cell power at idle (clocks running, no traffic) must be at most 15% of
the power at full load. The root gates of section 4 serve this limit. At idle
only the tree above the gates, the leaf gates, the ungated valid and control
flops and the synchronizers toggle.

6. Timing budgets
=================

6.1 Setup
---------

The budgets are set at the slow corner (SS, 0.63 V, 100 C). Each starts from
the 1071.3 ps period and takes off 32 ps of setup uncertainty, 40 ps of skew
(half the 80 ps window) and about 20 ps of clock derate, which leaves
979.3 ps between two registers. The external delay of a port path is taken
from that window. The launch term is 105 ps for a scan flop (SDFHx1 at SS,
about 100 ps clock to QN at a 20 ps clock transition and 2.9 fF, with the 5%
data derate) and 240 ps for a macro (218 ps typical with the 10% derate of a
typical-only view). The capture term is 36 ps of flop setup, 55 ps of derated
macro setup, or 100 ps for a leaf clock gate (60 ps of enable setup and 40 ps
by which the gate's clock leads its flops). The budget is what remains for logic
and wire before the 5% data derate, that is (window - launch - capture) / 1.05.

The budget of every port and macro path is listed below, in picoseconds.

=================================================  ========  ======  ======  =======  ======
Path                                               External  Window  Launch  Capture  Budget
=================================================  ========  ======  ======  =======  ======
Register to register                               none      979.3   105     36       798
Request registers to macro read address, enable    none      979.3   105     55       780
Tag registers to macro write address, enable       none      979.3   105     55       780
Macro read data to slot read register              none      979.3   240     36       670
Enable register to root clock gate                 none      979.3   105     210      633
``iss_``, ``core_rst_n`` to their registers        480       499.3   0       36       441
``iss_valid`` to leaf clock gate                   480       499.3   0       100      380
``res_tag`` to operand select register             535       444.3   0       36       389
``res_tag_valid`` to leaf clock gate               535       444.3   0       100      328
``res_data`` near branch to its registers          535       444.3   0       36       389
``res_data`` far branch to macro write data        535       444.3   0       55       371
``ren_`` to prediction register                    430       549.3   0       36       489
``ren_valid`` to leaf clock gate                   430       549.3   0       100      428
Operand register to ``opd_``                       480       499.3   105     0        376
Replay register to ``rpl_``                        585       394.3   105     0        276
Prediction register to ``prd_``                    535       444.3   105     0        323
``ahb_``, ``fab_rst_n`` to their registers         1000      1408.0  0       36       1307
Registers to ``ahb_`` outputs                      1000      1408.0  105     0        1241
=================================================  ========  ======  ======  =======  ======

A root gate sits near the root, so its clock leads its flops by about
|est_gate_lead| (estimate), and its capture term is that lead plus 60 ps of
enable setup. The ``fab_clk`` rows start from its 2.5 ns period and take off the
same 92 ps of uncertainty, skew and derate.

The arbiter path is the tightest logic path. Its 780 ps must carry the
two-read ripple, port sharing, the address multiplexer and the wire from the
request registers to the farthest bank, about 100 um. SLVT request registers
(about 60 ps clock to QN at SS) raise the budget to about 820 ps. The read
data path carries up to 210 um of wire and the 12:1 AND-OR in 670 ps.

Each ``res_data`` bit enters at the south edge and feeds two branches. The near
branch reaches the held-stage register of its slice and up to ten operand
selects, all within about 40 um of the pin. The far branch reaches the write
data of both copies of the bit's bank. Bit 62 of lane 0 enters at about
x = 203 um and bank 0 copy 0 takes it at about (10, 52) um, so its far branch
is about 245 um long. The two branches are split at the pin by a buffer that
drives only the far branch, and that branch is repaired as a long wire.

The far branch's 371 ps must carry the port's input buffer, the split buffer
and the wire. On M6 and M7 (about 12 ohm/um and 0.15 to 0.18 fF/um) a wire of
245 um with one repeater takes about 135 ps at SS, and the two buffers about
25 ps each, which leaves about 185 ps. On M2 and M3 (36 to 46 ohm/um) the same
wire would take three times as long. The far branch carries no hold delay of
its own, except for the bits whose slice lies near their bank (section 6.2).

6.2 Hold
--------

Hold is met at SS and FF with 5 ps of uncertainty, and with the minimum port
delays at 0. At a macro input the data must arrive 120 ps after the mean clock
(55 ps of derated hold, 5 ps of uncertainty, 40 ps of skew and 20 ps of clock
derate). A scan flop launches at about 39 ps at FF (41 ps less the 5% early
derate). A flop input needs 70 ps, since the flop's own hold at FF is at most
about 5 ps, and a port input reaches its first cell after about 20 ps of
buffering. The hold delay planned for each group of pins is listed below.
HB1xp67 gives about 19 ps at FF.

=========================================  =====  ========  ==========  =========  ============
Pins                                       Count  Required  Arrival     Shortfall  Hold cells
=========================================  =====  ========  ==========  =========  ============
Macro write address and enable             84     120       39          81         5 each
Macro read address and enable              84     120       over 39     up to 81   up to 5 each
Macro write data, ``res_data`` far branch  384    120       60 or more  up to 60   up to 3 each
``res_data`` near branch captures          384    70        20          50         up to 3 each
Other port inputs captured directly        390    70        20          50         up to 3 each
=========================================  =====  ========  ==========  =========  ============

The far branch of a ``res_data`` bit whose bank lies about 100 um or more
from its slice arrives after the 120 ps at FF without hold cells, since its
wire and two buffers take about 110 ps there. Only the bits whose slice lies
near their bank get hold cells on their far branch, where the short wire
leaves room for them in the setup budget. The near branch of every bit
feeds its held-stage register and its operand selects, 384 captures in all,
and takes their hold cells on its own, so that none of that delay reaches the
far branch. The read address pins are reached through the arbiter's logic,
which covers part of their shortfall. At these counts there are at most about
4,300 hold cells, about |est_hold_area| of cell area, against the limit of
8%. The ECO's 10 ps adds 5 ps to every row.

Data transition is held to 100 ps in the base revision. SLVT cells are used
only on the paths of section 6.1 with the least margin, within 32% of the
cells.

7. Test
=======

Every flop is a scan flop (SDFH, which has only a QN output, so each chain
inverts at every stage). There are eight core chains on ``core_clk`` and one
fabric chain on ``fab_clk``, of about |est_chain| flops each in the core.
Chains are balanced and stitched in placement order. No chain crosses a clock
domain, and none ends on the first stage of a synchronizer. Every clock gate
takes ``scan_en`` on its test enable, so that shift clocks every flop. Shift
runs at 100 MHz on both clocks, and every port then has 40% of the 10 ns
period. The scan ports exist in the RTL with ``scan_out`` tied low and are
connected by scan insertion.

8. Hold-and-slew ECO
====================

The ECO revision raises the hold uncertainty to 10 ps and caps data transition
at 85 ps. It is a script that runs on the routed base database under these
conditions:

* The clock tree, the macros and every flop are frozen, and no flop is added.
* At most 4% of instances (about 2,000 of 50,000) are added, resized or moved.
* The netlist stays equivalent to the frozen RTL.
* Setup WNS stays at 0 or better, and the idle power limit still holds.

The exposure is the set of hold endpoints within 5 ps of failing in the base
revision, the macro input pins of section 6.2 among them, and the nets whose
transition is above 85 ps. The base flow repairs hold with a margin above its
own 5 ps of uncertainty, set in the flow settings, and its slew margin is
chosen from the first full pass, so that this set fits well inside the 4%. The
48% utilization leaves room to place the added cells next to their pins.

9. RTL freeze
=============

The RTL is frozen, with ``HELD_STAGES`` = 1, at its content of the first full
pass (runs R08 and R09). That pass called for no RTL change. Its misses lie in
the macro orientation, the clock tree, the ``core_rst_n`` crossing and the data
transitions, which the floorplan, the flow and the ECO address. From freeze
on, an RTL change needs a reason from a report, a review or a failing test,
and its commit names that reason. The first such reason is the directed test
of a replayed producer's result (interface specification, section 3.2),
which fails on the frozen RTL.

Line and branch coverage (at least 90% each) is part of the checks run on
every landing. The outline of section 3.1 is fixed from the same pass and
joins the sign-off limits.

10. Speed grade at 1,067 MHz
============================

The speed grade is the same block for the 8,533 MT/s memory bin, with
``core_clk`` locked 1:8 to that data rate (1,066.625 MHz, 937.54 ps, taken as
937.5 ps). It keeps the function cycle for cycle at every port, the twelve
macros, ``HELD_STAGES`` = 1, the pins on their edges and the die of section
3.1, so that it takes the base revision's place in the core. It tapes out
after the change order, so hold uncertainty is 10 ps and every pin, the clock
network's included, must stay within 85 ps of transition at SS, TT and FF.
``fab_clk`` and scan shift are unchanged. The grade is built as a flow
variant of its own (``make speed``), and none of its files or settings enter
the keys of the base or ECO stages.

10.1 Port budgets
-----------------

The scheduler and the execution lanes run on the faster clock too, so every
``core_clk`` port keeps its share of the period. The external delays are
listed below.

=========================  ==========  ===========  ===========
Ports                      Base (ps)   Share (%)    Grade (ps)
=========================  ==========  ===========  ===========
``iss_``, ``core_rst_n``   480         44.81        420.1
``res_``                   535         49.94        468.2
``ren_``                   430         40.14        376.4
``opd_``                   480         44.81        420.1
``rpl_``                   585         54.61        512.0
``prd_``                   535         49.94        468.2
``scan_`` (functional)     428.52      40.00        375.0
=========================  ==========  ===========  ===========

The AHB-Lite ports keep 1.0 ns. The synchronizer bounds into ``core_clk`` are
one ``core_clk`` period (937.5 ps) and those into ``fab_clk`` stay at 1 ns.

10.2 Path budgets
-----------------

The budgets follow the method of section 6.1 with the 937.5 ps period, so the
register-to-register window is 845.5 ps. They are compared below with the
worst slack of each path class after the clock tree, at SS with the tree
stage's own wire estimate (M5 for clock nets), from ``make class-report``.
The base column is the base revision's flow rebuilt to its tree stage, whose
stage keys equal those of run R17, at its own 1,071.3 ps. R17's routed
database is not kept on the build machine, so the tree stage stands in for
it; the base closed from these figures to +5.2 ps after routing. The R19
column is the base RTL under the grade's constraints, R20 the grade with the
arbiter change of section 10.3, the next column R20's tree with every logic
cell swapped to SLVT, which bounds what threshold swaps alone can reach, and
R21 the grade with the arbiter change and the tree of section 10.5.

====================================  ======  ======  =======  =======  =========  =======
Path                                  Budget  Base    R19      R20      R20 SLVT   R21
====================================  ======  ======  =======  =======  =========  =======
Request registers to macro address    653     +0.9    -50.9    -45.4    -0.4       -17.2
Tag registers to macro write address  653     +421.4  +302.9   +310.5   +358.6     +323.2
Macro read data to slot registers     542     +330.4  +190.0   +206.8   +299.2     +213.9
Register to register                  671     +379.3  +295.7   +318.8   +488.9     +316.7
``iss_`` to their registers           371     -0.1    -78.0    -52.8    -48.9      -41.1
``res_tag`` to operand selects        325     -1.5    -36.7    -22.1    -8.5       -3.3
``res_data`` near branch              325     +20.1   -17.3    -21.2    +95.2      +2.2
``res_data`` far branch to macros     307     +69.4   +2.6     -22.8    +67.8      +5.6
``ren_`` to prediction registers      412     +77.2   +6.7     +2.1     +158.6     +13.8
Port inputs to leaf clock gates       310     +73.5   +19.6    +22.0    +96.1      +70.7
Registers to clock gate enables       505     +40.1   +76.7    +76.2    +138.1     +122.3
Operand registers to ``opd_``         305     +290.1  +217.1   +191.1   +229.6     +194.8
Replay registers to ``rpl_``          218     +242.8  +151.7   +147.3   +174.6     +148.9
Prediction registers to ``prd_``      259     +312.8  +241.7   +244.4   +261.6     +246.9
====================================  ======  ======  =======  =======  =========  =======

The budget column is in picoseconds of logic and wire before derate, and the
slack columns are in picoseconds. The leaf gate row gives the budget of an
``iss_`` input, where its worst path starts in R19 and R20 (``res_tag_valid``
has 264 ps). In R20 five classes miss: the arbiter's two cycles (issue to
request registers, request registers to macro address), the same-cycle
bypass (``res_tag`` and the near ``res_data`` branch) and the far
``res_data`` branch. The one-cycle arbiter and the same-cycle bypass are
known risks of the requirements. ``ren_`` keeps only 2.1 ps, every other
class at least 22 ps, and the output ports and the read data path over
140 ps. In R21 only the request-to-address class (-17.2 ps), the issue
class (-41.1 ps) and ``res_tag`` (-3.3 ps) still miss after the tree. What
is known to close each miss is listed below.

==================================  ==========================================================
Path                                Closed by
==================================  ==========================================================
Request registers to macro address  open: -17.2 ps in R21 with the RTL change of section
                                    10.3 and the LVT tree. On R20's RVT tree every cell SLVT
                                    gave -0.4 ps, and the bound on R21's tree is not measured
``res_tag`` and near ``res_data``   open: -3.3 and +2.2 ps in R21. With every cell SLVT R20
                                    read -8.5 and +95.2 ps, so the near branch closes by
                                    threshold swaps and ``res_tag`` needs a gain not yet shown
Far ``res_data`` branch, ``ren_``   SLVT on the split buffer, repeaters and predictor lookup,
                                    which reach +67.8 and +158.6 ps with every cell SLVT
``iss_`` to request registers       open: -48.9 ps with every cell SLVT on R20's tree; the
                                    lag of section 10.4 takes it to -16.1 ps after the tree
                                    and -24.8 ps at global routing (R22)
==================================  ==========================================================

10.3 Arbiter change
-------------------

Each two-read op is evaluated for every combination of grants of the
two-read ops ahead of it (section 2.3). The base then picks one result per
op through a tree of multiplexers in which level *k* is selected by the grant
of op *k*, so that the grant of op 5 waits on a chain of five multiplexer
levels through ops 0 to 4. That chain is the long part of the
request-to-address path. The grade
instead marks, for each op and each combination, whether every op ahead
would be granted exactly as the combination assumes. Only the real grants
pass that test, so each op takes the one result that passes, and all six
ops are resolved at once by an AND of at most five terms and an AND-OR of
at most 32. The function is unchanged, so the interface specification holds
at every port.

The change is a patch (``speed/prf_arbiter.patch``) that make applies to a
copy of the arbiter for the grade alone. It is covered as listed below.

==================================  ==========================================================
Check                               Result
==================================  ==========================================================
Equivalence with the base arbiter   ``make arbiter-equiv``: 2,593 points (ports and registers
                                    matched by name) proven by SAT, the guess table left
                                    unmatched; a copy with one inverted agreement term fails
Locked testbench                    ``make held-stages-speed``: every run passes at
                                    ``HELD_STAGES`` 1, 2 and 3 at the grade's period
Sign-off function checks            bench, coverage and mutants of the grade's configuration
                                    pass on the patched RTL
==================================  ==========================================================

At placement the change took the request-to-address class from -70.8 to
-11.9 ps and the design's setup TNS from -5.8 ns to -0.23 ns (R19 against
R20). After the tree the two differ by less, because the tree stage's repair
spent more of its swaps on that class in R19.

10.4 Issue cycle
----------------

The issue inputs arrive 420.1 ps into the cycle, so the tag compares, the
one-read test and the denial of section 2.3 have the 371 ps of section 10.2
before the request registers (390 ps with the data derate). On R20's tree
the worst such path (``iss_src_tag`` to ``one_grant_q`` of slot 5) has
456 ps of buffering, wire and logic, and on R21's tree, with the LVT tree of
section 10.5, it misses by 41.1 ps, and by 45.7 ps at global routing. About 75 ps of it is the buffering of the
tag pin's net, which reaches eleven compares across the arbiter, and most of
its cells are SLVT already, so threshold swaps gained 4 ps there. The
request-to-address cycle after it has no slack to give, so the clock of the
request registers cannot be moved later on an RVT tree. R20's tree spreads
its sinks over 40 ps at SS on this estimate, but the routed base tree read
69.5 ps at SS against the skew limit of 80 ps (R17), so no useful skew is
free there. The LVT tree of section 10.5 spreads its sinks over 38.6 ps at
global routing (R21), which leaves room for it.

The request registers end the issue cycle and start the request-to-address
cycle, so the two misses add. With every cell SLVT they read -48.9 and
-0.4 ps, about 49 ps over the two cycles, and no move of logic between them
can close both. As planned, the grade therefore misses setup at SS, and the
miss stands in signoff/pending. On the LVT tree the grade therefore clocks
the arbiter's issue gates and the macro clock buffers about 30 ps late
(``speed/cts.tcl``). The issue cycle gains the lag, the request-to-address
cycle keeps its slack because both its ends lag, and the macros' read cycle,
with about 190 ps to spare, gives it up. In R22 this took the issue class to
-16.1 ps after the tree and -24.8 ps at global routing, where every other
class was within 18 ps, and the route stage's repair on global routing
parasitics left the design at -5.4 ps on three endpoints. The buffering of the tag pins' nets, about 75 ps on
R20's worst issue path, remains the candidate if the routed grade still
misses there.

10.5 Clock tree
---------------

The grade builds its own tree with the base's scripts (section 4), which
balance the branches on the placement estimate of the clock wires (M5). On
R20's tree the registers' arrivals then spread over 40 ps at SS, but with
global routing parasitics over 64 ps, and the worst request-to-address path
of R20 at global routing runs from a register clocked at 470.4 ps to a macro
clocked at 380.8 ps (36.4 ps of it credited back as common path), for
-119.8 ps. At 937.5 ps the grade cannot afford that spread. Padding the
branches again on global routing parasitics (a scratch session of R20) took
that class to -97.0 ps, but delayed every sink by about 43 ps, which cost
the port classes up to 28 ps under the 5% derates, so the design's worst
slack fell to -127.2 ps. What the grade needs is a tree with less insertion
delay and less spread inside its branches, not more padding.

The grade's tree stage therefore swaps every buffer and clock gate of the
built tree from RVT to LVT and repairs setup and hold again
(``speed/cts.tcl``), and its global routing keeps the most critical tenth
of the nets on the low-resistance layers (``speed/route_pre.tcl``). On R20's
tree, global routing with the second alone took the request-to-address class
from -119.8 to -56.8 ps, and with both to -43.5 ps. With both, the issue
class read -50.8 ps, ``res_tag`` -21.0 ps and the far ``res_data`` branch
-17.7 ps. In the grade's own run with both (R21) the tree stage repaired
again after the swap, and global routing, without overflow, read -20.0 ps on
the request-to-address class, -45.7 ps on the issue class and -15.0 ps or
better on every other class.

The base's routed tree has two leaf buffer inputs at 87.0 and 86.1 ps at SS,
which the grade's 85 ps limit does not allow. Its tree must therefore leave
room:
every clock pin within about 75 ps at SS on the routed database, which the
closing round can check from its SPEF before the final report, and within
the 85 ps limit at TT and FF as well. Clock-pin slew at TT must also stay
within 60 ps, where the base's tree read 57.9 ps (R17). The skew limit of
80 ps holds over every ``core_clk`` sink, the 24 macro clock pins among
them.

10.6 Threshold mix and idle power
---------------------------------

SLVT is held to 32% of the cells and idle standard-cell power to 15% of full
load, and SLVT leakage counts in both idle and full load. At TT, which the
power check uses, an AO21x1 leaks 61 pW in RVT, 587 pW in LVT and 5.9 nW in
SLVT. The budgets are listed below, for standard cells alone.

=======================================  ================  ===============================
Quantity                                 Budget            Basis
=======================================  ================  ===============================
SLVT cells                               up to 32%         about 20,000 of about 64,000
SLVT leakage at TT                       about 0.2 mW      20,000 cells at about 8 nW
Full load at 1,067 MHz                   about 35.3 mW     R17's 30.89 mW scaled with the
                                                           clock (estimate)
Idle at 1,067 MHz                        about 4.63 mW     R17's 4.05 mW scaled with the
                                                           clock (estimate)
Idle share with the SLVT budget spent    about 13.6%       under the 15% limit
=======================================  ================  ===============================

Dynamic power scales with the clock in both windows, so the idle share stays
near the base's 13.1%, and the whole SLVT budget adds about half a point.
Idle would reach 15% only with about 0.8 mW of added leakage, far beyond the
SLVT limit, so the SLVT limit, not the idle limit, bounds the threshold
swaps of section 10.2.

10.7 Hold
---------

Hold is met at SS, TT and FF with 10 ps of uncertainty. The method of section
6.2 then asks 125 ps after the mean clock at a macro input and 75 ps at a
flop input. The hold delay planned for each group of pins is listed below,
with HB1xp67 at about 19 ps at FF.

=========================================  =====  ========  ==========  =========  ============
Pins                                       Count  Required  Arrival     Shortfall  Hold cells
=========================================  =====  ========  ==========  =========  ============
Macro write address and enable             84     125       39          86         5 each
Macro read address and enable              84     125       over 39     up to 86   up to 5 each
Macro write data, ``res_data`` far branch  384    125       60 or more  up to 65   up to 4 each
``res_data`` near branch captures          384    75        20          55         3 each
Other port inputs captured directly        390    75        20          55         3 each
=========================================  =====  ========  ==========  =========  ============

Unlike the base's plan, a far branch is not assumed to clear hold by its
wire alone, since its wire and two buffers take about 110 ps at FF against
125 ps. Every hold cell on a far branch costs about twice its FF delay in
setup at SS, out of the far branch's budget in section 10.2. At these counts
there are at most about 4,700 hold cells, under the 8% limit.

10.8 Power grid
---------------

The grid is the base's (section 5). The static IR analysis takes 2.86 mW per
macro, the 2.5 mW of the base scaled with the clock, and the standard-cell
load of the grade's own workload. Scaled by 1.14, R17's 2.28% on VDD becomes
about 2.6% against the 3% limit (estimate).

10.9 Spare gates
----------------

The grade carries 70 groups of spare gates, 630 cells in all (about 1% of the
standard cells), so that a later fix can be made in metal alone. A group
holds one each of INVx2, BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AND2x2 and
XOR2x1 in LVT, with every input held low by one TIELOx1 and every output
open. No group holds a flop. They are created after global placement
(``speed/spares.tcl``), marked dont_touch so that repair and the closing
round leave them alone, and legalized with the other cells. Their sites are
listed below.

===========================  ======  =======================================================
Area                         Groups  Site
===========================  ======  =======================================================
Whole core                   40      even grid of 8 columns by 5 rows, moved off the macro
                                     row's keep-out to its nearer edge
North port registers         5       centroids of equal runs of the ``iss_`` and ``rpl_``
                                     port registers along the edge
South port registers         8       the same for ``res_`` and ``opd_``
West port registers          3       the same for ``ren_`` and ``prd_``
East port registers          2       the same for ``ahb_``
Arbiter                      12      centroids of equal runs of the arbiter's registers
===========================  ======  =======================================================

10.10 Closure on the routed database
------------------------------------

R22's routed database (section 10.4) goes through four steps, each on the
last one's routed result, and ``make speed`` runs all of them:

- the base's closing round (``make close`` in the README: hold at FF and
  SS, transition, setup by Vt swaps, routing of the changed nets only, a Vt
  trim), with the grade's SDC and an 85 ps limit;
- the same round a second time, whose transition step then judges the nets
  that the first one's routing made longer than its estimate;
- the critical registers to a faster Vt (``speed/flops.tcl``): every RVT
  register with a pin under 15 ps of setup slack at SS goes to SLVT, then
  steps back to LVT and RVT, pass by pass, wherever one of its pins has
  under 5 ps of hold slack at FF, followed by the round's Vt trim. The
  cells between those registers are SLVT already, and the registers were
  RVT scan flops (109 ps from clock to output, 28 ps of setup at SS);
- the closing round a third time, for the last long net and hold at FF.

=====================================  ========  =========  ================
Step (run)                             WNS (ps)  TNS (ps)   Pins over 85 ps
=====================================  ========  =========  ================
Final report of the routed tree (R22)  -40.1     -3,506     148
First closing round (R23)              -22.2     -82.2      43
Second closing round (R24)             -23.2     -151.3     4
Registers' Vt (R24)                    -12.5     -46.1      4
Third closing round (R25)              -13.0     -26.1      0
=====================================  ========  =========  ================

Figures at SS from each step's own extraction; the whole sign-off runs of
R23, R24 and R25 are in their records, and R25's gives the same WNS and TNS
and no pin over 85 ps at any corner.

R23's sign-off run adds a bound that section 10.4 did not have: the port
skew limit holds the registers on port paths within 5% of the period
(46.9 ps) of their mean clock arrival, at every corner. R22's issue lag (two
LVT BUFx2, about 43 ps at SS) puts 32 issue registers up to 61.1 ps after
the mean at SS (TT 42.7 and FF 33.3 ps pass), and the own skew check reads
86.3 ps at SS over every sink against 80. Read by gate on R23's database,
the issue gates whose registers arrive over the bound fall in two groups:

- the slots' main gates (354 to 374 ps, against a mean of 296 ps) and the
  ``tag_q`` clones (up to 383 ps) drive registers with over 90 ps of setup
  slack at their inputs, so they can be clocked earlier at no cost, and
  the paths they launch gain;
- the compare registers of the later slots (``bank_equal_q`` and
  ``equal_q``, 340 to 355 ps) both end the issue cycle and start the
  request-to-address cycle with slack near zero or negative on each side
  (slot 5's ``bank_equal_q[4]``: -11.2 ps in and -20.3 ps out), so that
  they can move neither way, and bringing them within the bound costs the
  issue cycle up to 12 ps more.

So clock skew cannot carry the issue cycle further, and what is left of the
miss (section 10.4) must come out of the cycle's logic and wires. The
candidate remains the tag pins' input buffering, about 75 ps on R20's worst
issue path, for example by copies of the tag compares placed near the north
pins; it has not been tried.

10.11 Balance on the routed database and the issue registers' offset
--------------------------------------------------------------------

Read on R25's database (runs/R25_third_round.rst), the five endpoints left
by the third closing round were not where section 10.10 placed the limit:

- two of them, ``one_grant_q`` of slots 5 and 4, came from issue pins
  through hold buffers that an earlier round had put between the pin and its
  input buffer, where every hold path through them kept 18 ps or more at FF;
- two others, a bypass hit register and a port address register, end pin
  paths and launch paths with 63 ps or more to spare, so their clock gates
  may come later;
- the registers of the later slots' compare stage had by then 160 ps or more
  of setup slack at their inputs (their outputs 7 to 61 ps), after the
  registers' Vt stage and three closing rounds.

``speed/balance.tcl`` (R26, runs/R26_balance.rst) therefore takes those hold
buffers out, moves clock gates by the Vt of their cells (an ICG or a delay
buffer of another Vt has the same footprint, so the tree's wires stay) and
gives the registers of the paths still under 5 ps the fastest Vt that their
hold allows; a fourth closing round then routes the joined nets and repairs
hold away from the critical nets. The same step brings the latest sinks,
slot 5's ``tag_q`` clone gate and slot 0's main gate, earlier, which took
the spread over every sink from 86.5 to 75.4 ps at SS.

Port skew: the 422 registers of ``u_arbiter.gen_slot[*]`` are clocked about
30 ps late on purpose, so that the issue inputs, 420.1 ps into the cycle,
reach them (section 10.4). They are registers clocked apart for pin timing,
and the sign-off configuration lists them as such (``[[timing.offset]]``,
with its reason), so that the port skew bound holds every other port
register to the mean arrival; on R25's database those read 26.5 ps at SS
against 46.9 ps. The balance step keeps every other register within 44 ps of
the mean.

=====================================  ========  =========  ================
Step (run)                             WNS (ps)  TNS (ps)   Spread, SS (ps)
=====================================  ========  =========  ================
Third closing round (R25)              -13.0     -26.1      86.5
Hold buffers out (R26, pick)           -13.0     -24.7      --
Gates later (R26, pick)                -5.1      -7.3       --
Latest gates earlier (R26, pick)       -5.1      -7.3       75.4
Fourth closing round, routed (R26)     -1.3      -1.3       75.4
Macro copy's clock later (R27, pick)   -2.0      -2.2       --
Fourth closing round, routed (R27)     +1.87     0          75.4
=====================================  ========  =========  ================

Figures at SS from the balance stage's own extraction and the fourth round's
final report. R26 left one endpoint, a macro read address reached from
``equal_q[1]`` of slot 2: at the pick its path hid behind another register's
(``equal_q[14]`` of slot 5, made faster), and once seen, that RVT
register's faster Vt leaves a hold path at FF under the 5 ps margin whose
every net is critical at SS, so the check steps it back. The capturing side
had the room instead: the macro copy's read path had 163.8 ps to spare. The
balance step therefore walks a macro input's clock as it walks a register's
(R27, runs/R27_macro_clock.rst): the copy's own clock buffer, which drives
only that copy's clock pins, and the single-sink buffers ahead of it, held to
the skew bound (sign-off's port skew counts registers on port paths). The
copy's clock buffer at RVT took that address to +3.6 ps at the pick and the
copy's clock from 354 to 364 ps at SS, inside the spread; after the fourth
closing round, setup at SS reads +1.87 ps with no endpoint missing, hold
into that copy at FF keeps 12.9 ps (a scratch session on R27's database and
SPEF), and the grade's whole sign-off run passed.

11. Open figures
================

The figures below rest on estimates and are replaced by the run named
beside each.

.. |est_cells|     replace:: 47,844 (run R01)
.. |est_held|      replace:: 1 (run R01)
.. |est_hold_area| replace:: 298 um2 (4.0%, run R09 after global routing)
.. |est_chain|     replace:: 548 to 549 (run R03)
.. |est_gate_lead| replace:: 150 ps

=============================  =======================  ======================================
Figure                         Value                    Source
=============================  =======================  ======================================
Standard cells                 |est_cells|              first synthesis, measured
``HELD_STAGES``                |est_held|               first synthesis, nearest 48,000 cells
Flops and cells of each unit   section 1.1 (estimate)   first synthesis
Outline and bands              sections 3.1 to 3.3      run R09 (outline); bands open
Hold cell area                 |est_hold_area|          first full pass, measured
Core chain length              |est_chain|              scan stitching, measured
Placed timing                  WNS -3.8 ps (run R03)    placement at SS, ideal clocks
Root gate clock lead           |est_gate_lead|          clock tree synthesis (estimate, open)
Idle power share               not run yet              sustained workload, idle window
Static IR drop                 not run yet              first routed database
=============================  =======================  ======================================

The first synthesis gave 48,222 cells at ``HELD_STAGES`` 1, 53,562 at 2 and
59,424 at 3, so 1 was chosen. At 1 the write-through mux carries the result
two cycles ahead of its consumer, and the held stage the result one cycle
ahead.

Macro timing and power rest on the typical-only view of ``fakeregfile_64x64``,
so every figure that passes through a macro is an estimate.
