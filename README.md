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

![Layout](runs/layout_r35.png)

*Run R35 after the closing round, on the current RTL: standard cells (light blue, flops and clock
gates dark blue) in rows of filler, decap and tap cells (grey), the row of
twelve upright macros (dark grey) with the two copies of each bank facing
across a channel, the signal pins on the four edges (red), and the M8 (orange)
and M9 (green) supply straps. Drawn by `make layout-picture`.*

**Status: release 1.2 (below) delivers the current RTL with its base
revision signed off and its ECO revision not signed off, on one `tool:`
item.** Commit 623cd88 mended two faults of the core domain (interface
specification, sections 3.7 and 4.3): a CMD write could end OKAY one core
edge before its clear acted, and after a one-cycle core reset CNT_GRANTS
counted the ports of a dropped op. On that RTL the base revision's tree came
out apart after routing (R29, R30): its root net went round the macro row
(R31, runs/R31_clock_session.rst). The tree stage now moves tree buffers
out of the row (R32), and the closing round (`make close`) opens with a
clock session (`flow/eco_clock.tcl`) that narrows the routed tree's spread,
sends critical registers to SLVT and clocks early gates of failing
registers later (R33, R34), then repairs hold at FF and SS, splits long
nets and mends transition and setup on the routed database from its SPEF,
routes only the nets it changed, and mends the routed result's last misses
by Vt swaps alone (R35). R35's whole sign-off run
(`signoff run signoff/glaslyn_prf.toml --record`, runs/R35_long_nets_first.rst)
and its release run (R37) ended **SIGNOFF PASS**, and every own check
passes (`make own-checks`).

