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

*Run R09 after global routing: cell rails (M1, blue), the two rows of six
turned macros with their pins (M4, red) and the M8 and M9 supply straps.
Drawn by `scripts/layout_picture.py`.*

**Status: not signed off.** The specification, reference model, Murphi
models, RTL, testbench, constraints and the flow are in place, and the RTL is
frozen (design specification, section 9). The first full pass reached
detailed routing twice (R08, R09) and could not finish it: the turned macros'
M4 pins break the end-of-line rules at every via, 11,855 of the 11,892
violations left after five iterations of R09, and a turned macro cannot be
built in a FinFET process anyway. The macros must stand upright, which
changes the floorplan. R10 stopped R09's detailed routing after two
iterations to reach a GDS, and the whole sign-off run judged it: setup,
hold, data and clock slew, IR drop, DRC and LVS fail there, the last three
mostly or wholly from the unfinished routing. A directed test added from a
second review fails: the result of a replayed producer is delivered to its
consumers. Every miss stands in `signoff/pending`; figures name their run,
and records are in `runs/`.

## Targets

The targets of the statement of work are compared below with the latest
measured figure. "Open" means not yet measured on a routed design.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, conflict-free workload | 6 ops, 12 operands per cycle | 6.000, 12.000 | function run |
| Issue to operand latency | at most 5 cycles | 3 cycles | interface specification 3.1, testbench |
| Cells at first synthesis | about 48,000 | 47,844 (HELD_STAGES 1) | R01 |
| Setup WNS at SS, 32 ps uncertainty | 0 ps or better | -16.5 ps, 11 endpoints (sign-off, dirty routing); the `core_rst_n` crossing +6.6 ps | R10 |
| Hold at SS, TT and FF, 5 ps uncertainty | 0 ps or better | -6.4 / -11.5 / -18.6 ps at `res_` inputs, 223 endpoints at FF (sign-off) | R10 |
| Maximum data transition | 100 ps | 143 ps at SS, 435 pins (sign-off) | R10 |
| Clock slew at TT | 60 ps | 76.9 ps, 38 of 4,472 register clock pins (sign-off) | R10 |
| Core clock skew, all sinks | 80 ps | 79.7 / 68.8 / 64.2 ps at SS/TT/FF over 4,414 sinks with the 24 macro pins | R10 |
| SLVT cells | at most 32% | 2.2% | R10 |
| Total power, full-load window | reported | 124.5 mW: 92.6 mW macros (Liberty and 2.5 mW each), 31.9 mW standard cells (sign-off, TT) | R10 |
| Idle standard-cell power | at most 15% of full load | could not run: Icarus cannot compile the testbench | |
| Hold buffers | under 8% of cell area | 4.03% | R10 |
| Static IR drop per rail | 3% | VDD 43.3%, VSS 10.3% (sign-off, dirty routing) | R10 |
| Routed utilization | 46 to 50% | 46.9% | R10 |
| Detailed routing | no violation | 11,892 after 5 iterations, 11,855 at the turned macros' pins | R09 |
| DRC and LVS | clean | 228 DRC markers in 49 of 242 windows, 758 shorts, on routing stopped after 2 iterations | R10 |
| Coverage of lines and branches | 90% | 100% and 100% at 58bb4ba (6 gated points excluded with reasons); not measurable since test=replayed_result fails | function run |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 at 58bb4ba; not measurable since test=replayed_result fails | function run |

The function run is `signoff run signoff/glaslyn_prf.toml --only
lock,design,bench,mutants,coverage` at commit 58bb4ba (SIGNOFF PARTIAL, all
five checks passed). Its one surviving mutant inverts the reset value of the
clear-counters pulse register, which clears counters and lane errors that the
same reset has just cleared, so no port can show it.

Run R09's globally routed database, given to `signoff run --only
gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid` in place of
the final one, passes size, equiv, rtl, structure, crossings, placement and macros. gatesim
fails only on test=replayed_result, and grid finds the supply pins of cells
that repair added at global routing unconnected, which the final stage's
global_connect would tie (run record R09).

The whole sign-off run of R10, `signoff run signoff/glaslyn_prf.toml -D
variant=r09dirty`, ends SIGNOFF OPEN: 17 checks pass, and the 12 others are
open with every failing item in `signoff/pending`. Its run record lists them. Its timing, power and IR
figures rest on routing that is not finished, and are first figures only.

There is one level, flat, so the block's own timing is its flat timing.

## Use

The project needs these installed tools: `signoff` 1.6d (the project's
sign-off command), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3.11. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: project tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make test` | the reference model's unit tests and the testbench at HELD_STAGES 1, 2 and 3 |
| `make model` | the Murphi models of the replay protocol, the handshakes and the pipeline (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow by stage under `build/flow`, each redone when the content of its inputs changes |
| `make signoff` | every stage to GDS, the whole sign-off run and the project's own checks |
| `make own-checks` | scan shift simulation, four-state simulation, SLVT share, hold-buffer area, clock skew, utilization, ECO exposure and idle power |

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
| `flow/` | ORFS settings and hook scripts |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each |
