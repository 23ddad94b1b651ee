===========================================
Glaslyn-PRF model checking
===========================================

1. Models
=========

The replay protocol and the operand pipeline are checked in two Murphi models
under ``model/``, run by ``make model`` with Debian's rumur. Each verifier is
compiled with ``gcc -std=c11 -O2 -mcx16``, uses 4 threads and must finish
within 5 minutes. Runs write only to ``build/model/``. ``make model`` must be
run without ``-j`` to keep to 4 threads. rumur's deadlock detection is on in
every run, so a state with no enabled rule other than a self-loop is an
error.

The runs below were measured on the project machine, one run at a time.

==============================  =========  ===========  ========
Run                             States     Rules fired  Time
==============================  =========  ===========  ========
message, issue and replay       198        461          < 1 s
message, handshakes             1,133      3,149        < 1 s
pipeline, HELD_STAGES = 1       13,790     3,536,472    19 s
pipeline, HELD_STAGES = 2       16,058     4,085,328    21 s
pipeline, HELD_STAGES = 3       18,974     4,791,000    28 s
==============================  =========  ===========  ========

Three seeded faults must each make the pipeline model fail, so that a run
that checks nothing cannot pass. They are found as follows.

=====================  =============  ================================================
Seeded fault           HELD_STAGES    Property that fails
=====================  =============  ================================================
no write-through       1              not ready although the result had arrived
scoreboard ignored     2              operand is not the latest value of its register
wrong-bank forwarded   1              operand is not the latest value of its register
=====================  =============  ================================================

2. Message model
================

``model/message.m`` checks two exchanges, selected by ``SUBJECT``, because
they share no state.

Issue, result and replay. One producer and one consumer of its register are
issued, reissued and returned. Each outcome is offered only where the
interface specification allows it (denied only when not alone, bypass miss
only when not a reissue, not ready only when the producer's tag had not been
seen at issue). The scheduler reissues every replayed op with
``iss_reissue``, issues an op alone after two replays and reissues a "not
ready" op only after its source's tag. The model checks that every op returns
once and that no op is replayed more than three times.

Command and snapshot handshakes. The fabric raises a request, the core acts on
the rising edge of its synchronized copy and acknowledges, and the fabric
completes on the synchronized acknowledge. Core reset, fabric reset and
core_clk stop and start at any point. Core edges are taken to be much faster
than fabric edges, so the fabric moves only once the core domain has settled
or its clock is stopped. The model checks that an OKAY transfer was acted on
exactly once, that no request is acted on twice, that an ERROR transfer had no
effect unless a reset cut it, and that the 16-cycle limit is reached only when
the core was in reset or stopped.

3. Pipeline model
=================

``model/pipeline.m`` is a cycle model of IS, AR, RD and OS with two slots, one
bank with its two ports, the held stages of its lane, the write-through mux,
the written scoreboard and the file. Register 0 has one producer and any
number of consumers. Registers 1 and 2 are never written and serve only to put
three registers on two ports. Every edge the scheduler picks each slot's op
from a menu of 16 shapes (sources, predictions, reissue, producer) and the lane
picks no result, the producer's result or a wrong-bank result that names
register 0's entry. The producer's result may come any number of cycles late.
HELD_STAGES is set per run.

The model checks the following.

* Every delivered operand of register 0 is the value of its latest producer.
* The producer returns exactly once, at its OS edge, three cycles after issue.
* A granted op with a port is never replayed "not ready" once its source's
  result has arrived.
* A reissued op issued alone after its source's tag has been seen is
  delivered, and the producer is replayed at most twice when issued alone
  after two replays.

4. Decisions
============

The following had to be decided to write the models. Each is needed by the
RTL in the same way.

* Arbitration is a pure function of the request registers, so the model
  computes it at the issue edge and carries only the outcome.
* "No other op of its bank" is read as an empty group. An op that reads a
  register of the same bank from the file in the same group can still take a
  port.
* The write-through compare is qualified by the lane's write enable (valid,
  right bank), not by the write address alone.
* A result is held for HELD_STAGES cycles whatever other results follow, so
  results of other registers do not displace it.
* At HELD_STAGES 2 and 3 the write-through value is never used, because held
  stage 2 covers *d* = *o*-2 and a bypass hit wins. The seeded write-through
  fault is found only at HELD_STAGES = 1.
* The core acts on a request while it is up and not acknowledged. Its
  synchronizer keeps sampling during core reset, and only the acknowledge
  resets.
* A request falls only when its acknowledge is seen or while the core is seen
  in reset, so an ERROR at the wait limit or at a fabric reset leaves it up.

5. Limits
=========

