===============================================================
R19: the 1,067 MHz speed grade, base RTL, to the clock tree
===============================================================

R19 runs the speed grade's flow variant (``make speed-place`` and
``make speed-cts``, variant speed1067, FLOW_THREADS 7 and 8) on the base RTL
under the grade's own constraints: 937.5 ps, the port budgets at their share
of the period, 10 ps of hold uncertainty and 85 ps of transition. It judges
the grade at placement and after the tree, as the plan asks, before any
change for the faster clock. The base revision's flow was rebuilt to its tree
stage beside it (``make cts``), with stage keys equal to those of R17, for the
reference column.

Synthesis and placement
-----------------------

Synthesis with ABC's delay target at 937.5 ps gave the base's netlist byte
for byte (48,392 cells, 8,650.6 um2 before scan), so the grade's synthesis is
the base's. Placement took 887 s on 7 threads. It was run a second time on 8
threads, because a spare gate script edit had landed after the stage's key
was taken, and gave the same database byte for byte (936 s). Global
placement's hook put 70 spare groups (630 cells) on their sites
(``[INFO FLW-0064] 70 spare groups, 630 cells``).

The placement stage's setup repair ended short:

.. code-block:: text

   final |  40 |  2395 |  44 |  0 |  25 |  +0.0% |  -79.234 |  -8820.5 |  -5092.1 |  201 | u_arbiter.gen_slot\[5\].one_grant_q$_DFF_P_/D
   [INFO RSZ-0051] Resized 2395 instances: 83 up, 0 up match, 0 down, 2312 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The placed classes (``make speed-class-report CLASS_STAGE=3_place``, ideal
clocks) and the same placement with every logic cell swapped to SLVT, which
bounds what threshold swaps can reach, are listed below.

=======================================  ===========  =============
Class (slack at SS, ps)                  Placed       Every cell SLVT
=======================================  ===========  =============
Request registers to macro read address  -70.8        -23.6
``res_tag`` to operand registers         -54.4        +33.0
``iss_`` to registers                    -80.2        -40.1
Design WNS / TNS                         -80.2 / -5,801  -42.4 / -174
=======================================  ===========  =============

Every other class kept at least 40 ps. On the worst issue path the tag pin's
net passes five buffers (140 ps at SLVT) before its first compare, and the
worst request-to-address path has 24 stages, so neither class can be closed
by threshold swaps.

Clock tree
----------

The tree stage took 1,238 s: 12 macro clock buffers, 32 free register
buffers and 748 delay buffers, with the branches balanced to 32.7 ps. Its
repair ended at -76.6 ps on ``one_grant_q`` of slot 5 (1,320 Vt swaps). The
tree classes are given in the plan, section 10.2, beside the base's. In
short:

=======================================  ====================  ====================
Class (slack at SS, ps)                  Base at 1,071.3 ps    R19 at 937.5 ps
=======================================  ====================  ====================
Request registers to macro read address  +0.9                  -50.9
``iss_`` to registers                    -0.1                  -78.0
``res_tag`` to operand registers         -1.5                  -36.7
``res_data`` near branch                 +20.1                 -17.3
Design WNS / TNS                         -1.5 / -1.6           -78.0 / -4,264
SLVT share                               1.6%                  6.1%
Standard-cell area (um2)                 7,452                 7,927
=======================================  ====================  ====================

Outcome
-------

The arbiter misses by 50 to 80 ps after the tree with the base RTL, and the
placed bound shows that threshold swaps cannot reach it, so the grade needs
an RTL change there (R20). The bypass classes can be reached by swaps. R19's
database was not routed.
