# -----------------------------------------------------------------------------
# flow.mk: flow stages, redone when their inputs change
# -----------------------------------------------------------------------------

# Each stage keeps a key: the hash of the previous stage's key, of its own input
# files, of its own sections of config.mk and of the settings given here. A stage
# runs only when its key changes, so an edit reruns the stage that reads it and
# every later one, whatever the dates.

# A stage's recipe runs the flow through $(MAKE), which make runs even under -n,
# and would then record the stage's key as if it had run
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
$(error the flow stages cannot be dry-run with make -n)
endif

FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
HELD_STAGES  ?=

# A speed grade gives the flow its own settings and files (speed/speed.mk).
# Both join its stages' keys, and both are empty for the base revision.
GRADE_ORFS_ARGS ?=
GRADE_SYNTH_INPUTS ?=
GRADE_PLACE_INPUTS ?=
GRADE_CTS_INPUTS ?=
GRADE_ROUTE_INPUTS ?=

# A diagnostic run can stop detailed routing after this iteration (from 0), to reach
# a GDS and a whole sign-off run while routing is not yet clean
FLOW_ROUTE_END_ITERATION ?=

FLOW_WORK  := $(abspath $(FLOW_BUILD))
FLOW_KEYS  := $(FLOW_WORK)/keys/$(FLOW_VARIANT)
FLOW_RUNS  := $(FLOW_WORK)/results/asap7/glaslyn_prf/$(FLOW_VARIANT)

# -----------------------------------------------------------------------------
# Cell lists
# -----------------------------------------------------------------------------

# Given on the command line, because the platform's config overwrites DONT_USE_CELLS.
# DFFHQx4 has no scan twin, so flops map to DFFHQN. SLVT is kept out of synthesis
# and left to timing repair. The RTL's own ICGx1 instances stay, since a dont-use
# cell is only kept from being chosen.
DONT_USE_BASE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE_SYNTH := $(DONT_USE_BASE) *_ASAP7_75t_SL
DONT_USE_PNR   := $(DONT_USE_BASE)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

FLOW_RTL ?= rtl/prf_pkg.sv $(filter-out rtl/prf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# A trial value of HELD_STAGES is given to synthesis through a run-time copy of the package
ifneq ($(HELD_STAGES),)
FLOW_PACKAGE := $(FLOW_WORK)/objects/held_stages_$(HELD_STAGES)/prf_pkg.sv
FLOW_SOURCES  = $(FLOW_PACKAGE) $(abspath $(filter-out rtl/prf_pkg.sv,$(FLOW_RTL)))
else
FLOW_SOURCES  = $(abspath $(FLOW_RTL))
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(FLOW_THREADS) \
         $(if $(FLOW_ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_END_ITERATION)) \
         VERILOG_FILES="$(FLOW_SOURCES)" \
         $(GRADE_ORFS_ARGS)

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

SYNTH_INPUTS     = $(FLOW_RTL) constraints/glaslyn_prf_func.sdc constraints/glaslyn_prf_flow.sdc $(GRADE_SYNTH_INPUTS)
FLOORPLAN_INPUTS = flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS     = flow/result_split.tcl flow/scan_stitch.tcl flow/place_repair.tcl $(GRADE_PLACE_INPUTS)
CTS_INPUTS       = flow/cts_pre.tcl flow/cts.tcl $(GRADE_CTS_INPUTS)
ROUTE_INPUTS     = flow/route_pre.tcl $(GRADE_ROUTE_INPUTS)
FINAL_INPUTS     = flow/final.tcl

SYNTH_SETTINGS   = $(DONT_USE_SYNTH) $(HELD_STAGES)$(if $(GRADE_ORFS_ARGS), $(GRADE_ORFS_ARGS))
PNR_SETTINGS     = $(DONT_USE_PNR)$(if $(GRADE_ORFS_ARGS), $(GRADE_ORFS_ARGS))

comma := ,

# Sections of config.mk by their ruled titles, the part above the first having none
config_sections = awk 'BEGIN { split("$(1)", wanted, ",") } \
  previous ~ /^\# -+$$/ && /^\# [A-Z]/ { section = substr($$0, 3) } \
  { previous = $$0; for (i in wanted) if (section == wanted[i]) print }' flow/config.mk

# $(1) stage, $(2) previous stage, $(3) input files, $(4) config sections,
# $(5) settings, $(6) ORFS steps, $(7) cell list
define flow_stage
	@mkdir -p $(FLOW_KEYS)
	@key=$$( { cat $(if $(2),$(FLOW_KEYS)/$(2).key,/dev/null); \
	           $(if $(strip $(3)),sha256sum $(3) | cut -c1-64;) \
	           $(call config_sections,$(4)); echo "$(5)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_KEYS)/$(1).key ] && [ "$$(cat $(FLOW_KEYS)/$(1).key)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(FLOW_KEYS)/$(1).key; \
	  start=$$(date +%s); \
	  $(ORFS) DONT_USE_CELLS="$(7)" $(6) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_KEYS)/$(1).time; \
	  echo $$key > $(FLOW_KEYS)/$(1).key; \
	fi
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.PHONY: synth floorplan place place-global place-legal cts route final timing-report repair close \
        close-stage

synth: $(FLOW_PACKAGE)
	$(call flow_stage,synth,,$(SYNTH_INPUTS),$(comma)Synthesis,$(SYNTH_SETTINGS),do-yosys-canonicalize do-yosys do-1_synth,$(DONT_USE_SYNTH))

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),Corners$(comma)Floorplan,$(PNR_SETTINGS),do-floorplan,$(DONT_USE_PNR))

