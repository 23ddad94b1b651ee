# Glaslyn-PRF

Glaslyn-PRF (level `glaslyn_prf`) is the integer physical register file and
operand-delivery block of one performance core, in ASAP7 at 933.375 MHz. Each
cycle it takes up to six issued micro-ops with twelve 9-bit source tags and,
three cycles after the issue edge, delivers their twelve 64-bit operands to
the execution lanes or returns the op to the scheduler for replay. The 384
registers sit in six banks of two 64x64 1R1W macros (12 `fakeregfile_64x64`),
with an arbiter for the twelve read ports, a bypass network that holds the
last result of every lane (HELD_STAGES = 1), a written scoreboard, an operand
predictor and an AHB-Lite control port on its own 400 MHz clock.

![Layout](runs/layout.png)

*Run R12 after detailed routing: cell rails (M1, blue), M4 (red) with the
routed wires and the macros' pins, the row of twelve upright macros (white),
the two copies of each bank facing across a channel, and the M8 and M9
supply straps. Drawn by `scripts/layout_picture.py`.*

**Status: not signed off.** The specification, reference model, Murphi
models, RTL, testbench, constraints and the flow are in place, and the RTL is
frozen (design specification, section 9); its one change since, from a
failing directed test, drops the result tag of a replayed producer. The
macros now stand upright in one row, and run R12 took the design from
synthesis through clean detailed routing to a GDS: routing, DRC and LVS are
clean, and the function checks pass. The whole sign-off run of R12 still
fails on setup (-35.2 ps) and hold (-13.3 ps at FF) at the `res_` inputs,
data and clock transition, port skew and static IR drop (5.97%). Every miss
stands in `signoff/pending`; figures name their run, and records are in
`runs/`.

## Targets

The targets of the statement of work are compared below with the latest
measured figure. Sign-off figures of R12 come from its whole run on the
final database of the base flow, before the repair stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, conflict-free workload | 6 ops, 12 operands per cycle | 6.000, 12.000 | R12 sign-off |
| Issue to operand latency | at most 5 cycles | 3 cycles | interface specification 3.1, testbench |
| Cells at synthesis | about 48,000 | 48,380 | R12 sign-off |
| Setup WNS at SS, 32 ps uncertainty | 0 ps or better | -35.2 ps, 41 endpoints, `res_data` into bank 0's write data | R12 sign-off |
| Hold at SS, TT and FF, 5 ps uncertainty | 0 ps or better | +11.9 / -0.3 / -13.3 ps, 82 endpoints at FF, all at `res_` inputs | R12 sign-off |
| Maximum data transition | 100 ps | 251 ps at SS, 133 pins | R12 sign-off |
| Clock slew at TT | 60 ps | 79.3 ps on 5 of 4,640 register clock pins | R12 sign-off |
| Port register skew | 53.6 ps | 64.2 ps at SS, 17 of 2,320 port registers | R12 sign-off |
| Core clock skew, all sinks | 80 ps | 108.8 / 102.7 / 97.6 ps at SS/TT/FF over 4,582 sinks with the 24 macro pins (own check; sign-off's figure 101.6 ps) | R12 |
| SLVT cells | at most 32% | 2.8% of 62,471 cells | R12 |
| Total power, full-load window | reported | 126.9 mW: 92.7 mW macros, 8.4 mW clock tree (sign-off, TT) | R12 sign-off |
| Idle standard-cell power | at most 15% of full load | 7.1% (2.39 of 33.70 mW at TT, workload windows) | R12 |
| Hold buffers | under 8% of cell area | 4.62% (4,889 buffers) | R12 |
| Static IR drop per rail | 3% | VDD 5.97%, VSS 5.12% | R12 sign-off |
| Routed utilization | about 48% | 50.2% | R12 sign-off |
| Detailed routing | no violation | none after 12 iterations | R12 |
| DRC and LVS | clean | clean (DRC on 49 of 242 windows) | R12 sign-off |
| Coverage of lines and branches | 90% | 100% and 100% (6 gated points excluded with reasons) | R12 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | R12 sign-off |

The one surviving mutant inverts the reset value of the clear-counters pulse
register, which clears counters and lane errors that the same reset has just
cleared, so no port can show it.

The whole sign-off run of R12, `signoff run signoff/glaslyn_prf.toml -D
variant=base`, passes 21 checks. Routing, DRC and LVS failed there only on
pending rows from R10 that no longer matched a miss, and these rows are gone.
The run record lists the causes of the other misses and the fixes planned.

There is one level, flat, so the block's own timing is its flat timing.

## Use

The project needs these installed tools: `signoff` 1.6d (the project's
sign-off command), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3.11. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two branches side by side on `CI_THREADS` (4) threads: the project tests and `signoff run --only lock,design,bench,mutants,coverage`, and the flow through global placement, whose legal copy then gets the floorplan and scan check, its test and `signoff run --early` |
| `make test` | the reference model's unit tests and the testbench at HELD_STAGES 1, 2 and 3 |
| `make model` | the Murphi models of the replay protocol, the handshakes and the pipeline (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow by stage under `build/flow`, each redone when the content of its inputs changes |
| `make repair` | hold and transition repair on the routed database (`flow/eco.tcl`), into the variant `base_repaired`; its detailed routing does not yet finish (run record R12) |
| `make signoff` | every stage to GDS, the whole sign-off run and the project's own checks |
| `make layout-picture` | draws the final GDS to `build/layout.png` (cells, macros, edge pins, M8 and M9 straps) |
| `make own-checks` | scan shift simulation, four-state simulation, SLVT share, hold-buffer area, clock skew, utilization, ECO exposure and idle power |
| `make eco` | the ECO revision: the repair stage under the ECO's rules (10 ps hold uncertainty, 85 ps transition) on a copy of the closed base database, into the variant `eco`; no run has finished yet |
| `make signoff-eco` | the ECO revision, its sign-off run (`signoff/glaslyn_prf_eco.toml`) and its own disturbance check |
| `make views` | the hand-off views of each revision that has a final database, under `build/views/` (integration notes, section 9) |

`build/` may be a link to a cache folder; a clean checkout builds every
result from committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | design specification (`plan.rst`), interface specification, review table, model checking, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/` | project tests, generated cases (`tests/cases/`) and the macro model |
| `constraints/` | SDC for the modes func and shift |
| `eco/` | the ECO revision's make file and its SDC for the modes and the repair stage |
| `flow/` | ORFS settings and hook scripts |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each |
