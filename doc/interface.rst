=====================================
Glaslyn-PRF interface specification
=====================================

1. Overview
===========

Glaslyn-PRF (level ``glaslyn_prf``) is the integer physical register file and
operand-delivery block of one performance core. Every cycle it accepts up to
six issued micro-ops from the scheduler, each with up to two 9-bit source tags,
and three cycles after the issue edge it either delivers the op's operands to
the execution lanes or returns the op to the scheduler for replay. The 384
physical registers are held in six banks of 64 entries, one bank per result
lane, and each bank is two copies of a 64-word, 64-bit 1R1W macro. Results that
are too young for the file are served from a bypass network that holds the
last ``HELD_STAGES`` results of every lane.

This document states what is seen at the ports and registers, cycle by cycle,
and is the reference for the testbench and the reference model.

1.1 Conventions
---------------

A cycle is the clock period that ends at a rising edge of its clock. Cycle
*n* ends at edge *n*, and an input presented in cycle *n* is sampled at edge
*n*. An output that is driven from a register loaded at edge *n* is visible
in cycle *n+1*.

Bit *j* of a per-op field belongs to op slot *j*. Source *s* (0 or 1) of op
*i* is source index 2\ *i*\ +\ *s*. A field of width *w* per op or per source
occupies bits [*w*\ ·\ *x*\ +\ *w*\ -1 : *w*\ ·\ *x*] for slot or source *x*.
Slots 0 to 3 carry ALU ops and slots 4 and 5 address ops. Result lane *k*
(0 to 5) belongs to op slot *k*.

A register tag is 9 bits. Tag bits [8:6] give the bank and bits [5:0] the
entry. Bank *k* holds exactly the registers that result lane *k* writes. A tag
whose bank field is 6 or 7 names no register. A source with such a tag never
hits the bypass and its file value is never used, so its op is never
delivered. The arbiter treats banks 6 and 7 as banks of two ports that read no
macro and are not counted in CNT_GRANTS. As a result or a destination such a
tag counts as wrong-bank.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The block has two clocks, asynchronous to each other, and one synchronous
reset for each.

=============  =====  ========  =========================================================
Port           Dir    Width     Description
=============  =====  ========  =========================================================
core_clk       in     1         Core clock, 933.375 MHz (period 1.0713 ns)
core_rst_n     in     1         Core reset, active low, synchronous to core_clk
fab_clk        in     1         Fabric clock, 400 MHz (period 2.5 ns)
fab_rst_n      in     1         Fabric reset (HRESETn), active low, synchronous to fab_clk
scan_en        in     1         Scan shift enable, 0 in functional mode
scan_in        in     9         Scan chain inputs (chains 0 to 7 core, 8 fabric)
scan_out       out    9         Scan chain outputs, tied low until scan insertion
=============  =====  ========  =========================================================

2.2 Issue port (north edge)
---------------------------

The issue port carries one issue group per cycle. All its fields are sampled
at the same core_clk edge. Fields of a slot whose ``iss_valid`` bit is low are
ignored.

================  =====  =====  ===========================================================
Port              Dir    Width  Description
================  =====  =====  ===========================================================
iss_valid         in     6      Op valid, per slot
iss_id            in     48     Op ID, 8 bits per slot, returned unchanged
iss_reissue       in     6      Op is a reissue of a replayed op, per slot
iss_src_valid     in     12     Source valid, per source
iss_src_tag       in     108    Source register tag, 9 bits per source
iss_src_bypass    in     12     Source predicted from the bypass, per source
iss_dst_valid     in     6      Op writes a destination register, per slot
iss_dst_tag       in     54     Destination register tag, 9 bits per slot
iss_pidx          in     36     Predictor entry of the op, 6 bits per slot
================  =====  =====  ===========================================================

2.3 Result port (south edge)
----------------------------

Each of the six result lanes presents its tag one cycle ahead of its data.
A lane may carry a new result in every cycle.

