=====================================================================
R28: the speed grade from a clean checkout, for release 1.1 (partial)
=====================================================================

R28 is the speed grade's part of ``make signoff`` (``make signoff-speed``)
in a fresh clone of the repository, with its build folder an empty folder
of its own, to build release 1.1 without a hand step. **It had not ended
when this record was written**: the stages below ran, and the third closing
round was running. Sign-off, the own checks, the views and ``signoff run
--release`` have not run on this build.

What ran
--------

The clone was made at 2182247, the commit whose flow R27 ran, and
``make signoff-speed FLOW_THREADS=7`` started there beside R27's closing
round. After its route stage, the command was stopped and started again as
``make signoff-speed FLOW_THREADS=14``, since R27 had ended and its cores
were free; the stage keys kept synthesis to routing. The clone was brought
up to f6c73ba and then e48adff, whose changes are to the documents,
runs/signoff.csv and signoff/pending only (R27's removal of the setup row),
not to any stage's input.

==================  ========  ========  ======================================
Stage               Threads   Seconds   Note
==================  ========  ========  ======================================
synthesis           7         115
floorplan           7         103       database equal to the development
                                        build's byte for byte
placement           7         660       equal byte for byte
tree                7         1,408     equal byte for byte
routing             7         4,828     differs, see below
final               14        239
closing round       14        1,629     routed in one attempt
second round        14        1,456
registers' Vt       14        997
third round         14        --        running when this record was written
==================  ========  ========  ======================================

The synthesised netlist equals the development build's but for the source
attributes of the patched arbiter, which name its copy by another path.

Routing
-------

The route stage's repair steps report the same counts line for line as the
development build's (1,538 slew violations, 2,892 buffers inserted, 308
setup endpoints, 115 hold buffers), but its global-route database differs,
and detailed routing differs from its first iteration on (34,653 violations
against 35,231). It ended with 0 violations after 8 iterations (the
development build: 9), with 45,253 um on M7 against 45,240 and 921,739 vias
against 921,517. The development build routed this stage on 14 threads
(R22) and this one on 7; whether the thread count alone makes the
difference was not tested. So from routing on, this build is a database of
its own, not a copy of R27's.

Setup at SS and hold at FF from each stage's own final report, in ps:

====================  ======================  ======================
Stage                 This build              Development build
====================  ======================  ======================
closing round         -17.46 / +5.30          -22.18 / +2.90 (R23)
second round          -17.21 / +5.29          -23.17 / +1.13 (R24)
registers' Vt         +2.73 / +5.17           -12.52 / +1.12 (R24)
====================  ======================  ======================

The registers stage gave 278 registers a faster Vt (318 RVT registers
under 15 ps at SS, 40 stepped back to RVT by hold at FF). The closing round
split 8 long nets, added 81 cells and routed 224 nets again (2,791
violations to 0 in 7 iterations); the second round added 12 cells and
routed 36 nets.

What is open
------------

- The third round, the balance stage, the fourth round, the grade's
  sign-off and own checks, its views and ``signoff run --release`` on this
  build. The stage keys keep each finished stage, so ``make signoff-speed
  FLOW_THREADS=14`` in the same clone starts again at the first stage that
  did not finish.
- Release 1.1 is not made until that release run passes.
- A stage run on another thread count may not give the same database (see
  Routing); the thread count of each stage is recorded above.
