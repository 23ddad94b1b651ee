=========================
Glaslyn-PRF design review
=========================

1. Findings
===========

Before design work began, the plan was checked against the statement of work
by reviewers who had no part in it. They worked concrete cases through it
cycle by cycle, recomputed its areas, pin counts and timing budgets, and kept
only the faults that they could show with a failing case. The plan was then
fixed. Section numbers below refer to the Glaslyn-PRF design specification
(DS) and the Glaslyn-PRF interface specification (IS).

Each finding is listed below with its failing case, its severity, the fix and
the test or run that covers it. Testbench runs are those of
``tb/glaslyn_prf_tb.sv``, selected by plusarg, and the Murphi models run by
``make model``. A cover marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - An op is replayed because a source predicted from the bypass missed it.
       It is reissued at least five cycles later with the same prediction and
       misses again, every time, unless another op of its group reads the
       register. A denied op whose predicted source did hit also trains its
       counter up, and then misses on reissue.
     - Serious
     - New input ``iss_reissue``. A reissued op reads every valid source
       through a port unless it hits the bypass, and it does not train
       (IS 3.4, 3.6).
     - ``+test=replay``, and forward progress in
       ``model/message.m``
   * - O2
     - A producer is denied at OS. Its consumer, woken speculatively and issued
       one cycle later with the source predicted from the file, is granted,
       reads the old value of the register and is delivered. A late result
       does the same.
     - Serious
     - New inputs ``iss_dst_valid`` and ``iss_dst_tag``, and a written
       scoreboard cleared at the producer's issue and set at its file write.
       A source with no held or live result whose register was not written
       before the read edge replays the op as not ready (IS 3.3, 3.5).
     - ``+test=replay``, and the data property in
       ``model/pipeline.m``
   * - O3
     - With every clock gate enabled from a flop, the first ``iss_``,
       ``res_`` tag or ``ren_`` transfer after an idle cycle finds its capture
       registers gated off. The op never returns, and the result is neither
       written nor held.
     - Serious
     - The capture registers get leaf clock gates enabled from their own valid
       pins, timed against the input delays. Root gating starts at the second
       stage (DS 4).
     - ``+test=edges``, and idle power from the windows of
       ``+test=workload`` by ``scripts/idle_power.py`` (not yet run on a
       routed design)
   * - O4
     - At ``HELD_STAGES`` = 1, a value whose data cycle is two cycles before
       OS is written on the read address edge, and the one held stage covers
       only the cycle after. A correctly predicted, conflict-free op is
       replayed.
     - Moderate
     - A 2:1 write-through multiplexer on each port takes held stage 1 when
       the read address equals the lane's write address on that edge
       (IS 3.2, DS 2.2).
     - ``+test=replay``, ``tests/test_held_stages.sh`` at 1, 2
       and 3, and ``model/pipeline.m`` at each setting
   * - E1
     - With an asynchronous core reset behind a two-flop synchronizer, the
       block leaves reset one or two edges after the scheduler. An op or
       result sent in that gap is ignored, so the op never returns and a later
       read gets a stale word.
     - Serious
     - ``core_rst_n`` is synchronous to ``core_clk``, released with the
       scheduler, timed under the issue budget and registered once. The first
       accepting edge is specified exactly (IS 3.7).
     - ``+test=core_reset``
   * - E2
     - During a reset of the fabric side alone, an AHB write completes with
       OKAY and is lost. After a release through a synchronizer, the first
       writes are dropped.
     - Serious
     - ``fab_rst_n`` is synchronous to ``fab_clk`` under the AHB budget. A
       selected transfer during the reset gets ERROR from response registers
       that need no reset (IS 3.7).
     - ``+test=fab_reset``
   * - E3
     - A fabric reset clears a toggle-synchronized command and so fires a
       counter or predictor clear in mid-traffic, and a core reset fires one
       on release. Mode synchronizers cleared by the core reset run the first
       ops after it under the wrong mode.
     - Serious
     - Commands are four-phase requests acted on at the rising edge only. The
       mode synchronizers are not cleared by the core reset. A CMD write
       while the core is in reset gets ERROR (IS 3.7, 4.3).
     - ``+test=core_reset`` and ``+test=fab_reset``
   * - E4
     - A counter read with ``core_clk`` stopped and the core in reset waits
       for an acknowledge that never comes, and AHB-Lite has no time-out, so
       the fabric hangs.
     - Serious
     - The fabric synchronizes the ``core_rst_n`` pin itself for STATUS and
       the ERROR decision, and a wait of 16 ``fab_clk`` cycles ends with
       ERROR (IS 4.1).
     - ``+test=ahb``
   * - E5
     - A result on lane 4 carrying a bank 2 tag matches a bank 2 source live
       and hides the correct held value, so two ops in a row see different
       values of one register. Nothing counts the fault.
     - Moderate
     - Every tag match is qualified by bank. A wrong-bank result is dropped
       everywhere, sets a sticky lane error and is counted (IS 3.2, 4.2).
     - ``+test=edges``
   * - B1
     - Macro clock pins placed 50 ps ahead of the mean, with flops up to
       40 ps behind it, put 90 ps between a macro and a flop that it talks to,
       over the 80 ps skew limit.
     - Serious
     - The macro clock pins are balanced with the flops, and skew is counted
       over every ``core_clk`` sink. The root moves south of the macro rows,
       because the die centre falls on a macro (DS 4).
     - ``scripts/physical_checks.py`` over all ``core_clk`` sinks at every
       corner after the tree (written, not yet run on a built tree)
   * - B2
     - The one-cycle arbiter was given 860 ps, but with the 5% data derate,
       40 ps of skew, the clock derate, the 50 ps macro clock offset and about
       200 um of wire to the far banks it has about 785 ps.
     - Serious
     - No macro clock offset. One-read grants are computed in IS, so only the
       two-read ripple is left in AR, and the request registers sit beside
       the arbiter. The budgets are restated with skew and derates (DS 2.3,
       6.1).
     - Placed timing of the request-to-macro-address path at SS, run R03
       (-3.8 ps with ideal clocks)
   * - B3
     - Write address and enable come straight from flops, about 55 ps after
       the clock, against 55 ps of derated macro hold plus uncertainty and
       skew. They fail hold by 15 to 40 ps at SS and FF and silently write
       the wrong entry.
     - Moderate
     - Hold delay is budgeted on the macro address and enable pins, and these
       pins are part of the ECO's exposure (DS 6.2, 8).
     - FF hold at the macro pins in the first full pass (planned), and
       the hold-buffer area in ``scripts/physical_checks.py``