================  =====  =====  ===========================================================
Port              Dir    Width  Description
================  =====  =====  ===========================================================
res_tag_valid     in     6      Result valid in this cycle, per lane (tag cycle *c*)
res_tag           in     54     Result register tag, 9 bits per lane (tag cycle *c*)
res_data          in     384    Result value, 64 bits per lane (data cycle *c+1*)
================  =====  =====  ===========================================================

2.4 Operand and replay ports
----------------------------

Every valid issued op returns exactly once, on the operand port or on the
replay port of its own slot, in the same cycle. Both are driven from
registers.

================  =====  =====  ===========================================================
Port              Dir    Width  Description
================  =====  =====  ===========================================================
opd_valid         out    6      Op delivered, per slot (south edge)
opd_data          out    768    Operand value, 64 bits per source (south edge)
rpl_valid         out    6      Op replayed, per slot (north edge)
rpl_id            out    48     ID of the replayed op, 8 bits per slot (north edge)
rpl_cause         out    12     Replay cause, 2 bits per slot (north edge)
================  =====  =====  ===========================================================

2.5 Rename lookup port (west edge)
----------------------------------

The rename stage looks up the operand predictor with up to six entries a
cycle.

================  =====  =====  ===========================================================
Port              Dir    Width  Description
================  =====  =====  ===========================================================
ren_valid         in     6      Lookup valid, per slot
ren_pidx          in     36     Predictor entry, 6 bits per slot
prd_valid         out    6      Prediction valid, per slot
prd_bypass        out    12     Source predicted from the bypass, per source
================  =====  =====  ===========================================================

2.6 AHB-Lite port (east edge)
-----------------------------

The control port is a 32-bit AHB-Lite slave on fab_clk, with the signal names
of the AMBA AHB-Lite protocol behind the prefix ``ahb_``.

================  =====  =====  ===========================================================
Port              Dir    Width  Description
================  =====  =====  ===========================================================
ahb_hsel          in     1      Slave select
ahb_haddr         in     12     Byte address
ahb_htrans        in     2      Transfer type
ahb_hwrite        in     1      Write
ahb_hsize         in     3      Transfer size, only 3'b010 (word) is supported
ahb_hburst        in     3      Burst type, not used
ahb_hprot         in     4      Protection, not used
ahb_hmastlock     in     1      Locked transfer, not used
ahb_hwdata        in     32     Write data
ahb_hready        in     1      Previous transfer complete
ahb_hrdata        out    32     Read data
ahb_hreadyout     out    1      Transfer done
ahb_hresp         out    1      Transfer response, 1 for ERROR
================  =====  =====  ===========================================================

3. Operation
============

3.1 Pipeline and latency
------------------------

An op presented on the issue port in cycle *t* passes four stages, named by
the edge that ends them. Its outcome is visible on ``opd_`` or ``rpl_`` in
cycle *t+4*, which is three cycles after the issue edge.

=====  =========  ============================================================
Stage  Ends at    Work
=====  =========  ============================================================
IS     edge t     issue sampled into the request registers
AR     edge t+1   port arbitration, macro read address sampled, scoreboard read
RD     edge t+2   macro read, write-through, crossbar into the slot read registers
OS     edge t+3   operand select into the operand registers, outcome decided
=====  =========  ============================================================

The OS cycle of the op is *o* = *t+3*. The block never stalls the scheduler,
and a new issue group is accepted in every cycle.

3.2 Results, the file and the bypass
------------------------------------

A result on lane *k* with ``res_tag_valid[k]`` high in tag cycle *c* has its
value on ``res_data`` in data cycle *d* = *c+1*. The value is written into
both copies of bank *k*, at entry ``res_tag[5:0]`` of the lane, at edge *d*.
At the same edge it enters held stage 1 of lane *k*, and each later edge moves
it one held stage further, up to stage ``HELD_STAGES``. A register is in held
stage *j* during cycle *d+j*.

