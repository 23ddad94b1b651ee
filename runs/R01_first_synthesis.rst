=======================================
R01: first synthesis and HELD_STAGES
=======================================

The full RTL was synthesized by the flow at the slow corner once for each
accepted value of HELD_STAGES, with ``make synth-sizes`` (variants held1,
held2 and held3, 8 threads). The counts below are Yosys's, before the flow
removes synthesis buffers, and include the 12 macros.

===========  ======  ===========  =====
HELD_STAGES  Cells   Area (um2)   Flops
===========  ======  ===========  =====
1            48,222  8,599        4,472
2            53,562  9,299        4,928
3            59,424  10,072       5,426
===========  ======  ===========  =====

Each step of HELD_STAGES moves about 5,600 cells and 460 flops, more than the
plan's estimate of 4,000 cells, because the operand select of every source
gains six inputs. HELD_STAGES 1 comes nearest the planned 48,000 cells, so
the package was set to 1. At 1 the write-through mux is the only path for a
result two cycles ahead of its consumer, which the testbench and the
pipeline model cover at that value. After later RTL fixes the same
synthesis gives 47,844 cells and 8,551 um2.
