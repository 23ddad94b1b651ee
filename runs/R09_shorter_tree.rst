===================================
R09: first full pass, shorter tree
===================================

R09 started from the placement of R08 (the same synthesis, floorplan and
placement inputs, so those stages were kept) with the clock tree scripts and
the scan output buffers of commit dd78cb2. The tree and global routing ran on
6 threads and detailed routing on 14.

Clock tree
----------

The tree of R08 was deep for three reasons, found by timing each stage of it
at SS on the R08 placement. The tree builder split each gated net into an
H-tree down to 15 flops a leaf (three BUFx24 levels under a 64-flop gate). It
added a chain of five BUFx24 (202 ps) to match the free registers to the gated
ones. The operand, stage and issue gates, whose flops spread up to 120 um
along the south strip, stood up to 97 um from their flops. Branch balancing
then padded every branch to the latest one.

Each gate now moves to the centre of its flops and drives up to 16 flops
within 40 um directly. Larger sets are split into groups of at most 32 flops
within 80 um, each with a BUFx24 at its centre. The tree builder builds only
the two roots, with no delay chains, and a BUFx12 at the ``core_clk`` pin
drives the wire to the root. In the study on the R08 placement (placement
parasitics, before repair) the change gave the figures below.

==========================  =============  =============
Figure                      Old tree       New tree
==========================  =============  =============
Mean arrival SS/TT/FF       496/356/276    427/312/246
Skew SS/TT/FF, all sinks    51/37/37       56/46/41
Clock slew at TT            55 ps          49 ps
Clock buffers               1,201          711
==========================  =============  =============

The flow's log of R09:

::

  [INFO FLW-0036] 250 gated branch buffers
  [INFO FLW-0035] balancing pass 0: 137 branches over 133.0 ps, 347 buffers added
  [INFO FLW-0035] balancing pass 2: 137 branches over 42.3 ps, 0 buffers added
  [INFO FLW-0040] 9 scan output buffers

Results to global routing
-------------------------

Setup repair after the tree met every endpoint (WNS +0.006 ps), the
``core_rst_n`` crossing included. Global routing had no overflow (30.8% of the
tracks). With global-route parasitics the mean arrival rose to about 470 ps,
and the crossing missed again, by 28 ps instead of 91:

::

  470.6 ps  u_bypass.gen_lane[1].gen_stage[0].data_q[5]/CLK (reference register)
  480.0 ps  input external delay
   43.8 ps  core_rst_n -> input799 (BUFx6f, SLVT) -> stage1/D
   34.0 ps  setup
  -28.3 ps  slack

============  ==================  =========  ========  ===========  ===========
Run           Stage               Setup WNS  Hold WNS  Slew misses  Cell area
============  ==================  =========  ========  ===========  ===========
R08           global route        -90.9 ps   +8.6 ps   51           7,892 um2
R09           clock tree          +0.0 ps    +10.0 ps  --           7,118 um2
R09           global route        -28.3 ps   +7.5 ps   26           7,496 um2
============  ==================  =========  ========  ===========  ===========

The 26 slew misses at global routing (up to 131 ps against 100) are data nets,
most of them behind hold buffers that repair added after its last slew pass.
None is on the clock or on a scan output.

Detailed routing
----------------

Detailed routing ran on 14 threads from the globally routed database. Its
violation count fell for three iterations and then stopped falling:

::

  iteration   0      1      2      3      4      5
  violations  47,723 23,047 22,167 12,526 11,982 11,892

The report of iteration 5 puts 11,855 of the 11,892 violations on M4, in two
lines at y = 53.73 and 70.46 um, the pin edges of the two macro rows, with about one end-of-line, one spacing
and three end-of-line keep-out markers for each macro pin:

::

  Lef58EolKeepOut        M4  7,098
  Lef58SpacingEndOfLine  M4  2,365
  Metal Spacing          M4  2,364
  Min Area               M4     59
  other                          6

A turned macro's M4 pins stand across the M4 routing direction, side by side
at 0.096 um, so every via that reaches one breaks the end-of-line rules
against its neighbours. No number of iterations clears that, so the run was
stopped after iteration 5 (about 75 minutes, 25 GB). The same pin geometry
makes the floorplan unbuildable in a FinFET process, where a macro cannot be
turned by 90 degrees. The macros have to stand upright (R0, MY, MX or R180),
with their pins on a west or east edge along the M4 tracks, which changes
the macro band, the bands beside it and the pin plan of the design
specification, section 3.

Checks on the globally routed database
--------------------------------------

With no final database, the sign-off checks that need only a netlist or a
placement were run on the globally routed database of R09 (read as the final
one), and the function checks on the RTL. The bench now holds three new
directed tests, one of which fails (see the pending list).

=====================  =======  ==============================================================
Check                  Result   Figure or first failure
=====================  =======  ==============================================================
lock, design           pass
bench                  fail     15 of 16 runs pass; test=replayed_result delivers a replayed
                                producer's result (1,444 mismatches)
coverage, mutants      error    not measurable while that run fails
gatesim                fail     22 of 24; only test=replayed_result, on both netlists
size                   pass     47,715 cells synthesised (the check counts 41,260 planned)
equiv                  pass     final against synthesised, scan_en = 0
rtl                    pass     final netlist against the RTL
structure              pass     after 39 unused AHB inputs were listed with their reason
crossings              pass     7 of 7 schemes
placement, macros      pass
grid                   fail     1,698 supply pins of cells added at global routing on no net
=====================  =======  ==============================================================

The scan shift simulation flushed all nine chains on the globally routed
netlist (``scripts/scan_shift_sim.py``), the scan output buffers included.
On the same database 2.1% of the 59,648 cells are SLVT and the 4,035 hold
buffers take 298 um2, 4.0% of the cell area (an odb count, not the own
check, which needs the final database).

Not run: routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, goals, record, and the own
checks of skew, utilization, ECO exposure and idle power, because no routed
database existed. R10 ran all of them on a GDS routed two iterations deep. The ``core_rst_n`` crossing needs the mean clock arrival
below about 440 ps with routed parasitics, or a shorter path from the pin to
the synchronizer's first stage.