A result whose tag bank (``res_tag[8:6]`` of lane *k*) differs from *k* is a
wrong-bank result. It is neither written, held nor forwarded. It sets the
sticky error bit of lane *k* in STATUS and is counted as a protocol error.

A result of the right bank on lane *k* is dropped when its tag is sampled at
the edge after an op of slot *k* with that destination was replayed
(section 3.5). It is neither written, held nor forwarded, sets no written bit
and is not a protocol error, and ``res_data`` in the following cycle is
ignored.

For a source of an op with OS cycle *o*, the value of its register is found
from the result with the largest data cycle *d* on the register's lane whose
tag names it, as follows.

================================  ===========================================================
Data cycle of the latest result   Source of the operand
================================  ===========================================================
*d* = *o*                         live, from ``res_data`` in cycle *o*
*o*-HELD_STAGES <= *d* < *o*      held stage *o-d*
*d* = *o*-2                       write-through into the slot read register (a port is needed)
*d* <= *o*-3                      the file (a port is needed)
================================  ===========================================================

A live or held match is a bypass hit. The youngest matching result wins, and a
bypass hit always wins over the file. When *d* = *o*-2 is also held
(HELD_STAGES >= 2), the held stage and the write-through carry the same
value.

The read address of a port is sampled by the macro at edge *o*-2, which is
also the write edge of a result with *d* = *o*-2. The macro's read value is
then not used. A port whose read address equals the write address of its
bank's lane on that edge, while that lane writes (a valid result of the
right bank that is not dropped), takes the value from held stage 1 of that
lane in RD (write-through). At HELD_STAGES 2 and 3 held stage 2 covers the
same result and wins, so the write-through value reaches an operand only at
HELD_STAGES 1.

3.3 Written scoreboard
----------------------

The block keeps one written bit for each of the 384 registers. All bits are
set by reset, because every register's file value is architecturally valid
after reset, if unknown.

* A bit is cleared at edge *t* when a valid op in slot *i* has
  ``iss_dst_valid[i]`` high and ``iss_dst_tag`` of slot *i* names it, with its
  bank equal to *i*.
* A bit is set at edge *d* when a result of its register is written.
* When a set and a clear of one bit fall on one edge, the clear wins.

A destination tag whose bank differs from its slot is a wrong-bank destination.
It is counted as a protocol error and clears no bit.

A file value (from a port) is used only when the register's bit was set in
cycle *o*-2, before the read address edge, or when the write-through supplied
it.

A result of a register must leave the held stages before the register is
named again by a new producer. The scheduler's register allocation provides
this, since a register is freed long after its last result.

3.4 Port arbitration
--------------------

A source needs a file read when it is valid and either its op is a reissue or
``iss_src_bypass`` is low. The read count of an op is the number of distinct
registers that its sources need from the file (0, 1 or 2). The twelve ports
are granted in AR as follows.

1. Ops with a read count of 0 are granted.
2. Ops with a read count of 1 are considered in slot order, then ops with a
   read count of 2 in slot order.
3. An op is granted when every register that it needs is either already on a
   granted port or can take a free port of its bank. A denied op takes no
   port.
4. Within a bank the first new register takes the copy 0 port and the second
   the copy 1 port.
5. A granted port serves every source of the same issue group that names its
   register, of any op and with any prediction.

The outcome of two sources of one op that name one register is one read. The
outcome of one register named by several ops of a group is one port, shared
by all of them. When no bank is asked for more than two distinct registers,
every op is granted.

Fewest reads first can starve a two-read op under a steady stream of one-read
ops in its bank. Forward progress is the scheduler's duty, for example by
issuing an op that has been replayed twice in a group where no other op needs
a file read in a bank that it reads.

3.5 Outcome
-----------

In OS every valid op is either delivered or replayed. Each valid source of a
granted op is resolved in this order: a bypass hit; else its register's port,
if the group has one, provided the file value may be used (section 3.3); else
the source fails. A granted op whose valid sources all resolve is delivered.
Otherwise the op is replayed with the first cause that applies.