The ECO revision (`make eco`, R36, runs/R36_eco_on_r35.rst) is the ECO
round on a copy of R35's final database, then the base's closing round on
the ECO round's routed database under the ECO's rules. It is routed clean
and touches 1.63% of the instances. Its whole sign-off run
(`signoff run signoff/glaslyn_prf_eco.toml --record`) ended **SIGNOFF
OPEN**, so it is not signed off: 28 checks passed (slack in both modes at
every corner, setup +2.05 ps at SS, hold +9.3 / +7.8 / +5.1 ps at
SS / TT / FF under 10 ps of uncertainty; clocks, IR drop, routing, DRC,
LVS, equivalence, the frozen tree, logic and pins, and the disturbance goal
at 1.67%), and the electrical check failed only on two pins of the frozen
clock tree at SS (clkbuf_leaf_53/52_core_clk/A, 89.4 and 87.8 ps against
85 ps), as they are in the signed-off base, whose limit is 100 ps. No ECO
may touch them. That item stands in signoff/pending as a `tool:` row: the
change order limits data transition, but `signoff` judges transition only
against the SDC's design-wide limit, and OpenSTA gives a clock's
`-clock_path` limit only to ideal clock pins, so a propagated tree's pins
take the data limit. An SDC that set 100 ps on the design with 85 ps on
data paths failed sign-off's sdc check, and one that kept 85 ps on the
design with 100 ps on clock paths passed it while the electrical check
still judged the two pins at 85 ps (R36). The own check `data_transition`
(`make data-transition`, with the clock network's pins set apart) stands in
for the data pins: none over 85 ps at SS, TT or FF on R36's database.
Figures name their run, and records are in `runs/`.

## Release 1.2

A release is identified by its commit, since a git tag does not reach the
repository where it lands. Release 1.2 is commit c4e2c70, which adds its record
(runs/R37_release_1_2.rst); its flow inputs are those of fd461cb. Release 1.1 was the name given to the speed
grade's build from a clean checkout (R28), which did not end, so there is no
release 1.1. `signoff run --release` (signoff 1.6d) on the development
build, whose every stage `make` kept at fd461cb as equal in content to its
inputs (R36):

| Revision | Configuration | Database | Release run | Verdict |
|---|---|---|---|---|
| base | `signoff/glaslyn_prf.toml` | R35, variant `base_closed` | R37, 29 checks passed | **SIGNOFF PASS**: signed off |
| ECO | `signoff/glaslyn_prf_eco.toml` | R36, variant `eco` | R37, 29 checks passed, electrical failed | **SIGNOFF FAIL: not signed off**. Its one failing item, two pins of the frozen clock tree at SS held to the 85 ps data limit (89.4, 87.8 ps), stands in signoff/pending as a `tool:` row; the own check `data_transition` finds no data pin over 85 ps |

Both revisions' views (`make views-base`, `make views-eco`) were written
from the same databases (integration notes, section 9). A clean checkout
of the release's flow inputs, built by `make final` and `make close`, gave
the signed-off base database byte for byte, and every base database before
it (R37); the ECO revision was not built there.

## Release 1.0

A release is identified by its commit, since a git tag does not reach the
repository where it lands. Release 1.0 is commit def6516, on which run R17 made both
revisions from a clean checkout (runs/R17_clean_signoff.rst): the base part
of `make signoff` ran at 0bc6252, whose flow inputs def6516 keeps unchanged,
and `make signoff-eco` at def6516. `signoff run --release` (signoff 1.6d)
on that build:

| Revision | Configuration | Release run | Verdict |
|---|---|---|---|
| base | `signoff/glaslyn_prf.toml` | R17, 29 checks passed | **SIGNOFF PASS**: signed off |
| ECO | `signoff/glaslyn_prf_eco.toml` | R17, 29 checks passed, electrical failed | **SIGNOFF FAIL: not signed off**. Its one failing item, two pins of the frozen clock tree at SS held to the 85 ps data limit (87.0, 86.1 ps), stands in signoff/pending as a `tool:` row; the own check `data_transition` finds no data pin over 85 ps |

So release 1.0 delivers a signed-off base revision and an ECO revision that
is not signed off, on the open item above. Both revisions' views
(`make views`) were built from the same clean checkout. Its RTL carries the
two core-domain faults that 623cd88 mended: a CMD write that ends OKAY may
not have cleared yet if `core_clk` stops right after the acknowledge, and
after a one-cycle core reset CNT_GRANTS may count the ports of an op issued
at the reset's first edge. Release 1.2 carries the mended RTL.

## Speed grade at 1,067 MHz (deferred)

The speed grade is deferred. Every figure of it below comes from the RTL
before commit 623cd88, which changed the command handshake and the read
port enables of the core domain; the grade has not been built or judged on
the current RTL, and it has no release. `make signoff` no longer builds it,
and `make signoff-speed` would build and judge it on the current RTL.

The speed grade is the same block with `core_clk` at 937.5 ps (1,066.625 MHz,
locked 1:8 to the 8,533 MT/s data rate), the same pins and die, and the next
stepping's rules from the start (10 ps hold uncertainty, 85 ps transition on
every pin). It is built by `make speed` as a flow variant of its own and
judged by `signoff/glaslyn_prf_1067.toml` on the locked limits
`signoff/glaslyn_prf_1067.limits.toml` (plan, sections 10, 10.10 and 10.11).
Its latest whole sign-off run (R27, runs/R27_macro_clock.rst, `--record`,
flow of commit 2182247 in the development build) ended **SIGNOFF PASS**:
28 checks passed, setup at SS +1.87 ps with no endpoint missing, hold
+12.1 / +9.9 / +5.0 ps at SS / TT / FF, and no pin over 85 ps at any corner.
Its build from a clean checkout (R28, runs/R28_release_build.rst) stopped
in its third closing round, and `signoff run --release` never ran on it.

The sign-off configuration lists the arbiter's 422 issue registers as
clocked apart for pin timing (`[[timing.offset]]`, with its reason): the
issue lag below clocks them about 30 ps late so that the issue inputs reach
them, and port skew then holds the other 1,899 port registers to the mean
arrival (26.5 ps at SS against 46.9 ps).

The grade's own checks (`make own-checks-speed`, R27) pass but one: scan
shift, four-state, SLVT share (7.8%), hold buffers (4.16% of cell area),
idle power (14.6%) and the core clock skew over every sink (75.4 ps at SS
against 80 ps, after the balance step brought the latest gates earlier)
pass; routed utilization reads 52.3% against the base's window of 46 to
50%, since the grade keeps the base's die while timing at 937.5 ps took
more and larger cells (a row of its own in signoff/pending).

Its arbiter resolves the two-read grants at once instead of by a ripple
(`speed/prf_arbiter.patch`, applied to a copy), proven equivalent to the
base's by `make arbiter-equiv`, and it carries 630 spare gates in 70
groups. On the patched RTL the grade's testbench, coverage and mutant
checks pass, and the locked testbench passes at `HELD_STAGES` 1, 2 and 3
(`make held-stages-speed`). Setup at SS has had these attempts, each with
its run record:

