==========================================
R12: full pass on upright macros to GDS
==========================================

R12 runs the committed flow from synthesis on the upright floorplan of R11,
with the RTL that drops a replayed producer's result tag. Synthesis ran on 4
threads, placement on 7, the clock tree on 8, and routing on 12. The commits
are 5c3234e (RTL), 4511fd5 (transition margin at global routing) and 51c0185
(leaf groups of 24 flops within 60 um).

First try: 384 cancel bits
--------------------------

The first form of the replayed-producer fix kept 384 cancel bits, set by a
replay and cleared when an op named the register again, and read them with
the incoming ``res_tag`` to qualify the live bypass compare. It cost about
8,000 cells and put a 64-to-1 lookup on the result-tag path:

==========================  ===========  ============  =====================
Form                        Cells        Area (um2)    Placed WNS (ps)
==========================  ===========  ============  =====================
384 cancel bits             58,866       9,663         -298.2, -98.2 repaired
One kept entry per slot     48,392       8,651         -80.2, +0.09 repaired
==========================  ===========  ============  =====================

(Synthesis cells and area with the macros; placed WNS at SS before and after
repair.) Repair after the tree then stalled at -150 ps on the bypass hit
registers and the run was stopped. Only a one-cycle lane sends a tag before
it can see ``opd_valid``, and it sends it at the edge after the outcome, so
the block now keeps each replayed op's destination for that edge only, and
the live compare checks each source against it from registers (commit
5c3234e). The function run on that RTL passes bench (16 of 16), coverage
(lines and branches 100%) and mutants (29 of 30, 20 of 20).

Placement and clock tree
------------------------

Placement ended at +0.09 ps of setup slack with ideal clocks and 46%
utilization (9,953 um2 with the macros). The clock tree step resized 111
gates to ICGx4, added 409 gated branch buffers, 24 free register buffers and
12 macro clock buffers, and balanced 146 branches from 151.1 ps to 41.2 ps
with 462 delay buffers. The root buffer stands in bank 2's channel at
(94.4, 53.7 um). After repair the worst setup slack was -1.2 ps at one
endpoint and hold -3.6 ps at one ``iss_reissue`` input, which repair left
(RSZ-0064).

Global routing
--------------

::

  Total          2975327        932860           31.35%             0 /  0 /  0
  [INFO RSZ-0034] Found 951 slew violations.
  [INFO RSZ-0038] Inserted 1785 buffers in 917 nets.
  [INFO RSZ-0046] Found 841 endpoints with hold violations.

Global routing had no overflow. Repair with the 20% transition margin took
620 s, and setup repair went from -106.9 to -22.2 ps. The worst endpoint is
the ``core_rst_n`` crossing into the fabric's synchronizer, bounded at
1,000 ps from the clock edge; the others are arbiter grant registers and
macro write data at -6 to -14 ps. Hold repair added 1,023 buffers.

About 30 of the 66 pins over the 100 ps transition limit after global
routing are inputs of gated-branch buffers. cts_pre.tcl feeds each group
buffer of a wide clock gate from one BUFx24 beside the gate, and for the
operand and held registers, which span the bit slices, that net reaches 6 to
10 group buffers over 130 to 176 um (up to 176 ps at SS). Repair does not
touch clock nets. The fix is a second level of buffers in cts_pre.tcl, so
that no net of a gated branch spans more than about 60 um; it needs the
clock tree and routing again, and was not made in this run.

Detailed routing
----------------

Detailed routing on 12 threads converged, so the upright macros' pins route
clean. The route stage, global routing and its repair included, took
7,816 s.

::

  [INFO DRT-0199]   Number of violations = 36444.
  [INFO DRT-0199]   Number of violations = 11164.
  [INFO DRT-0199]   Number of violations = 10092.
  [INFO DRT-0199]   Number of violations = 522.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.

The violations of the first iterations were spread over M2 to M4 near cell
pins (M2 end-of-line keep-out the largest group), not at the macro pins as in
R09.
