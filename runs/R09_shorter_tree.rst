===================================
R09: first full pass, shorter tree
===================================

R09 starts from the placement of R08 (the same synthesis, floorplan and
placement inputs, so those stages were kept) with the clock tree scripts and
the scan output buffers of commit dd78cb2. The tree and global routing ran on
6 threads, detailed routing, fill, the final report and the GDS on 14.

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

Still open from this stage: the ``core_rst_n`` crossing needs the mean clock
arrival below about 440 ps with routed parasitics, or a shorter path from the
pin to the synchronizer's first stage.