The pipeline model has one bank, one lane and two slots, and the operands of
registers 1 and 2 are not checked because they never change. Ops that do not
read register 0 and are not its producer are dropped after arbitration, since
their outcome is fixed there. The predictor, the counters, the AHB decode and
the mode-bit crossings are not modelled. Forward progress is checked as a
bounded-replay invariant under the scheduler's duty, not as liveness under
fairness. The handshake model treats each synchronizer as one stage and has no
counter value, so a snapshot is checked only for being taken. The core domain
settles between two fabric edges, so an acknowledge that rises and falls
within one fabric cycle is never seen by the model's fabric. The RTL's
synchronizers can catch such a pulse, and the stale acknowledge of C5 was
found by a stress bench of the control unit, not by this model.

6. Counterexamples
==================

Each counterexample in section 7 is a test in the testbench.

**C1. A command acted on before a fabric reset ends with ERROR.** A CMD write
raises its request, the core acts and acknowledges, and fab_rst_n falls before
the fabric sees the acknowledge. The transfer ends with ERROR although the
command took effect. The interface specification says that an ERROR transfer
has no effect. It must say instead that a CMD write or counter read cut by a
fabric reset may have taken effect, and that the reset itself fires none.

**C2. A stale acknowledge completes the next transfer.** A request is cut by a
fabric reset after the core acknowledged. If the request falls at the reset,
the next CMD write after release sees the old acknowledge, completes with OKAY
and is never acted on. The request must stay high through the fabric reset
until its acknowledge is seen, and a new request is raised only with the
request low and the acknowledge seen low. The request must also fall while
the fabric sees the core in reset, or a core reset after the fabric reset
leaves it up for good. The interface specification, section 4.3, now says so.

**C3. A request raised during a short core reset is lost.** core_rst_n is low
for one or two core cycles, too short for the fabric to see. A CMD write
starts, the core's edge register samples the rising request while in reset
and does not act, and no acknowledge comes. Resetting the edge register
instead would act twice on a request already acted on before the reset. The
core now acts on the level of an unacknowledged request, so the request is
acted on once the short reset ends. A request acted on before a core reset may
be acted on again after it, which every command and snapshot allows. The
testbench then showed that the second acknowledge of such a pair can complete
the next transfer, when the reset is too short for the fabric to see it. The
interface specification therefore requires core_rst_n to stay low for at least
four fab_clk cycles, which lets the fabric clear its request before the core
leaves reset.

**C5. A stale acknowledge after a stopped core_clk.** core_clk stops after the
core's synchronizer has taken a request. The transfer ends with ERROR at the
wait limit and its request falls. When core_clk starts again the core acts and
acknowledges, and that acknowledge completes the next counter read, which
returns the wrong counter with OKAY. The request now stays up after an ERROR
at the wait limit too, until its acknowledge is seen.

**C4 (seeded). Write-through removed at HELD_STAGES = 1.** A producer's tag in
cycle *c* and a consumer issued in cycle *c*\ +1 with its source from the file
give *d* = *o*-2. Without the write-through the op is replayed "not ready".

7. Tests
========

The sequences below are in core_clk cycles unless marked, with *f* the fabric
edge of the first accepted address phase after a fabric reset.

==== ===========================================================================================
Case Sequence
==== ===========================================================================================
C1   Stop no clock. Write CMD = 2 (clear counters) with events counted first. When STATUS.busy is
     seen, or one fab_clk cycle after the core acts, drive fab_rst_n low for two fab_clk cycles.
     Expect ERROR, counters cleared, and a second clear only if a new CMD write is made.
C2   As C1, then a CMD write = 1 (clear predictor) in the address phase at edge *f*+1 after
     training moved a counter off 1. Expect the write to wait for its own acknowledge and the
     predictor to read back its reset predictions, never an OKAY without the clear.
C3   Drive core_rst_n low for exactly one core_clk cycle while a counter read starts in the same
     fab_clk cycle. Expect OKAY, or ERROR if STATUS.core_reset was seen, then a counter read at
     the next transfer with OKAY and the right counter.
C5   Start a counter read of CNT_NOT_READY and stop core_clk two core cycles later. Expect ERROR
     after 16 wait cycles. Start core_clk, then at once read CNT_ISSUED. Expect OKAY with the
     value of CNT_ISSUED.
C4   HELD_STAGES = 1. Cycle 0: res_tag_valid[0] with tag 0x005, and issue slot 0 with source
     tag 0x005, iss_src_bypass 0. Cycle 1: res_data of lane 0. Expect opd_valid[0] in cycle 4
     with the result value, and no replay.
==== ===========================================================================================