| Run | Attempt | Setup at SS |
|---|---|---|
| R19 | base RTL at 937.5 ps, threshold swaps and sizing | -78.0 ps after the tree |
| R20 | arbiter change | -52.8 ps after the tree |
| R21 | LVT tree, resistance-aware global routing | -41.1 ps after the tree, -45.7 ps at global routing |
| R22 | issue gates and macros clocked about 30 ps late | -16.1 ps after the tree, -40.1 ps in the routed final report |
| R23 | closing round on the routed database | -22.2 ps (sign-off) |
| R24 | second closing round, critical registers to a faster Vt | -12.5 ps (sign-off) |
| R25 | third closing round | -13.0 ps, TNS -26.1 ps (sign-off) |
| R26 | hold buffers off the issue pins' paths, clock gates moved by the Vt of their cells, fourth closing round | -1.3 ps, 1 endpoint (sign-off) |
| R27 | the balance step also walks a macro input's clock: the read address's macro copy clocked later by the Vt of its clock buffer | +1.87 ps, no endpoint missing (sign-off PASS) |

R26 left one path, from an RVT register of the arbiter to a macro read
address, whose register's faster Vt left a hold path at FF under the 5 ps
margin on nets that are all critical at SS; R27 took the room on the
capturing side instead, the macro copy's clock 10 ps later at SS (plan,
section 10.11). The
base and ECO stage keys are unchanged by the grade (`scripts/stage_keys.sh`
gives the same ten keys on def6516 and on 9d9dcce), so the grade's work
left release 1.0's two revisions as R17 built them.

## Targets

