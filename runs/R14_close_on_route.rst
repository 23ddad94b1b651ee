=================================================================
R14: the closing round on the route stage's database
=================================================================

R14 runs the committed flow from the RTL on a new machine, with the build
folder empty, and closes the routed database with the closing round of
ee895ac in place of R13's repair stage. Synthesis to routing is R13's flow
unchanged; placement, the tree and routing ran on 14 threads.

Synthesis to the routed database
--------------------------------

``make final FLOW_VARIANT=base FLOW_THREADS=14`` took 2 h 55 min (synthesis
309 s, floorplan 234 s, placement 1,361 s, tree 864 s, routing 7,226 s,
finishing 496 s). Every figure that the logs share with R13 came out the
same: 111 clock gates and 386 clones, tree branches over 80.1 ps before
balancing and 31.6 ps after, 2,025 transition buffers in 1,028 nets after
global routing with no overflow, and detailed routing in ten iterations
(38,278, 12,034, 11,294, 967, 115, 11, 4, 2, 2, 0; 74 minutes, peak 25.3
GB). ``make timing-report`` on the routed database gave R13's figures to the
hundredth of a ps:

=====  ======  ============  ==========  =========  =========  ========
Mode   Corner  Mean arrival  Setup (ps)  Setup TNS  Hold (ps)  Hold TNS
=====  ======  ============  ==========  =========  =========  ========
func   SS      374.8         -13.29      -70.15     +11.81     0
func   FF      216.3         +188.44     0          -2.86      -3.13
shift  SS      372.1         +660.81     0          +11.33     0
shift  FF      219.1         +828.37     0          +1.12      0
=====  ======  ============  ==========  =========  =========  ========

Closing round
-------------

``make close FLOW_VARIANT=base FLOW_THREADS=14`` mends the route stage's
database from its routed SPEF, one corner a session, and routes only the
nets that it changes (flow.mk, close):

=====================================  ==========  ==========  ===========
Session                                Setup SS    Hold (ps)   Pins over
                                       (ps)                    100 ps, SS
=====================================  ==========  ==========  ===========
Routed database                        -13.29      -2.86 FF    143
Hold at FF, 5 ps margin (14 buffers)   --          +5.02 FF    --
Hold at SS (nothing to repair)         -13.29      +13.20 SS   143
Stronger drivers (58), 67 buffers      -30.83      +13.20 SS   0
Vt swaps (139 cells keep their wires)  +5.59       +13.20 SS   0
=====================================  ==========  ==========  ===========

The figures are each session's own, from the routed SPEF, with the nets of
new cells estimated from placement. The route session found 81 cells added
and 37 changed, none moved, and routed 186 nets again, 95 of them without
wires before; 22 of them had no guide from the global router, or one that
missed a pin, and got guides of their own (FLW-0073).

First route session
~~~~~~~~~~~~~~~~~~~

Detailed routing's first iteration ended with 1,570 violations, and the
second stopped with DRT-1231 on a pin of a net that the round had not
changed: ``wdata_in[34]`` of bank 1 copy 1's macro, driven by a buffer
30 um below it. The session's own retry then destroyed the wires of the
macro's 414 nets and called the router again in the same session. That call
started from 4,245 violations, came down to 919 by the sixth iteration and
left them there through the 64th, spread over the middle of the die (shorts,
end-of-line and cut spacing on M2 to M6), and the session stopped on its own
count (FLW-0066). The second call started from the first one's state rather
than from the database.

The route session now writes the pins that lose their access point to a
file and stops, and flow.mk starts it again, at most three times; each new
session routes again the net of each pin listed so far, and for a standard
cell the nets of the cell and its row neighbours (``route_attempts``).

Later route sessions
~~~~~~~~~~~~~~~~~~~~

The first three sessions under ``route_attempts`` (b0099ed) were started by
hand on the outputs of the stage's first three sessions, with the same
settings, since those sessions are unchanged and repeat exactly; the
stage's key was therefore not written. Each reached the same 1,570
violations after the first iteration, and each stopped in the second with
DRT-1231 on the next write-data pin of the same macro, on nets the round
had not changed:

