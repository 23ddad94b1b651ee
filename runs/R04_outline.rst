==============================================
R04: placement on the outline sized for 48%
==============================================

R03 placed 6,855 um2 of cells on a core of 23,944 um2, 40.6% by the plan's
definition, which would route near 43%, below the band of 46 to 50%. The
outline was resized from R03's cell area with 10% for the tree and hold
repair: a die of 212.760 by 106.380 um (2:1) and a core of 3,866 sites by
386 rows (208.764 by 104.220 um, 21,757 um2). The macro rows and pins follow
by query, and the side channels of the macro rows are 20 um wide.

::

  cells (no taps):        54369
  cell area:              6864 um2
  core area:              21757 um2
  utilization:            44.5 %
  threshold SL              285  (0.5 %)
  slow corner  setup WNS     -1.1 ps  TNS       -3.8 ps
  fast corner  hold  WNS     -4.6 ps  TNS      -21.9 ps

Placed timing is slightly better than R03 (-1.1 against -3.8 ps), since the
shorter rows shorten the arbiter's wires. With R05's growth from placement to
global routing (about 4.5% of cell area) the routed figure is expected near
46%, at the low end of the band. This variant (base) has not been taken past
placement yet, because the clock tree settings are being reworked from R05.
