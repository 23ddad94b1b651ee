==========================================
R02: trial placement at HELD_STAGES 2
==========================================

The first placement of the real RTL, at HELD_STAGES 2, on a 222.966 by
111.483 um die, through timing-driven global placement, repair_design and
legalization, with ideal clocks. Timing is from the flow's own report at the
slow corner with the func SDC.

::

  cells (no taps):        61360
  flops / scan flops:     4928 / 4928
  utilization:            44.2 %
  slow corner  setup WNS    -57.4 ps  TNS    -4559.4 ps
  fast corner  hold  WNS     -6.1 ps  TNS      -43.4 ps
     -57.4 ps   13 levels  iss_src_valid[4] -> u_arbiter.gen_slot[5].one_grant_q$_DFF_P_/D
     -55.2 ps   26 levels  u_arbiter.request_valid[2]$_DFF_P_/QN -> gen_bank[0].u_bank.u_copy0.u_macro/ren_in

The two worst groups are the ones the plan names: the issue inputs into the
arbiter's precompute registers (480 ps of input delay plus 12 to 15 levels)
and the request registers to the macro read enable and address (review
finding B2, 24 to 27 levels). No timing repair had run at this stage. The
run decided nothing on its own beyond confirming those two paths, since
HELD_STAGES was moved to 1 from R01 at the same time.