=======  ===========================  ===========================
Session  Nets routed again            Pin without access point
=======  ===========================  ===========================
1        186                          ``wdata_in[34]``
2        187                          ``wdata_in[37]``
3        188                          ``wdata_in[38]``
=======  ===========================  ===========================

The macro's write-data pins stand 0.288 um apart on its west edge, and no
cell that the round added or changed stood within 10 um of them before
legalisation, so a new
route next to them is the likely trigger, not a cell. A route session now
routes again, with each listed macro pin, the nets of the macro's pins
within 5 um of it; the fourth session routes 262 nets, 76 of them for the
three listed pins.

The fourth session (``6_0_4_route_4``, started by hand with the three pins
listed) routed 262 nets with no DRT-1231 and converged in five iterations
(1,745, 183, 112, 7 and 0 violations), with no net left open.

Whole sign-off run on the closed database
-----------------------------------------

``signoff run signoff/glaslyn_prf.toml --record -j 8`` (1,721 s) on that
database passed 26 checks, DRC, LVS, routing, equivalence, gate-level
simulation, clocks, IR drop and hold among them, and the own checks
(``make own-checks``) all passed. Two items missed, both by a few ps:

::

  OPEN  electrical   11 of 13 items passed, 454 s
        fail slew/func/SS: 2 pins over; worst place40696/A 0.1011 ns (at most 0.1), place40698/A 0.1009 ns (at most 0.1)
  FAIL  slack        35 of 38 items passed, 459 s
        fail output_setup/func/SS: -0.008149 ns (at least 0), u_replay.gen_issue_slot[5].entry_q[3]$_DFF_P_/QN to scan_out[2]; 1 of 901 endpoints miss
  SIGNOFF FAIL glaslyn_prf (not signed off): 26 passed; failed: slack, record; open: electrical

The setup miss is the scan chain's end into ``scan_out[2]`` in the
functional mode, through three of the round's own transition buffers
(``load_slew50944``, ``wire50943``, ``wire50942``, 82 ps together) ahead of
the port's long buffered wire; the round's estimate of those new nets had
read it above +5.6 ps. Internal setup and hold at every corner pass.

Trim session
~~~~~~~~~~~~

``flow/eco_trim.tcl`` now follows the route session in the closing round.
It extracts the routed database and mends such misses by Vt alone, so that
no wire changes: the driver of each pin over 97 ps goes to the next faster
Vt, and so do the cells on each path with less than 5 ps of setup slack,
round by round. Its first try called ``repair_timing -sequence vt_swap``,
which crashed (signal 11 in the global router's callback on swapMaster);
the swaps are now made directly. On the closed database its extraction read
-8.15 ps and 2 pins over the limit, sign-off's figures.

On the closed database the trim session gave 4 drivers and 53 cells on the
paths of 7 endpoints a faster Vt (57 cells), and read +5.20 ps of setup at
SS and no pin over the limit. That session still wrote the database after
its extraction, and the GDS streamed from it lacked 116 wire shapes of the
database (a second whole run failed ``gds/wires`` in LVS, then was stopped).
The session now writes only its list of swaps, and a second session applies
them to the database as routed (58c332b, a7c3df8). In R14 the list of the
57 swaps was taken by comparing the masters of the two databases, and the
apply session, the final report and the GDS then ran as committed.

Third whole sign-off run
------------------------

``signoff run signoff/glaslyn_prf.toml --record -j 14`` on the trimmed
database (2,391 s) ended SIGNOFF PASS: 28 checks passed, among them slack
(36 of 36 items, setup, hold and port paths at every corner and mode),
electrical, LVS, DRC, routing, equivalence, gate-level simulation, clocks,
IR drop and power; frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. It wrote runs/signoff.csv: worst setup +5.2 ps, worst hold
+5.0 ps, 7700.5 um2 of cells, 124.164 mW. ``make own-checks`` on the same database
passed scan shift and four-state simulation before this record was written;
the rest of its checks had passed on the same routing before the trim.
