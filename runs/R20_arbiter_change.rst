=================================================================
R20: the speed grade with the arbiter change, to global routing
=================================================================

R20 takes the grade of R19 with one RTL change, the arbiter's two-read
grants resolved at once instead of through a chain of five multiplexer
levels (``speed/prf_arbiter.patch``, plan section 10.3), in a trial variant
(``make speed-place speed-cts SPEED_VARIANT=trial_ar``, FLOW_THREADS 6) at
013add0's flow. It judges the change at placement and after the tree, and
then runs global routing on the tree's database.

Checks of the change
--------------------

===============================  ==============================================
Check                            Result
===============================  ==============================================
``make arbiter-equiv``           ``pass  arbiter equivalence: 2593 points proven``
Same check, one agreement term   ``FAIL  arbiter equivalence: Found 25 unproven
inverted (a scratch copy)        $equiv cells``
``make held-stages-speed``       every run of the 8 passes at ``HELD_STAGES`` 1,
                                 2 and 3 at 0.9375 ns (24 passes)
Grade's sign-off function run    lock, design, bench (16 of 16), coverage
(``--only lock,design,bench,``   (582 of 582 lines, 132 of 132 branches) and
``mutants,coverage``)            mutants (29 of 30, 20 of 20) pass;
                                 throughput 6 ops and 12 operands a cycle
===============================  ==============================================

The one surviving mutant is the base's, in ``prf_control.sv``.

Placement and tree
------------------

Synthesis gave 49,117 cells (8,737.8 um2) against the base's 48,392, and the
stages took 100, 85, 613 and 787 s. The classes that miss are listed below
with R19's, at SS (ps).

=======================================  ==========  ==========  ==========  ==========
Class                                    R19 placed  R20 placed  R19 tree    R20 tree
=======================================  ==========  ==========  ==========  ==========
Request registers to macro read address  -70.8       -11.9       -50.9       -45.4
``iss_`` to registers                    -80.2       -28.0       -78.0       -52.8
``res_tag`` to operand registers         -54.4       -18.7       -36.7       -22.1
``res_data`` near branch                 +40.7       +53.0       -17.3       -21.2
``res_data`` far branch                  +74.0       +60.5       +2.6        -22.8
Design TNS                               -5,801      -230        -4,264      -3,245
=======================================  ==========  ==========  ==========  ==========

The tree figures use the tree stage's own clock wire estimate (M5). With
every logic cell of R20's tree swapped to SLVT the request-to-address class
reads -0.4 ps, ``res_tag`` -8.5 ps and the issue class -48.9 ps, so
threshold swaps do not reach the issue cycle (plan, section 10.4). R20's
tree holds 64,472 cells, 8,042 um2 (50.7% with the macros) and 5.6% SLVT.

Global routing
--------------

Global routing of R20's tree (ORFS ``do-5_1_grt``, 8 threads) had no
overflow after its extra iterations, at 32.1% of the routing resources. With
global routing parasitics the classes read worse than the tree estimate:

.. code-block:: text

   request registers to macro read address  -119.8  u_arbiter.request_valid[2] -> gen_bank[2].u_bank.u_copy0.u_macro/raddr_in[1]
   iss_ to registers                         -69.7  iss_src_tag[11] -> u_arbiter.gen_slot[5].one_grant_q/D
   res_data far branch to macro write data   -65.0
   res_tag to operand registers              -50.7
   setup WNS -119.8 ps, TNS -16140.6 ps, hold WNS -25.4 ps (fast)

On the worst path the request register's clock arrives at 470.4 ps and the
macro's at 380.8 ps, so the macro is clocked 53 ps early after 36.4 ps of
common path credit, where the tree stage's estimate had balanced the two.
The raddr wire's last stage also arrives at the macro pin with 104 ps of
transition. The flow's repair after global routing took the design from
-223.0 to -115.9 ps in 520 iterations on 563 endpoints and then stopped
improving, so the run was stopped before detailed routing, as the plan asks
for a run that does not converge. Its database was not kept.

Branches padded on routed parasitics
------------------------------------

As a diagnostic, the tree's branch padding (as in ``flow/cts.tcl``) was run
again in a scratch session on global routing parasitics, with the macros'
branches aimed 20 ps after the latest branch, incremental global routing
after each pass. Two passes added 842 delay buffers and the branch means
came within 48.1 ps, but every sink arrived about 43 ps later and the
registers still spread over 52 ps:

=======================================  ================  ================
Class (slack at SS, ps)                  Global routing    Padded again
=======================================  ================  ================
Request registers to macro read address  -119.8            -97.0
``iss_`` to registers                    -69.7             -79.2
``res_tag`` to operand registers         -50.7             -77.8
``res_data`` far branch                  -65.0             -54.0
``ren_`` to registers                    -5.1              -33.8
Design WNS                               -119.8            -127.2
=======================================  ================  ================

The port classes lose what the added insertion delay costs under the 5%
derates, since a port path's reference register gets no common path credit,
and the spread inside the branches is untouched. Padding toward the latest
branch is therefore no fix. A shorter tree with a smaller spread would be.

Routing for resistance, and an LVT tree
---------------------------------------

Two more scratch sessions routed R20's tree globally with the flow's
arguments plus ``-resistance_aware -critical_nets_percentage 10``, the
second after swapping every clock buffer and clock gate (1,602 cells) from
RVT to LVT:

=======================================  ==========  ==========  ============
Class (slack at SS, ps)                  Global      Resistance  Resistance-
                                         routing     aware       aware, LVT
                                                                 tree
=======================================  ==========  ==========  ============
Request registers to macro read address  -119.8      -56.8       -43.5
``iss_`` to registers                    -69.7       -60.1       -50.8
``res_tag`` to operand registers         -50.7       -25.5       -21.0
``res_data`` near branch                 -16.8       -22.8       -12.0
``res_data`` far branch                  -65.0       -24.7       -17.7
``ren_`` to registers                    -5.1        -18.2       -6.2
Design TNS                               -16,141     -5,599      -3,109
=======================================  ==========  ==========  ============

The design's worst slack in the last session, -71.7 ps, is a scan output
(``scan_out[5]``, from ``u_arbiter.gen_slot[3].tag_q[7]``) at 40% of the
period in the func mode, over a wire from the arbiter to the east edge that
these sessions did not repair. Both settings are taken into the grade's flow
(R21).

Outcome
-------

The arbiter change gains about 60 ps on the request-to-address cycle at
placement and is kept. The grade still misses after the tree by about 50 ps
on the issue cycle, and global routing adds a skew between the macros and
the arbiter's registers that the tree stage does not see. Padding the
branches again on routed parasitics does not recover it. A shorter tree
with a smaller spread and a shorter issue cycle (plan, sections 10.4 and
10.5) remain untried.