2. Checks found sound
=====================

The checks below found no fault, and are covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Cover
   * - Bypass and file coverage at ``HELD_STAGES`` = 2, back-to-back results
       on one lane, two sources naming one register, the arbitration rule, and
       the three-cycle latency
     - ``+test=random`` and ``+test=workload``
   * - Die and core size at 48%, pin density of the south edge, width of the
       macro rows, and the arithmetic of the port budgets
     - DS 3 and 6.1, recomputed from the slow-corner library

3. Second review
================

A second reading of the plan raised four cases. Each was driven by a directed
test or checked by a run on the design as it stood after the first full pass.
The two below held, and were fixed as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A one-cycle lane must drive a result's tag 535 ps into the cycle in
       which its producer's outcome is driven, before ``opd_valid`` can reach
       it. When the producer was replayed, the tag still comes and no value
       follows. The block writes, holds and forwards that result, sets the
       written bit, and delivers its consumers instead of replaying them.
     - Serious
     - At the OS edge *o* of a replayed op whose destination is in its own
       bank, whatever the cause, the block keeps that destination entry for
       one edge. A result tag on the slot's own lane sampled at edge *o+1*
       with that entry is dropped. It is neither written, held nor
       forwarded, sets no written bit and is not a protocol error. A tag at
       any other edge is taken, so a lane that sees ``opd_valid`` before its
       tag is due must not send it. A core reset clears the kept entries.
       The block keeps one entry per slot and needs no new port (IS 3.2,
       3.5, reference model). Fixed in the RTL.
     - ``+test=replayed_result``, the case ``replayed_producer`` and the
       reference model's unit tests, which pass; the test failed on the RTL
       before the fix
   * - S2
     - The macros are turned by 90 degrees. A FinFET process cannot build a
       turned macro, and its M4 pins then stand across the M4 routing
       direction, so each via breaks the end-of-line rules against the next
       pin.
     - Serious
     - The macros stand upright, R0 and MY only, since MX and R180 put the
       pins off the M4 tracks. The two copies of a bank face each other
       across a channel in one row, and the bands and pin plan are redrawn
       (DS 3). Fixed.
     - Detailed routing of run R09, 11,855 of 11,892 violations at the macro
       pins; run R12 on upright macros, no violation after 12 iterations

