==============================================================
R35: long nets split before any driver is made stronger
==============================================================

R35 changes only the transition step of the closing round
(flow/eco_close.tcl): a load pin over the limit in the routed SPEF on a
net that reaches 40 um or more gets its repeater halfway before the
stronger-driver passes, and a net of 10 um or more that still has such a
pin after the passes gets one as before. In R34 a stronger driver had
taken net42238 under the limit in the session's timing, and its new
footprint had the net routed again, slower than before (R34's record).

Closing round
-------------

The clock session's inputs are those of R34, so R35 kept R34's clock
session database and ran the round's later sessions, from the first hold
session to the final reports, by the stage's own command lines (make's
expansion of ``CLOSE_SESSIONS`` at 14 threads): 2,503 s. The stage key was
then written by the stage's own rule with the flow command set to ``true``
(``make close-stage ORFS=true``), so that later stages take this database;
R34's clock session had the same inputs, and ``make close`` on a clean
build runs the whole round, clock session included.

==========================================  ==========  ==========
Session                                     Setup SS    TNS (ps)
                                            (ps)
==========================================  ==========  ==========
Clock session (R34's database)              -8.63       -9.19
After the hold sessions (106 at FF)         -33.01      -134.49
25 long nets split, 7 stronger drivers,     -33.01      -248.08
transition repair
Vt swaps (47 cells)                         +5.09       0
Routed again (347 nets, then 357 after one  --          --
retry on a pin without access)
Trim, before its swaps                      -8.11       -19.44
Trim, 42 cells to a faster Vt               +2.49       0
==========================================  ==========  ==========

The split took nets of 40.9 to 105.0 um, among them net42238 (59.2 um,
2 of 11 loads behind the repeater), and left 7 drivers for the
stronger-driver passes where R34 had 32; after them no net had a pin over
the limit. After routing, the trim session found one pin over its 97 ps
margin at SS (place36776/A, 102.5 ps) and gave its driver a faster Vt.

Final reports of the flow: setup +2.49 ps at SS, hold +2.01 ps at FF, no
pin over the transition limit at SS, and 0 routing violations.
