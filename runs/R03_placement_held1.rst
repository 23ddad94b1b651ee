==========================================
R03: placement at HELD_STAGES 1
==========================================

The same floorplan at HELD_STAGES 1. The first placement missed the
placement target (WNS no worse than -54 ps) by 13 ps:

::

  cells (no taps):        54964
  slow corner  setup WNS    -66.6 ps  TNS    -4095.4 ps
     -66.6 ps   13 levels  iss_src_tag[94] -> u_arbiter.gen_slot[0].bank_two_q[1]$_SDFF_PP1_/D
     -44.0 ps   23 levels  u_arbiter.gen_slot[2].one_grant_q$_DFF_P_/QN -> gen_bank[3].u_bank.u_copy1.u_macro/raddr_in[2]

The worst path was 593 ps of logic and wire after the 480 ps input delay on
``iss_src_tag``, against the 441 ps that the plan leaves for the issue
cycle. The issue pins had been spread along the whole north edge, so the
tags of slots 0 and 5 crossed up to 100 um to reach the arbiter in the
middle. Two fixes followed, each in its own rerun: the ``iss_src_*`` pins
were placed on both sides of ``core_clk`` over the arbiter, and setup repair
(``repair_timing``) was added after legalization, where it made 236 Vt swaps,
resized 45 cells and moved 5 buffers. A trial repair on the first placed
database alone had taken WNS from -66.6 ps to +0.1 ps, which showed that the
miss was within reach of repair.

====================  =========  ==========  =====================  ===========
Placement             WNS (ps)   TNS (ps)    Hold at FF (ps)        SLVT cells
====================  =========  ==========  =====================  ===========
first                 -66.6      -4,095      -5.7                   0.2%
pins moved, repair    -3.8       -14.5       -4.7                   0.6%
====================  =========  ==========  =====================  ===========

The worst path after both fixes is the B2 path,
``u_arbiter.gen_slot[2].one_grant_q`` to ``raddr_in[2]`` of bank 0 copy 0:
15 gates and 8 buffers, arriving at 993.1 ps against 989.3 ps required
(50 ps macro setup and 32 ps uncertainty). The clocks are ideal here, so the
tree's skew and derate are still to come. Utilization is 40.6% on a core of
23,944 um2, which is too large for 48% at HELD_STAGES 1; the outline is
resized in the next run. The early sign-off run on this database ends in
SIGNOFF PARTIAL with all five of its checks passed, and the floorplan check
passes.