The other two cases were found handled. A fabric reset during a waiting
counter read ends it with ERROR, and the next read at the first accepting
edge returns OKAY with its own counter (``+test=fab_reset_read``). A read that
follows a timed-out read waits for its own snapshot, because the request of
the timed-out read stays up until its acknowledge is seen (IS 4.3), for
``core_clk`` restarting at any offset from -3 to +3 ns
(``+test=timed_out_read``). Each of these tests fails on a slave with the
fault that the case describes.

4. Review of the changes after the first full pass
==================================================

The upright macro row and the kept destination of a replayed producer were
read against the requirements, the plan, the interface specification, the
replay, bypass and top RTL, the floorplan, pin and grid scripts and the record
of run R12. The kept destination held in every case worked: one-cycle
producers replayed at edge *o* with consumers at *o+2* and later, a two-cycle
producer, two replays of one slot on consecutive edges, a reissue, a tag for
another bank and a core reset in mid-traffic. The macro positions, channel
widths, pin tracks, south edge pin pitch and clock root agree with the plan.
One fault was found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A ``res_data`` bit feeds its slice's held-stage register and operand
       selects near its pin and the write data of both copies of its bank up
       to 245 um away (bit 62 of lane 0 to bank 0 copy 0). The plan's 371 ps
       for the far path held no wire term but about 200 ps of hold delay at
       SS, and its hold table left out the 384 near captures. In R12 hold
       repair put 67 ps on the shared net, setup failed by 35.2 ps at SS on
       the far branch and hold still failed by 13.3 ps at FF near the pin.
     - Serious
     - Each ``res_data`` net is split at its pin before placement. A buffer
       drives only the two macro pins, and repair buffers that far branch as
       a long wire, while the near branch alone takes the hold delay of the
       near captures. DS 6.1 gives the far branch's budget with its wire term
       and DS 6.2 the hold rows of both branches. Fixed in the flow.
     - Run R13: setup at SS met on 383 of the 384 bits (worst -5.6 ps) and
       hold at FF on 382 (worst -2.9 ps, two bits beside bank 5) before the
       repair stage, against -35.2 and -13.3 ps in R12. Run R14, whole
       sign-off run on the closed database (SIGNOFF PASS): setup met at SS
       and hold at SS, TT and FF on every path, so on every ``res_data``
       bit (block worst +5.2 ps setup at SS, from ``res_tag[23]``, and
       +5.0 ps hold at FF; the worst hold paths at SS and TT start at
       ``res_data`` bits, +14.1 and +9.8 ps)


5. Review of the speed grade
============================