place: floorplan
	$(call flow_stage,place,floorplan,$(PLACE_INPUTS),Placement,$(PNR_SETTINGS),do-place,$(DONT_USE_PNR))

# Global placement alone, then its legal copy, for the checks of CI
place-global: floorplan
	$(call flow_stage,place_global,floorplan,$(PLACE_INPUTS),Placement,$(PNR_SETTINGS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(DONT_USE_PNR))

place-legal: place-global
	$(call flow_stage,place_legal,place_global,flow/place_legal.tcl,Placement,$(PNR_SETTINGS),RUN_SCRIPT=$(CURDIR)/flow/place_legal.tcl RUN_LOG_NAME_STEM=3_3_place_gp_legal run,$(DONT_USE_PNR))

# The tree stage's SDC keeps its port delays but not their reference pins, which
# the routing stage picks again (route_pre.tcl)
cts: place
	$(call flow_stage,cts,place,$(CTS_INPUTS),Clock tree,$(PNR_SETTINGS),do-cts,$(DONT_USE_PNR))
	sed -i -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(FLOW_RUNS)/4_cts.sdc
	@! grep -q -- -reference_pin $(FLOW_RUNS)/4_cts.sdc

route: cts
	$(call flow_stage,route,cts,$(ROUTE_INPUTS),Routing,$(PNR_SETTINGS) $(FLOW_ROUTE_END_ITERATION),do-route,$(DONT_USE_PNR))

final: route
	$(call flow_stage,final,route,$(FINAL_INPUTS),Finishing,$(PNR_SETTINGS) gds,do-finish do-gds,$(DONT_USE_PNR))

# Routed timing of each sign-off mode at the slow and fast corners, one session
# each, with the final stage's extraction
TIMING_VIEWS = func:slow func:fast shift:slow shift:fast

timing-report: final
	@pids=""; for view in $(TIMING_VIEWS); do \
	  mode=$${view%:*}; corner=$${view#*:}; \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" NUM_CORES=2 CORNERS=$$corner TIMING_MODE=$$mode \
	    TIMING_SDC=$(CURDIR)/constraints/glaslyn_prf_$$mode.sdc RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl \
	    RUN_LOG_NAME_STEM=6_timing_$${mode}_$$corner run > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	head -q -n 6 $(FLOW_WORK)/reports/asap7/glaslyn_prf/$(FLOW_VARIANT)/6_timing_*.rpt; exit $$status

# Hold and slew repair on the routed database, written as the filled database of a
# variant of its own, whose final report and GDS are then made as usual. Hold is
# repaired in a session with the fast corner alone and slew and setup in one with
# the slow corner alone, since the SDC's port budgets follow the corner loaded.
# Each corner is then reported from its own extraction. Another revision gives
# its own SDCs, variant and margins (ECO_HOLD_MARGIN, ECO_SLEW_MARGIN).
REPAIR_VARIANT  ?= $(FLOW_VARIANT)_repaired
REPAIR_SDC      ?= constraints/glaslyn_prf_flow.sdc
REPAIR_FUNC_SDC ?= constraints/glaslyn_prf_func.sdc
REPAIR_SPEF     ?= $(FLOW_RUNS)/6_final.spef
REPAIR_RUNS      = $(FLOW_WORK)/results/asap7/glaslyn_prf/$(REPAIR_VARIANT)
REPAIR_INPUTS    = flow/eco.tcl $(REPAIR_SDC) $(REPAIR_FUNC_SDC)
REPAIR_SETTINGS  = $(PNR_SETTINGS) $(REPAIR_VARIANT) $(REPAIR_SDC) $(REPAIR_FUNC_SDC) \
                   $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_HOLD_SETUP_MARGIN) \
                   $(ECO_SETUP_MARGIN) $(ECO_ROUTE_CLEAR)

REPAIR_ARGS = FLOW_VARIANT=$(REPAIR_VARIANT) \
              ECO_SOURCE_ODB=$(FLOW_RUNS)/6_final.odb \
              ECO_SLOW_SPEF=$(REPAIR_SPEF) \
              ECO_FAST_SPEF=$(REPAIR_SPEF) \
              ECO_SDC=$(abspath $(REPAIR_SDC)) \
              GLASLYN_FUNC_SDC=$(abspath $(REPAIR_FUNC_SDC)) \
              RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
REPAIR_ORFS = $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" $(REPAIR_ARGS)

# One ORFS call a session, chained after the stage's first
REPAIR_SESSIONS = \
  $(REPAIR_ARGS) CORNERS=fast ECO_STEP=hold RUN_LOG_NAME_STEM=6_0_1_hold run && \
  $(REPAIR_ORFS) CORNERS=slow ECO_STEP=hold_slow RUN_LOG_NAME_STEM=6_0_2_hold_slow run && \
  $(REPAIR_ORFS) CORNERS=slow ECO_STEP=setup RUN_LOG_NAME_STEM=6_0_3_setup run && \
  $(REPAIR_ORFS) CORNERS=slow ECO_STEP=route RUN_LOG_NAME_STEM=6_0_4_route run && \
  $(REPAIR_ORFS) do-6_report do-gds && \
  $(REPAIR_ORFS) CORNERS=slow ECO_STEP=report RUN_LOG_NAME_STEM=6_2_report_slow run && \
  $(REPAIR_ORFS) CORNERS=fast ECO_STEP=report RUN_LOG_NAME_STEM=6_2_report_fast run

repair: final
	@mkdir -p $(REPAIR_RUNS)
	cp $(FLOW_RUNS)/1_2_yosys.v $(REPAIR_RUNS)/1_2_yosys.v
	$(call flow_stage,repair,final,$(REPAIR_INPUTS),Repair,$(REPAIR_SETTINGS),$(REPAIR_SESSIONS),$(DONT_USE_PNR))

# The closing round on the routed database, into the variant $(FLOW_VARIANT)_closed,
# which sign-off judges. Clock cells first move to a faster Vt where the routed
# tree is late or slow (eco_clock.tcl). Hold is repaired at FF and then at SS (eco.tcl, one
# corner a session, from the routed SPEF), then transition by stronger drivers
# and a few buffers and setup by Vt swaps alone (eco_close.tcl), and only the
# nets of new and changed cells are routed again, with every other cell and
# wire kept (eco_route.tcl), and last misses of the routed result mended by Vt
# swaps alone, which keep every wire (eco_trim.tcl). The repair stage above
# routes every signal net again instead, which on R13 took 87 minutes and
# moved setup by 30 ps.
CLOSE_VARIANT  ?= $(FLOW_VARIANT)_closed
CLOSE_RUNS      = $(FLOW_WORK)/results/asap7/glaslyn_prf/$(CLOSE_VARIANT)

# Margins of the closing round. Only the changed nets are routed again, so the
# rest keep their parasitics and the margins are small: 5 ps of hold, which
# also covers a top's flat timing reading hold inside a block 4 to 6 ps worse
# (signoff help closing, asap7), 5 ps of setup, and 3% of transition.
CLOSE_HOLD_MARGIN  ?= 5
CLOSE_SETUP_MARGIN ?= 5
CLOSE_SLEW_MARGIN  ?= 3

# Input pins that the routed SPEF keeps over the transition limit after the
# stronger-driver passes get a repeater halfway along their net
# (eco_close.tcl). On R33 the base's round ran without it and two load pins
# of one 58 um net (place42238/A, place42236/A) routed at 108.2 and 106.7 ps
# at SS, the first also at 100.1 ps at TT.
ECO_CLOSE_SPLIT ?= 1

# Clock session (eco_clock.tcl), at SS with the SDC's derate:
#   - CLOSE_CLOCK_SPREAD: the spread over every core_clk sink that it aims
#     at, in ps, under the own check's 80 ps. On R30's routed database swaps
#     without the guard on the sinks' own data inputs reached 53.5 ps, and
#     with it stopped at 88.2 ps (R31). Empty leaves the tree as it is;
#   - CLOSE_CLOCK_SLEW: the edge in ps over which a sink's driver goes to
#     SLVT. Sign-off allows 60 ps at TT, and on R30 read 72.9 ps at TT where
#     the flow read 94.5 ps at SS;
#   - CLOSE_CLOCK_TNS: the total negative slack in ps that the swaps may add;
#   - CLOSE_CLOCK_DELAY: the delay in ps taken for a BUFx2 ahead of a clock
#     cell (R30: 23.5 to 29.5 ps), CLOSE_CLOCK_SETUP_KEEP: the setup slack
#     in ps that paths from the registers under it keep after it, and
#     CLOSE_CLOCK_LIMIT: how far in ps after the earliest sink such a buffer
#     may put a sink, under the own check's 80 ps.
CLOSE_CLOCK_SPREAD     ?= 55
CLOSE_CLOCK_SLEW       ?= 72
CLOSE_CLOCK_TNS        ?= 100
CLOSE_CLOCK_DELAY      ?= 30
CLOSE_CLOCK_SETUP_KEEP ?= 10
CLOSE_CLOCK_LIMIT      ?= 70
# RVT registers with a pin under CLOSE_CLOCK_REGISTERS ps of setup slack at
# SS go to SLVT in the same session, before its delay buffers; empty leaves
# every register as it is
CLOSE_CLOCK_REGISTERS  ?= 15

CLOSE_INPUTS    = flow/eco_clock.tcl flow/eco.tcl flow/eco_close.tcl flow/eco_route.tcl flow/eco_trim.tcl \
                  $(REPAIR_SDC) $(REPAIR_FUNC_SDC)
CLOSE_ARGS = $(strip FLOW_VARIANT=$(CLOSE_VARIANT) \
             ECO_CLOCK_SOURCE_ODB=$(FLOW_RUNS)/6_final.odb \
             ECO_CLOCK_ODB=$(CLOSE_RUNS)/6_0_0_clock.odb \
             ECO_CLOCK_SPREAD=$(CLOSE_CLOCK_SPREAD) ECO_CLOCK_SLEW=$(CLOSE_CLOCK_SLEW) \
             ECO_CLOCK_TNS=$(CLOSE_CLOCK_TNS) ECO_CLOCK_DELAY=$(CLOSE_CLOCK_DELAY) \
             ECO_CLOCK_SETUP_KEEP=$(CLOSE_CLOCK_SETUP_KEEP) ECO_CLOCK_LIMIT=$(CLOSE_CLOCK_LIMIT) \
             ECO_CLOCK_REGISTER_GUARD=$(CLOSE_CLOCK_REGISTERS) \
             ECO_SOURCE_ODB=$(CLOSE_RUNS)/6_0_0_clock.odb \
             ECO_SLOW_SPEF=$(REPAIR_SPEF) \
             ECO_FAST_SPEF=$(REPAIR_SPEF) \
             ECO_CLOSE_ODB=$(CLOSE_RUNS)/6_0_2_hold_slow.odb \
             ECO_CLOSE_REFERENCE=1 \
             ECO_SDC=$(abspath $(REPAIR_SDC)) \
             GLASLYN_FUNC_SDC=$(abspath $(REPAIR_FUNC_SDC)) \
             ECO_HOLD_MARGIN=$(CLOSE_HOLD_MARGIN) ECO_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) \
             ECO_SLEW_MARGIN=$(CLOSE_SLEW_MARGIN) \
             $(if $(ECO_SLEW_LIMIT),ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT)) \
             $(if $(ECO_CLOSE_SPLIT),ECO_CLOSE_SPLIT=$(ECO_CLOSE_SPLIT)))