=====  =============  ==============================================================
Code   Cause          Condition
=====  =============  ==============================================================
2'b01  port denied    the op was denied in AR
2'b10  bypass miss    a source predicted from the bypass found no bypass hit and no port of its group
2'b11  not ready      a source found no bypass hit, and its port's file value may not be used
=====  =============  ==============================================================

For a delivered op, ``opd_valid`` is high and ``opd_data`` of each valid source
carries its operand. The operand register of an invalid source, and both
operand registers of an op that is not delivered, keep their previous value.
For a replayed op ``rpl_valid`` is high and ``rpl_id`` and ``rpl_cause`` are
set. ``rpl_id`` and ``rpl_cause`` of a slot keep their previous value when
``rpl_valid`` is low. IDs are returned as received and need not be unique.

The cause does not name the source that failed. After a "not ready" replay
the scheduler reissues the op only once the tags of all its sources whose
producers are pending have been seen on ``res_tag``. The block itself does not
check this.

A one-cycle lane must drive the result tag of its op 535 ps after the op's OS
edge *o*, before ``opd_valid`` can reach it, so that tag is sampled at edge
*o+1* even when the op was replayed at *o*. The block keeps the destination of
a replayed op for that one edge.

* At edge *o*, for each slot *i* whose op is replayed there, for any cause,
  with ``iss_dst_valid[i]`` high and ``iss_dst_tag`` of slot *i* in bank *i*,
  the destination entry is kept for the next edge. A core reset clears it.
* A result tag on lane *k* sampled at edge *o+1*, with bank *k* and the entry
  kept for slot *k*, is dropped (section 3.2).

A tag sampled at any other edge is taken, even when it names the destination
of a replayed op, and its value is written, held and forwarded as any other
result. Lane *k* can rely on the drop only for a tag sampled at edge *o+1* of
an op replayed in slot *k*. A lane with a longer latency sees ``opd_valid``
before its tag is due, and must not send the tag of a replayed op.

3.6 Operand predictor
---------------------

The predictor has 64 entries, each with one 2-bit saturating counter for
source 0 and one for source 1. A counter predicts the bypass when it is 2 or
3. All counters reset to 1.

A lookup with ``ren_valid[i]`` high in cycle *c* gives ``prd_valid[i]`` high
and ``prd_bypass`` of sources 2\ *i* and 2\ *i*\ +1 in cycle *c+1*. While
CTRL.pred_enable is 0, ``prd_bypass`` is 0. ``prd_bypass`` of a slot whose
``prd_valid`` bit is low is 0.

In OS cycle *o*, every valid source of every valid op that is not a reissue
trains the counter of entry ``iss_pidx`` and of its source position: up when
the source had a bypass hit, down otherwise, whether the op is delivered or
replayed, and whatever its prediction was. The update is written at edge
*o+1*. When several ops of one group that train name one entry, only the
lowest slot's op among them updates it, and a counter whose source is invalid
in that op is unchanged.
A lookup sampled at edge *o+1* reads the value before the update.
Training runs whatever the value of CTRL.pred_enable.

3.7 Resets
----------

Each reset pin is registered once in its own domain. The exact edges are
given below.

**Core reset.** core_rst_n must stay low for at least four fab_clk cycles
(10 ns), so that the fabric side always sees a core reset. A shorter pulse
resets the core domain, but a counter read or CMD write in progress may then
complete with another transfer's acknowledge, and its outcome is undefined.
Let edge *a* be the first core_clk edge at which core_rst_n is sampled low, and edge *r* the first at which it is sampled high again.
Issue inputs and result tags sampled at edges *a* to *r*, and lookups sampled
at edges *a+1* to *r*, are dropped, and those sampled at edge *r+1* and later
are accepted. Edge *a* otherwise acts as usual. It writes the data of a result
whose tag was sampled before it, and in cycle *a+1* the ports show the ops
whose OS edge is *a* and the lookups sampled at edge *a*. ``opd_valid``,
``rpl_valid`` and ``prd_valid`` are cleared at edge *a+1*, so they are low
from cycle *a+2* until ops issued after the release come out. Ops in flight are dropped
without replay. The predictor, the held results, the scoreboard, the kept
destinations, the sticky errors and the event counters return to their reset
values. The macros are not written. The mode bits seen by the core are not
disturbed by a core reset. ``rpl_id``,
``rpl_cause`` and ``opd_data`` have no reset. They keep their value through a
core reset and are unknown until first loaded.

