=================================================
R05: first pass through the clock tree and routing
=================================================

The placement of R03 (variant trial, 40.6% utilization, stock clock tree
settings with the macro clock pins taken off the net before the tree and
hung on the nearest ungated leaf net after it) was taken through clock tree
synthesis, setup and hold repair, global routing and detailed routing, with
7 threads. The figures are the flow's own, at SS for setup and FF for hold.

Clock tree
----------

The first report after the tree, with the SDC not yet read again, showed
the spread of the tree directly:

::

  wns max -426.20
   468.61 source latency u_bypass.result_valid_q[1]$_DFF_P_/CLK ^
   283.59 setup skew

After the SDC was read again with the built tree (port budgets from the mean
arrival), setup repair took WNS from -73.5 to -14.6 ps, with 2 endpoints left,
and hold repair inserted 305 hold buffers and stalled:

::

  Iter | Removed | Resized | Inserted | ... |  WNS    |  ... | Worst
  ... -131.422 | ... | u_replay.opd_valid[2]$_DFF_P_/SI   (hold, at its worst)
  final |     281 |     305 |   ... |  +4.4% |  -3.296 |  -6.004 | gen_bank[0].u_bank.u_copy0.u_macro/wdata_in[21]

A -131 ps hold miss between two neighbours of one scan chain can only come
from skew. The clock tree study of R06 found its cause.

Global routing
--------------

Global routing finished with no overflow (28.9% of the derated resources).
Repair with global-route parasitics then left one setup endpoint and the
macro write-data pins:

::

  Total          3355731        970863           28.93%             0 /  0 /  0
  final (setup) | -46.024 | -46.0 | 1 | u_control.u_core_reset_sync.stage1$_DFF_P_/D
  final (hold)  | -42.693 | -1869.275 | gen_bank[3].u_bank.u_copy0.u_macro/wdata_in[33]

Findings
--------

* The tree is 280 ps wide, against 80 ps over all sinks. Cause and fix in R06.
* The macro write-data pins miss hold by up to 43 ps at FF. They are fed
  from ``res_data`` with a minimum input delay of 0, and hold repair cannot
  add delay on a pin whose net also feeds the operand registers' live path
  without hurting its setup. The next pass needs delay cells placed on the
  macro pins themselves (``insert_buffer -load_pins``), as the plan's hold
  budget for these pins foresaw.
* ``scan_en`` reaches 4,578 pins unbuffered, because the flow's SDC holds it
  at 0 by case analysis and repair skips constant nets. The next pass needs
  the flow SDC to leave ``scan_en`` free, so that it is buffered and its shift
  paths get hold repair.
* The ``core_rst_n`` crossing into the fabric's synchronizer misses its
  1,000 ps bound by 46 ps, since the pin is on the north edge and the
  synchronizer at the east end, 480 ps into the bound.
* Utilization after the tree and repair is about 43%, below the band, as
  R04 expected.

Detailed routing
----------------

Detailed routing started after global routing and reported 27 unroutable
nets in its first iteration, all at the south and north edges of the macro
rows, where the macro pins are:

::

  [ERROR DRT-0255] Maze Route cannot find path of net gen_bank\[1\].u_bank.u_copy0.read_data\[25\] in worker of routeBox ( 79800 51870 ) ( 83790 55860 ).
      Completing 30% with 9639 violations.
      Completing 40% with 9639 violations.

A check of every macro signal pin against the M5 track grid (origin 0.012,
pitch 0.048 um) found all 206 pins of 11 of the 12 macros off the tracks.
The turned macros' pins lie on M4 along their south or north edge and can be
reached only from M5 above, and the macros had been placed on the site grid
alone (28.026 um apart), which puts their pins on the tracks for one bank in
twelve. The run was stopped there, since its result could not be routed.
``flow/macros.tcl`` now spaces the banks by a whole number of sites and of M5
tracks (28.080 um) and moves each macro east by less than a track until its
pins lie on the tracks; the same check then finds all 206 pins of every
macro on a track. This change has not been through detailed routing yet.