CLOSE_SETTINGS  = $(PNR_SETTINGS) $(CLOSE_ARGS)
CLOSE_ORFS = $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" $(CLOSE_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

# The route session (eco_route.tcl), started again while it stops on pins
# without access points and lists more of them, at most five times. In R14 the
# first three sessions each stopped on one more write data pin of the same
# macro (bank 1 copy 1, wdata_in[34], [37], [38]), one at a time, before the
# nets of a blocked pin's neighbours within 5 um were routed again as well.
# $(1) the session's settings, $(2) its variant
route_blocked = $(FLOW_WORK)/objects/asap7/glaslyn_prf/$(2)/eco_route_blocked.txt
route_attempts = \
  rm -f $(route_blocked) && \
  { for attempt in 1 2 3 4 5; do \
      listed=$$(cat $(route_blocked) 2>/dev/null | wc -l); \
      $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" $(1) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
        RUN_LOG_NAME_STEM=6_0_4_route_$$attempt run && break; \
      [ $$attempt -lt 5 ] && [ $$(cat $(route_blocked) 2>/dev/null | wc -l) -gt $$listed ] || exit 1; \
    done; }

CLOSE_SESSIONS = \
  $(CLOSE_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl CORNERS=slow RUN_LOG_NAME_STEM=6_0_0_clock run && \
  $(CLOSE_ORFS) CORNERS=fast ECO_STEP=hold RUN_LOG_NAME_STEM=6_0_1_hold run && \
  $(CLOSE_ORFS) CORNERS=slow ECO_STEP=hold_slow RUN_LOG_NAME_STEM=6_0_2_hold_slow run && \
  $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" $(CLOSE_ARGS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl \
    RUN_LOG_NAME_STEM=6_0_3_close run && \
  $(call route_attempts,$(CLOSE_ARGS),$(CLOSE_VARIANT)) && \
  $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" $(CLOSE_ARGS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl \
    RUN_LOG_NAME_STEM=6_0_5_trim run && \
  $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" $(CLOSE_ARGS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl \
    ECO_TRIM_APPLY=1 RUN_LOG_NAME_STEM=6_0_6_trim_apply run && \
  $(CLOSE_ORFS) do-6_report do-gds && \
  $(CLOSE_ORFS) CORNERS=slow ECO_STEP=report RUN_LOG_NAME_STEM=6_2_report_slow run && \
  $(CLOSE_ORFS) CORNERS=fast ECO_STEP=report RUN_LOG_NAME_STEM=6_2_report_fast run

close: final
	$(MAKE) --no-print-directory close-stage

# The stage alone, on whatever database FLOW_RUNS holds, keyed after the stage
# CLOSE_AFTER of FLOW_VARIANT: the ECO revision closes its own routed database
# with it (eco/eco.mk, eco-close)
CLOSE_AFTER ?= final

close-stage:
	@mkdir -p $(CLOSE_RUNS) $(FLOW_WORK)/objects/asap7/glaslyn_prf/$(CLOSE_VARIANT)
	cp $(FLOW_RUNS)/1_2_yosys.v $(CLOSE_RUNS)/1_2_yosys.v
	$(call flow_stage,close,$(CLOSE_AFTER),$(CLOSE_INPUTS),Repair,$(CLOSE_SETTINGS),$(CLOSE_SESSIONS),$(DONT_USE_PNR))

$(FLOW_WORK)/objects/held_stages_%/prf_pkg.sv: rtl/prf_pkg.sv
	@mkdir -p $(dir $@)
	sed -E 's/(parameter int HELD_STAGES *= *)[0-9]+/\1$*/' $< > $@
	@grep -q "HELD_STAGES = $*;" $@ || { echo "HELD_STAGES not found in $<"; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Reports and checks
# -----------------------------------------------------------------------------

.PHONY: synth-sizes place-report class-report check-floorplan layout-picture

# First synthesis at each accepted HELD_STAGES, one variant each
synth-sizes:
	@for stages in 1 2 3; do \
	  $(MAKE) --no-print-directory synth HELD_STAGES=$$stages FLOW_VARIANT=held$$stages || exit 1; \
	done
	@printf "%-12s %10s %14s\n" HELD_STAGES cells "area (um2)"
	@for stages in 1 2 3; do \
	  stat=$(FLOW_WORK)/reports/asap7/glaslyn_prf/held$$stages/synth_stat.txt; \
	  cells=$$(awk '/cells$$/ && !done {print $$1; done=1}' $$stat); \
	  area=$$(awk '/Chip area/ {print $$NF}' $$stat | tail -1); \
	  printf "%-12s %10s %14s\n" $$stages $$cells $$area; \
	done

place-report: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_report run

# Setup slack and logic delay of each path class on a stage's database, with
# placement parasitics or the SPEF given
CLASS_STAGE ?= 3_place
CLASS_SPEF  ?=
CLASS_RPT    = $(FLOW_WORK)/reports/asap7/glaslyn_prf/$(FLOW_VARIANT)/$(CLASS_STAGE)_classes.rpt

class-report:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" RUN_SCRIPT=$(CURDIR)/flow/report_classes.tcl \
	  CLASS_ODB=$(CLASS_STAGE).odb CLASS_SDC=$(CLASS_STAGE).sdc CLASS_SPEF=$(CLASS_SPEF) \
	  CLASS_REPORT=$(CLASS_RPT) RUN_LOG_NAME_STEM=$(CLASS_STAGE)_classes run
	@cat $(CLASS_RPT)

check-floorplan: place
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $(FLOW_RUNS)/3_place.odb --config flow/config.mk

# Picture of the final layout for the README, written to the build folder
LAYOUT_GDS     ?= $(FLOW_RUNS)/6_final.gds
LAYOUT_PICTURE ?= build/layout.png

layout-picture:
	klayout -zz -r scripts/layout_picture.py -rd gds=$(LAYOUT_GDS) -rd png=$(LAYOUT_PICTURE) \
	  -rd lef="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef"