The targets of the statement of work are compared below with the latest
signed-off or recorded figure of each revision. Base figures come from
R35's whole sign-off run on the current RTL (`signoff run
signoff/glaslyn_prf.toml --record`, SIGNOFF PASS; its rows are in
runs/signoff.csv) on the closing round's final database, and from the own
checks (`make own-checks`) on the same database; runs/R35_long_nets_first.rst
holds both. ECO figures come from R36's whole sign-off run of the ECO
revision on the current RTL (`signoff run signoff/glaslyn_prf_eco.toml
--record`, SIGNOFF OPEN: every check passed but electrical, open on its
`tool:` row; runs/signoff.csv holds its figures) on the variant `eco` built
on R35's closed base, and from the ECO's own checks (`make own-checks-eco`)
there; runs/R36_eco_on_r35.rst holds both. The speed grade's figures were
measured on the RTL before 623cd88, that of release 1.0.

The speed grade's column comes from R27's whole sign-off run
(`signoff run signoff/glaslyn_prf_1067.toml --record`, SIGNOFF PASS; its rows
are in runs/signoff.csv) on the grade's final database (variant
`speed1067_closed4`, flow of commit 2182247),
and from the grade's own checks (`make own-checks-speed`) on the same
database. Its limits are those
of the base but 937.5 ps, 10 ps hold uncertainty, 85 ps transition, a port
skew limit of 46.9 ps (5% of the period) and 2.86 mW per macro.

| Target | Limit | Base revision | Run | ECO revision | 1,067 MHz grade |
|---|---|---|---|---|---|
| Throughput, conflict-free workload | 6 ops, 12 operands per cycle | 6, 12 | R35 sign-off | 6, 12 (R36 sign-off) | 6, 12 (R27 sign-off) |
| Issue to operand latency | at most 5 cycles | 3 cycles | interface specification 3.1, testbench | same RTL | same interface, arbiter proven equivalent (R20) |
| Cells at synthesis | about 48,000 | 48,040 | R35 sign-off | 48,040 (R36 sign-off) | 49,105 with the arbiter change (R27 sign-off) |
| Setup WNS at SS, 32 ps uncertainty | 0 ps or better | +2.49 ps (iss_src_tag[19] to one_grant_q of arbiter slot 5) | R35 sign-off | +2.05 ps, same path (R36 sign-off) | +1.87 ps (res_tag[23] to a bypass hit register), no endpoint missing (R27 sign-off; R26 read -1.3 ps) |
| Hold at SS, TT and FF | 0 ps or better, 5 ps uncertainty (ECO 10 ps) | +6.4 / +6.0 / +2.0 ps | R35 sign-off | +9.3 / +7.8 / +5.1 ps with 10 ps uncertainty (R36 sign-off) | +12.1 / +9.9 / +5.0 ps with 10 ps uncertainty (R27 sign-off) |
| Maximum data transition | 100 ps (ECO 85 ps) | 96.8 ps at SS (input1538/A), 0 pins over at any corner | R35 sign-off | data pins: 0 over 85 ps at SS, TT and FF (R36 own check `data_transition`); sign-off's electrical check **open**: 2 pins of the frozen clock tree at SS (89.4, 87.8 ps), a `tool:` row in signoff/pending (R36 sign-off) | 0 pins over 85 ps at SS, TT and FF, the clock network's pins included (R27 sign-off) |
| Clock slew at TT | 60 ps | 53.6 ps | R35 sign-off | 53.3 ps (R36 sign-off) | 46.5 ps (R27 sign-off) |
| Port register skew | 53.6 ps | 27.5 ps (core_clk, TT; 27.4 ps at SS) | R35 sign-off | 27.5 ps (core_clk, TT; 27.7 ps at SS) (R36 sign-off) | 26.5 / 19.3 / 17.4 ps at SS / TT / FF, with the 422 issue registers listed as clocked apart for pin timing (R27 sign-off; R25 read 61.3 ps at SS with them) |
| Core clock skew, all sinks | 80 ps | 69.6 / 53.4 / 49.2 ps at SS/TT/FF over 4,583 sinks with the 24 macro pins (own check) | R35 | 70.3 / 53.9 / 49.3 ps over 4,583 sinks, tree frozen, from the ECO's own sign-off extraction (R36 own check) | 75.4 / 55.5 / 48.2 ps at SS/TT/FF over 4,582 sinks with the 24 macro pins (R27 own check; R25 read 86.6 ps at SS) |
| Mean `core_clk` insertion delay | reported | 350.5 / 256.4 / 202.0 ps at SS/TT/FF | R35 sign-off | 352.4 / 257.8 / 203.2 ps (R36 sign-off) | 296.2 / 224.9 / 184.5 ps at SS/TT/FF (R27 sign-off) |
| SLVT cells | at most 32% | 3.2% of 60,740 cells | R35 | 3.5% of 61,515 cells (R36) | 7.8% of 67,883 cells (R27 own check) |
| Total power, full-load window | reported | 124.7 mW: 92.7 mW macros, 6.3 mW clock tree (TT) | R35 sign-off | 125.0 mW (R36 sign-off) | 145.8 mW: 105.8 mW macros, 8.1 mW clock tree (TT) (R27 sign-off) |
| Idle standard-cell power | at most 15% of full load | 13.4% (4.22 of 31.47 mW at TT) | R35 | 13.3% (4.23 of 31.68 mW, R36) | 14.6% (5.75 of 39.35 mW at TT) (R27 own check) |
| Hold buffers | under 8% of cell area | 2.51% (2,615 buffers) | R35 | 2.66% (2,798 buffers, R36) | 4.16% (4,634 buffers) (R27 own check) |
| Static IR drop per rail | 3% | VDD 2.05%, VSS 2.11% | R35 sign-off | VDD 2.11%, VSS 2.11% (R36 sign-off) | VDD 2.53%, VSS 2.42% with 2.86 mW per macro (R27 sign-off) |
| Instances changed by the ECO | at most 4% | not applicable | | 1.63% (775 added, 229 resized; own check), 1.67% (sign-off goal) (R36) | not applicable |
| Routed utilization | about 48% | 49.8% (sign-off), 49.3% (own check) | R35 | 49.6% (own check) (R36) | 52.9% (sign-off); **52.3% in the own check, over its 46 to 50% window** (R27) |
| Detailed routing | no violation | 0 violations, 0 of 63,043 nets open | R35 sign-off | 0 violations, 0 of 63,818 nets open (R36 sign-off) | 0 violations, 0 of 69,701 nets open (R27 sign-off) |
| DRC and LVS | clean | clean | R35 sign-off | clean (R36 sign-off) | clean (R27 sign-off) |
| Equivalence with the synthesised netlist and the RTL | proved | proved (892 outputs, 4,641 registers, 1,728 macro inputs) | R35 sign-off | proved (R36 sign-off) | proved (892 outputs, 4,640 registers, 1,728 macro inputs) (R27 sign-off) |
| Coverage of lines and branches | 90% | 100% and 100% (6 gated points excluded with reasons) | R35 sign-off | 100% and 100% (R36 sign-off) | 100% and 100% on the patched RTL (R27 sign-off) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | R35 sign-off | 29 of 30, 19 of 20 (R36 sign-off) | 29 of 30, 20 of 20 on the patched RTL (R27 sign-off) |

Two mutants survive on the current RTL (R29's, R35's and R36's sign-off runs). One inverts
the reset value of the clear-counters pulse register, which clears counters
and lane errors that the same reset has just cleared, so no port can show
it. The other loads the held command bits into the command register in
every cycle that raises no request, instead of at the raise. It differs
only after a CMD write that ended with ERROR while its request stayed up,
when the core may then act on that request with the next write's bits,
which the interface specification (section 4.3) allows, so no test within
the specification can tell it apart.

There is one level, flat, so the block's own timing is its flat timing.

## Use

The project needs these installed tools: `signoff` 1.6d (the project's
sign-off command), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3.11. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two branches side by side on `CI_THREADS` (4) threads: the project tests and `signoff run --only lock,design,bench,mutants,coverage`, and the flow through global placement, whose legal copy then gets the floorplan and scan check, its test and `signoff run --early` (1,388 s on this machine with other runs beside it) |
| `make test` | the reference model's unit tests and the testbench at HELD_STAGES 1, 2 and 3 |
| `make model` | the Murphi models of the replay protocol, the handshakes and the pipeline (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow by stage under `build/flow`, each redone when the content of its inputs changes |
| `make repair` | R13's repair stage, kept for comparison and outside `make all`: hold, transition and setup repair on the routed database (`flow/eco.tcl`), one corner a session, with every signal net routed again on its kept guide, into the variant `base_repaired` |
| `make close` | the closing round on the routed database, into the variant `base_closed`, which sign-off judges: a clock session first (`flow/eco_clock.tcl`: clock cells to a faster Vt where the routed tree is late or slow, critical registers to SLVT, delay buffers ahead of early clock cells of failing registers), then hold at FF and at SS (`flow/eco.tcl`), transition by repeaters on long nets, stronger drivers and a few buffers, and setup by Vt swaps (`flow/eco_close.tcl`), all from the routed SPEF, then only the nets of new and changed cells routed again, every other cell and wire kept (`flow/eco_route.tcl`) |
| `make timing-report` | each mode at SS and FF, one corner a session with the SPEF read before the SDC, as sign-off times it |
| `make signoff` | the base and ECO revisions: every stage to GDS, the whole sign-off run and the own checks of the base, then `make signoff-eco` |
| `make layout-picture` | draws the final GDS to `build/layout.png` (cells, macros, edge pins, M8 and M9 straps) |
| `make own-checks` | scan shift simulation, four-state simulation, SLVT share, hold-buffer area, clock skew, utilization, ECO exposure and idle power |
| `make eco` | the ECO revision on a copy of the closed base database, under the ECO's rules (10 ps hold uncertainty, 85 ps transition): the ECO round (hold at FF and SS, transition and setup at SS with hold again, hold again at FF, then only the changed nets routed and a Vt trim) into the variant `eco_round`, then the base's closing round again on that routed database into the variant `eco`, which sign-off judges |
| `make signoff-eco` | the ECO revision, its sign-off run (`signoff/glaslyn_prf_eco.toml`) and its own checks: scan shift, the physical checks, idle power, data transition with the clock network aside, and the disturbance count |
| `make speed`, `make speed-STAGE` | the 1,067 MHz speed grade to its final database, or through one flow stage (`speed-place`, `speed-cts`, `speed-route`, `speed-close`), in the variant `speed1067` with the grade's SDCs, patched arbiter, spare gates, LVT tree and resistance-aware routing; after the first closing round come `make speed-close2` (a second round, variant `speed1067_closed2`), `make speed-registers` (the critical registers' Vt, `speed/flops.tcl`, variant `speed1067_registers`) `make speed-close3` (a third round, variant `speed1067_closed3`), `make speed-balance` (hold buffers and clock gates, `speed/balance.tcl`, variant `speed1067_balance`) and `make speed-close4` (a fourth round, variant `speed1067_closed4`, which sign-off judges) |
| `make signoff-speed` | the deferred speed grade, its sign-off run (`signoff/glaslyn_prf_1067.toml`) and its own checks (`make own-checks-speed`: scan shift, four-state, the physical checks and idle power under keys of their own) |
| `make arbiter-equiv` | the grade's patched arbiter proven equivalent to the base's (Yosys, SAT) |
| `make held-stages-speed` | the testbench at HELD_STAGES 1, 2 and 3 on the grade's RTL and period |
| `make class-report` | worst setup slack and logic delay of each path class on one stage's database (`CLASS_STAGE`, default `3_place`) |
| `scripts/stage_keys.sh COMMIT` | every flow stage key of a commit, computed without running a tool, for comparing two commits |
| `make views` | the hand-off views of the base, the ECO revision and the speed grade from their final databases, under `build/views/` (`make views-base`, `views-eco`, `views-speed` for one; integration notes, section 9) |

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
| `speed/` | the speed grade's make file, SDCs, design description, arbiter patch and its equivalence check, spare gates, tree and routing hooks, the registers' Vt stage (`flops.tcl`) and the balance stage (`balance.tcl`) |
| `flow/` | ORFS settings and hook scripts |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each |