Section 10 of the design specification (the 1,067 MHz speed grade, with its
arbiter change) was checked against the statement of work and the grade's
change request by one reviewer who had no part in it. The reviewer
recomputed the port delays and every path budget at 937.5 ps and found them
right, and worked grants through the arbiter change against the base's
selection order: for ops 0 and 2 granted and op 1 denied, both take op 3's
guess for combination 101. A random run of 400,000 cycles (43,561 with a
denial) compared the two arbiters' grants, port selects, read enables and
read addresses without a mismatch. The 70 spare groups of 630 cells were
found to meet the request. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - With every cell SLVT the issue cycle reads -48.9 ps and the
       request-to-address cycle -0.4 ps on R20's tree. The request
       registers end the one and start the other, so the two miss by about
       49 ps together, and the plan named nothing that closes them.
     - Serious
     - DS 10.4 states that the grade misses setup as planned, that the miss
       stands in signoff/pending, and that the next step must take about
       60 ps out of the two cycles, with the tag pins' buffering (about
       75 ps) as the candidate.
     - Open: runs R20 and R21, tree stage (-52.8 and -41.1 ps at SS); the
       pending row of the grade's setup
   * - G2
     - The table of what closes each miss named SLVT for the
       request-to-address class and for ``res_tag``, whose all-SLVT bounds
       are -0.4 and -8.5 ps.
     - Serious
     - DS 10.2 marks both open. Only the far ``res_data`` branch and ``ren_``
       are shown to close by threshold swaps (+67.8 and +158.6 ps).
     - Run R20, tree stage with every cell SLVT
   * - G3
     - The idle budget took the block's total power, macros included (R17's
       124.2 mW), as the standard-cell full load. With R17's standard-cell
       figures (30.89 mW full load, 4.05 mW idle) scaled to 1,067 MHz and
       0.2 mW of SLVT leakage, the idle share is about 13.6%, not 13.3%.
     - Moderate
     - DS 10.6 gives the budget for standard cells alone.
     - Planned: the idle power check on the grade's routed database
   * - G4
     - At 10 ps of hold uncertainty a macro input needs 125 ps at FF. The
       base's rule that far ``res_data`` branches beyond about 100 um need no
       hold cells fails, since their wire and two buffers take about 110 ps,
       and three HB1xp67 (57 ps) cover only 55 ps at flop inputs.
     - Moderate
     - DS 10.7 gives the grade's hold table (up to 4 cells on a far branch,
       3 on near captures, about 4,700 in all) and charges far-branch hold
       cells to its setup budget.
     - Planned: hold at SS, TT and FF on the grade's routed database
   * - G5
     - The plan left the IR load of the grade unstated, so it still read
       2.5 mW per macro where the grade's limit is 2.86 mW.
     - Moderate
     - DS 10.8 states 2.86 mW per macro and the grade's own workload, with
       an estimate of about 2.6% on VDD.
     - Planned: the ir check of the grade's sign-off run
   * - G6
     - DS 10.5 set a clock-pin target at SS only. The grade's tree is new and
       the base's read 57.9 ps at TT against 60 ps.
     - Minor
     - DS 10.5 states the 60 ps target at TT and the 85 ps cap at every
       corner.
     - Planned: the clocks and electrical checks of the grade's sign-off run
   * - G7
     - Wording: the issue cycle and the far branch were called known risks
       of the requirements, the leaf gate row showed the ``res_tag_valid``
       budget for a path from an ``iss_`` pin, and DS 10.4 gave about 400 ps
       for a path that DS 10.2 budgets at 371 ps.
     - Minor
     - DS 10.2 and 10.4 corrected.
     - None needed
   * - G8
     - DS 10.3 described the base's selection as a ripple of six
       multiplexers, each selected by the grant of the op before. In the
       base, level *k* of each op's tree is selected by op *k*'s grant, and
       the serial chain through ops 0 to 4 is five levels deep.
     - Minor
     - DS 10.3 corrected.
     - ``make arbiter-equiv`` (2,593 points proven)
