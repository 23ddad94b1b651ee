=========================================
R11: upright macros on the fixed outline
=========================================

R09 turned all twelve macros R90 and R270, which cannot be built in a FinFET
process, and its detailed routing stopped at 11,892 violations, 11,855 of them
on M4 at the turned macros' pins. R11 stands the macros upright on the outline
fixed at RTL freeze (die 211.140 by 105.570 um, core 207.144 by 103.410 um).
It ran synthesis, floorplan, placement, the clock tree and global routing on
6 threads (global routing on 5), from the RTL of commit 2399b66. Detailed
routing was not run.

Floorplan
---------

The twelve macros stand in one row across the middle of the core
(y 38.88 to 66.88 um). The two copies of each bank face each other across a
17.776 um channel, copy 0 in MY with its pins east and copy 1 in R0 with its
pins west, and neighbouring pairs stand back to back. Both copies take the same
write data, write address and enable, so these 71 nets of a bank come up one
channel. Only R0 and MY keep the pins on the M4 tracks, and only on one
placement row in eight, so the row is placed on the nearest such row to the
core centre. The macro grid joins the M4 supply stripes to the M5 straps that
cross them, 18 to 38 vias on each net of a macro. The ``ren_``, ``prd_`` and
``ahb_`` pins now start at 0.66 of the die height and the scan pins lie from
0.10 to 0.33, clear of the outer macros on the core edges.

::

  [INFO FLW-0006] macro row at y 38.88 um, channels 17.776 um
  #macroValidPlanarAp    = 2496
  #macroNoAp             = 0

The floorplan check passes on the placed database, and its test sees it fail
on a copy with one macro turned R90 and another moved up by a row:

::

  pass  utilization 0 to 50% (placed): 46.0% = (7037 + 2809) / 21421 um2
  pass  channels beside macros at least 14 um or blocked: 17.8 um, ...
  ok    FAIL bank 2 copy 0 upright MY (pins face east)
  ok    FAIL bank 2 copy 0 pins on its east edge
  ok    FAIL bank 4 copy 1 pins on the M4 tracks

Results
-------

Timing is given in the flow's own view, with placement parasitics and the
clock wires at M5 after the tree, and with global-route parasitics after
routing. The worst setup paths before each repair are the issue inputs into
the arbiter's request flops, the arbiter to the read address of bank 1
copy 1, and ``res_data`` to the write data of the outer banks.

==================  ==========  ==========  ===========  ==========  ===========
Stage               Setup WNS   Setup TNS   Hold WNS FF  Overflow    Utilization
==================  ==========  ==========  ===========  ==========  ===========
Placement, before   -68.0 ps    -2,019 ps   --           --          --
Placement, after    +0.04 ps    0           --           --          46.0%
Clock tree          -1.6 ps     -4.6 ps     +6.6 ps      --          --
Global route        -19.4 ps    -99.0 ps    -7.5 ps      0           48.5%
==================  ==========  ==========  ===========  ==========  ===========

After repair at global routing the worst setup path is the ``core_rst_n``
crossing into the fabric's synchronizer, as in R09 (-28.3 ps there), followed
by ``res_data`` into the write data of bank 4 copy 1 (-14.3 ps) and bank 0
copy 0 (-14.0 ps) and the arbiter's grant flops (-12.4 ps). The one hold miss
at FF is a ``res_data`` input into ``u_bypass.gen_lane[0].gen_stage[0]``.
Global routing ends with 61,034 cells and 7,575 um2 of cell area without
taps, or 48.5% with the macros.

::

  R11 grt slow setup WNS    -19.4 ps TNS      -99.0 ps
  R11 grt fast hold  WNS     -7.5 ps TNS       -7.5 ps

Global routing used 31.5% of the resources with no overflow after six extra
iterations (M2 48.3%, M3 42.1%, M4 37.0%, M5 18.8%, M6 29.4%, M7 2.5%) and
666,784 um of wire. Before repair at global routing the worst setup slack was
-70.9 ps, at bank 5 copy 1's write data.

The die centre falls on the west edge of bank 3 copy 0. The tree builder put
the root buffer in bank 2's channel, at (94.39, 53.19) um, so the clock
scripts were left as they are. The tree balanced 137 branches to 40.9 ps. Loaded afresh with the
platform's clock wire estimate (51 ohm/um) instead of M5, the same database
reads -38.9 ps of setup at SS and -56.6 ps of hold at FF, all at
``u_bypass.gen_lane[5]`` registers behind the ``res_`` inputs, whose clock
then arrives 150 ps after their source registers'. The hold misses of R10 at
the same inputs point the same way. The sign-off view of the tree can only be
read from a routed database.

Power grid
----------

The sign-off grid check, run on the clock tree database read as the final
one, found both nets in one piece and fed from the M9 pins, with no pin or
shape cut off. It failed only on 7,748 supply pins of cells that repair added
after the grid was built, which the final stage's global connection ties.
The ``ir`` check could not run, because it needs the workload's power on the
final netlist with extracted parasitics, and was stopped while it built the
workload.

The flow's own drop analysis (``analyze_power_grid`` at SS with the M8 and M9
resistance of the final stage, default activity, placement parasitics) was
run on the same database instead. It is an estimate and no sign-off figure.
It fed every M9 strap and counted 78.0 mW, 61.9 mW of it in the macros
(5.2 mW each at SS, against the 2.5 mW that the IR analysis takes):

::

  [INFO PSM-0040] All shapes on net VDD are connected.
  Worstcase IR drop: 2.96e-02 V
  Percentage drop  : 4.70 %
  [INFO PSM-0040] All shapes on net VSS are connected.
  Percentage drop  : 4.09 %

The worst nodes on both nets are macro supply pins, first bank 4 copy 0,
then the copies of bank 1, bank 3 copy 0 and bank 4 copy 1. These are the
macros that only one M5 strap crosses (18 or 19 vias a net against 36 to 38
for two straps), because the 5.40 um strap pitch and the 8.36 um macro leave
one or two straps over a macro by where it falls. The cells' worst drop is
well below the macros'. The grid therefore carries the design, but the
macro connection is its weak point: M5 straps of the macro grid itself, two
or three over each macro at a fixed offset from its edge, would give every
macro the same number of vias. This was not tried in R11.

R10's VDD drop of 43.3% is not explained by this grid. On a connected grid
of the same straps R11 reads under 5% even at twice the macro power, and
R10's VDD drop was four times its VSS drop on the same straps, which points
at a local break on the turned floorplan or at the unfinished routes rather
than at the strap pitch. It has to be read again on a routed R11 database.

Not run
-------

Detailed routing, the final stage, and every sign-off check but ``grid``. The
clock skew over all sinks was not measured by the project's own check, which
needs the final database. OpenSTA's own skew report, which
counts the clock gates' pins, reads 256 ps for setup at SS and 146 ps for hold
at FF after global routing, and is no measure of the 80 ps limit. Setup and
hold at the other corners and in shift mode were read only in the flow's
view.