**Fabric reset.** Let edge *e* be the first fab_clk edge at which fab_rst_n
is sampled low, and edge *f* the first at which it is sampled high again. The
registered fabric reset acts at edges *e+1* to *f*. The first address phase
accepted is the one sampled at edge *f+1*. A selected transfer whose address
phase is sampled at edges *e+1* to *f*, or that is still waiting with
``ahb_hreadyout`` low in cycle *e+1*, ends with an ERROR response. A transfer
that completes at edge *e+1* keeps its response. Otherwise ``ahb_hreadyout``
is high from edge *e+2* on. CTRL returns to its reset value at edge *e+1*, and
the core sees the reset values of the mode bits two to three core cycles after
that edge. A fabric reset fires no command.

4. Control registers
====================

4.1 Access rules
----------------

Only word transfers (``ahb_hsize`` = 3'b010) to word-aligned addresses are
supported. A transfer is selected when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high at an edge. IDLE and BUSY transfers get a
zero-wait OKAY. An ERROR response takes two cycles, the first with
``ahb_hreadyout`` low, as AHB-Lite requires. The following transfers get
ERROR. The first three kinds and an ERROR without a wait have no effect, and
section 4.3 gives the effect of the others.

* a size other than a word, or an unaligned address;
* an address above 0x030;
* a write to ID, STATUS or a counter;
* a counter read or a CMD write while the fabric sees the core domain in
  reset (STATUS.core_reset);
* a counter read or a CMD write that has waited 16 fab_clk cycles without an
  acknowledge from the core domain.

Reads of CTRL, CMD, ID and STATUS and writes of CTRL complete with no wait
state.
Counter reads and CMD writes wait for a four-phase handshake with the core
domain and typically take 4 to 7 fab_clk cycles.

4.2 Register map
----------------

The registers are listed below by byte offset.

======  ===============  ======  ============================================================================
Offset  Name             Access  Contents
======  ===============  ======  ============================================================================
0x000   ID               RO      0x4750_0100 + HELD_STAGES
0x004   CTRL             RW      bit 0 pred_enable (reset 1), bit 1 count_enable (reset 1)
0x008   CMD              WO      bit 0 clear predictor, bit 1 clear counters; reads 0
0x00C   STATUS           RO      bit 0 core_reset, bit 1 command busy (a CMD request or its acknowledge is up), bits [13:8] wrong-bank result per lane
0x010   CNT_ISSUED       RO      valid ops accepted
0x014   CNT_DELIVERED    RO      ops delivered
0x018   CNT_DENIED       RO      replays with cause port denied
0x01C   CNT_BYPASS_MISS  RO      replays with cause bypass miss
0x020   CNT_NOT_READY    RO      replays with cause not ready
0x024   CNT_OPD_BYPASS   RO      operands of delivered ops taken from a bypass hit
0x028   CNT_OPD_FILE     RO      operands of delivered ops taken from a port
0x02C   CNT_GRANTS       RO      macro read ports enabled
0x030   CNT_PROTOCOL     RO      wrong-bank results plus wrong-bank destinations
======  ===============  ======  ============================================================================

Unused bits read 0 and writes to them are ignored. The counters are 32 bits
wide, count in the core domain while CTRL.count_enable is 1, and wrap. Each
adds the number of its events in a cycle (up to 6 or 12). The sticky lane
error bits are set by a wrong-bank result on their lane and cleared by the
clear counters command and by core reset. They and the busy bit are unknown
until the core domain is first reset. A CTRL write reaches the core
through two-register synchronizers, so its effect starts two to three core
cycles after the data phase. An op issued at edge *t* is counted in
CNT_ISSUED at edge *t+2* and in CNT_GRANTS at edge *t+3*, its outcome and
operands at edge *o+1*, and a wrong-bank destination or result at the second
edge after its issue or tag edge. A snapshot taken at a core edge holds the
counts of the edges before it.

4.3 Commands and counter reads
------------------------------

A CMD write raises a request. The core domain acts on it while its
synchronized copy is up and the core's acknowledge is low, and then raises the
acknowledge, which falls when the request falls. The write completes with OKAY
once the acknowledge is seen. Clear predictor sets all counters of the
predictor to their reset value, and clear counters sets every event counter
and the sticky lane errors to 0, at the core edge that raises the
acknowledge. A write that ends OKAY has therefore taken effect, even when core_clk
stops right after that edge. A CMD write with no bit set
completes after one wait state without a handshake, or with ERROR while the
fabric sees the core domain in reset.

A counter read raises a snapshot request. When the core domain acts on it, it
copies the addressed counter into a snapshot register, which stays still until
the request falls, and acknowledges. The read returns the snapshot.

A request falls once its acknowledge is seen, and a new one is raised only
with the request low and the synchronized acknowledge low. A counter read or
CMD write that finds an earlier request or acknowledge still up waits for it,
within the same 16-cycle limit. A request stays up even after its transfer has
ended with ERROR, at the wait limit or at a fabric reset, because an
acknowledge still in flight would otherwise complete the next transfer. The
request is cleared while the fabric sees the core domain in reset, and the
acknowledge resets with the core domain. The synchronizers of both are never
reset.

Three outcomes follow, and the master must allow for them. A transfer that
ends with ERROR at the wait limit or at a fabric reset may still take effect,
when core_clk runs again or before the reset. A core reset in mid-handshake
can make the core act twice on one request, which changes nothing, because
every command and snapshot can be repeated. A command or snapshot whose
transfer ended with ERROR may act with the address or command bits of the next
transfer of its kind. Neither reset ever raises a request, so neither can
fire a command.

5. Resource collisions
======================

The outcome wherever two requests meet on one address or resource is given
below.

=======================================================================================  =============================================================
Collision                                                                                Outcome
=======================================================================================  =============================================================
Two sources of one op name one register                                                  one file read; read count 1 if both need the file
Sources of several ops of a group name one register                                      one port serves all of them (section 3.4)
A read and a write of one macro address on one edge                                      the read value is taken from held stage 1 (write-through)
Several results of one register on one lane                                              the youngest wins (live over held 1 over held 2 ...)
A register held and in the file                                                          the held value wins
Several ops of a group train one predictor entry                                         the lowest slot's op updates it
A lookup and a training write of one entry in one cycle                                  the lookup returns the value before the update
A set and a clear of one scoreboard bit on one edge                                      the clear wins
A replay at edge *o* and a result tag of its destination                                 the tag is dropped at edge *o+1* on the op's own lane, taken at any other edge (section 3.5)
A counter read and a counter increment on one core edge                                  the snapshot holds the value before the increment
A counter read or CMD write with core_clk stopped                                        ERROR after 16 fab_clk cycles of wait
A counter read or CMD write with the core in reset                                       ERROR, without a wait
A CMD write and an earlier command not yet acknowledged                                  the write waits for it within the 16-cycle limit (section 4.3)
A core reset during a counter read                                                       ERROR once the fabric sees the core reset, or OKAY if the core acts again first
A fabric reset during a counter read or CMD write                                        ERROR; the command may already have acted, the reset fires none
A clear counters command and an increment on one edge                                    the counter becomes 0
A clear counters command and a wrong-bank result that sets a lane error bit on one edge  the bit becomes 0
A clear predictor and a training write or a lookup of one entry on one edge              the entry takes its reset value, and the lookup returns the value before the clear
The order of results on different lanes                                                  free; lanes are independent
=======================================================================================  =============================================================
