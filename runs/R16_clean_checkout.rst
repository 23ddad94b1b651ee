=================================================================
R16: the base revision from a clean checkout, to the final stage
=================================================================

R16 starts ``make signoff FLOW_THREADS=14`` in a fresh clone of the
repository at e1c61c1, with its build folder an empty folder of its own, to
show that the committed flow rebuilds the base revision without a hand step.

What ran
--------

Synthesis to the final stage ran as committed, on 14 threads, beside the
ECO runs of R15 on the same machine. The clone was brought up to 08f1e12
before its closing round, whose scripts that range changed (the route
session's iteration limit and retry on violations, the trim's hold guard
and ECO limit, the ECO-only steps of eco.tcl); no input of synthesis to
the final stage changed in it.

=========  ========  =====================================================
Stage      Seconds   Note
=========  ========  =====================================================
synthesis  341
floorplan  265
placement  1,625
tree       1,338
routing    11,376    includes 41 minutes with detailed routing stopped, so
                     that one routing session ran at a time (R15's ECO
                     route), and runs beside it
final      531
=========  ========  =====================================================

Detailed routing went 38,278, 12,034, 11,294, 967, 115, 11, 4, 2, 2, 0
violations in ten iterations (peak 25.2 GB), as in R13 and R14. The final
stage's netlist (6_final.v) and synthesised netlist equal R14's byte for
byte, and its DEF equals R14's but for its comment lines.

What did not run
----------------

The run was stopped at the start of its closing round, since the machine's
one routing slot and its cores were needed for R15's ECO sign-off before
the session ended. The closing round, the base's whole sign-off run and the
own checks from this clean build have not run; the build folder keeps the
stages above, so ``make signoff`` in that clone goes on from the closing
round.
