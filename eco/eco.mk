# -----------------------------------------------------------------------------
# eco.mk: hold and transition ECO on the closed base revision
# -----------------------------------------------------------------------------

# The base revision is closed first, by the closing round on its routed
# database (variant base_closed), and that final database is copied into a
# variant of its own (eco_start). The ECO round then writes the variant
# eco_round, and the closing round, run again on that routed database under the
# ECO's rules, writes the variant eco, which sign-off judges. The base's
# scripts, RTL and results stay as they are.
ECO_ROUND_VARIANT ?= eco_round
ECO_VARIANT       ?= eco
ECO_START      := eco_start
ECO_START_RUNS  = $(FLOW_WORK)/results/asap7/glaslyn_prf/$(ECO_START)
ECO_START_KEYS  = $(FLOW_WORK)/keys/$(ECO_START)
ECO_BASE_RUNS   = $(FLOW_WORK)/results/asap7/glaslyn_prf/base_closed
ECO_BASE_KEYS   = $(FLOW_WORK)/keys/base
ECO_ROUND_RUNS  = $(FLOW_WORK)/results/asap7/glaslyn_prf/$(ECO_ROUND_VARIANT)

ECO_SDCS = eco/constraints/glaslyn_prf_eco_flow.sdc eco/constraints/glaslyn_prf_eco_func.sdc \
           eco/constraints/glaslyn_prf_eco_shift.sdc

# -----------------------------------------------------------------------------
# Repair margins
# -----------------------------------------------------------------------------

# Both margins stand over the rules that the ECO's flow SDC already holds
# (10 ps of hold uncertainty, 85 ps of transition), and both are kept small,
# because every repaired endpoint and net spends the 4% disturbance budget.
# R12's repair try added 3.2% of the instances at the base rules.
#
# Hold, 5 ps. Flat timing at the top reads hold inside a block 4 to 6 ps
# worse than the block alone (signoff help closing, asap7), so the block keeps
# 5 ps for it. The repair stage times hold with the fast corner alone, as
# sign-off does, and needs no more for its own view.
#
# Transition, 5%, so that repair aims at 81 ps. The stage reads the routed
# SPEF, and its slews equal sign-off's there (wire52459/A at 251.27 ps in both
# on R12's database), so only the nets of new and resized cells need margin.
# Those are estimated until they are routed again, and short, because a repair
# buffer is placed beside its loads. On R12's database, repair at 15% put
# 2,258 buffers on 1,584 nets and resized 200 cells, 3.9% of the instances
# before hold repair, and at 5% it put 673 buffers on 555 nets and resized 50.
ECO_REPAIR_HOLD_MARGIN = 5
ECO_REPAIR_SLEW_MARGIN = 5

# Hold repair at FF keeps this much setup slack there. The base's 300 ps left
# the far result data branches of the banks beside their slices at -2.3 ps on
# R13's database under the ECO's rules, and 100 ps met hold with its margin,
# after which the setup session restored SS setup from -19.5 ps to 0.
ECO_REPAIR_HOLD_SETUP_MARGIN = 100

# -----------------------------------------------------------------------------
# ECO run
# -----------------------------------------------------------------------------

.PHONY: eco eco-round eco-close signoff-eco

# Setup margin at SS for the hold session there and for setup repair. Only the
# nets of changed cells are routed again, so the rest keep their parasitics.
ECO_REPAIR_SETUP_MARGIN = 5

# The ECO round: hold at FF, hold at SS, then transition, setup and hold again
# at SS, then hold again at FF, each a session of eco.tcl with one corner
# loaded and the ECO's SDCs, then the closing round's route session
# (eco_route.tcl), which routes only the nets of new and changed cells and
# leaves every other wire and cell in place, then its trim session
# (eco_trim.tcl), which mends the routed result's last setup and transition
# misses by Vt swaps alone, then the final report, the GDS and a report per
# corner. The second hold passes follow the transition buffers, which on the
# first try of the round (R15) took hold at SS from +9.1 to -2.3 ps.
ECO_ARGS = FLOW_VARIANT=$(ECO_ROUND_VARIANT) \
           ECO_SOURCE_ODB=$(ECO_START_RUNS)/6_final.odb \
           ECO_SLOW_SPEF=$(ECO_START_RUNS)/6_final_slow.spef \
           ECO_FAST_SPEF=$(ECO_START_RUNS)/6_final_fast.spef \
           ECO_SDC=$(abspath eco/constraints/glaslyn_prf_eco_flow.sdc) \
           GLASLYN_FUNC_SDC=$(abspath eco/constraints/glaslyn_prf_eco_func.sdc) \
           ECO_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_REPAIR_SLEW_MARGIN) \
           ECO_HOLD_SETUP_MARGIN=$(ECO_REPAIR_HOLD_SETUP_MARGIN) ECO_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) \
           ECO_SETUP_HOLD=1 ECO_SLEW_LIMIT=85
ECO_ORFS = $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" $(ECO_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
ECO_INPUTS   = flow/eco.tcl flow/eco_route.tcl flow/eco_trim.tcl $(ECO_SDCS)
ECO_SETTINGS = $(PNR_SETTINGS) $(ECO_ARGS)

ECO_SESSIONS = \
  $(ECO_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl CORNERS=fast ECO_STEP=hold RUN_LOG_NAME_STEM=6_0_1_hold run && \
  $(ECO_ORFS) CORNERS=slow ECO_STEP=hold_slow RUN_LOG_NAME_STEM=6_0_2_hold_slow run && \
  $(ECO_ORFS) CORNERS=slow ECO_STEP=setup RUN_LOG_NAME_STEM=6_0_3_setup run && \
  $(ECO_ORFS) CORNERS=fast ECO_STEP=hold_last RUN_LOG_NAME_STEM=6_0_3_hold_last run && \
  $(call route_attempts,$(ECO_ARGS),$(ECO_ROUND_VARIANT)) && \
  $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" $(ECO_ARGS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl \
    RUN_LOG_NAME_STEM=6_0_5_trim run && \
  $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" $(ECO_ARGS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl \
    ECO_TRIM_APPLY=1 RUN_LOG_NAME_STEM=6_0_6_trim_apply run && \
  $(ECO_ORFS) do-6_report do-gds && \
  $(ECO_ORFS) CORNERS=slow ECO_STEP=report RUN_LOG_NAME_STEM=6_2_report_slow run && \
  $(ECO_ORFS) CORNERS=fast ECO_STEP=report RUN_LOG_NAME_STEM=6_2_report_fast run

# The start variant is copied again whenever the base's closing key changes,
# and the ECO round then runs as a stage of that variant, after it
eco:
	$(MAKE) --no-print-directory close FLOW_VARIANT=base
	@mkdir -p $(ECO_START_RUNS) $(ECO_START_KEYS) $(ECO_ROUND_RUNS) $(FLOW_WORK)/objects/asap7/glaslyn_prf/$(ECO_ROUND_VARIANT)
	@key=$$(sha256sum < $(ECO_BASE_KEYS)/close.key | cut -c1-64); \
	if [ ! -f $(ECO_START_RUNS)/6_final.odb ] || [ ! -f $(ECO_START_KEYS)/start.key ] || \
	   [ "$$(cat $(ECO_START_KEYS)/start.key)" != "$$key" ]; then \
	  rm -f $(ECO_START_KEYS)/*.key; \
	  for file in 1_2_yosys.v 6_final.odb 6_final_slow.spef 6_final_fast.spef; do \
	    cp $(ECO_BASE_RUNS)/$$file $(ECO_START_RUNS)/$$file || exit 1; \
	  done; \
	  echo $$key > $(ECO_START_KEYS)/start.key; \
	fi
	cp $(ECO_START_RUNS)/1_2_yosys.v $(ECO_ROUND_RUNS)/1_2_yosys.v
	$(MAKE) --no-print-directory eco-round FLOW_VARIANT=$(ECO_START)
	$(MAKE) --no-print-directory eco-close

eco-round:
	$(call flow_stage,eco,start,$(ECO_INPUTS),Repair,$(ECO_SETTINGS),$(ECO_SESSIONS),$(DONT_USE_PNR))

# The closing round of the base (flow.mk) on the ECO round's routed database,
# with the ECO's SDCs, its 85 ps transition limit for the trim session, and
# the base's margins, keyed after the ECO round. The ECO round repairs from
# the base's SPEF and estimates its own 959 new nets from placement; on its
# first routed result (R15, eco2) setup at SS read -37.6 ps against +5.2 ps
# estimated, with 70 pins over 85 ps, where the base's closing round had
# needed only 186 nets routed again. Its transition step also puts a repeater
# halfway along each long net whose routed wire keeps a pin over the limit
# after the stronger-driver passes (ECO_CLOSE_SPLIT, eco_close.tcl): on R15's
# closing round three passes left five such pins, 85.3 to 108.4 ps after
# routing, on nets of 22 to 31 um. The clock tree is the closed base's, whose
# own closing round narrowed its spread, so this one leaves it as it is
# (CLOSE_CLOCK_SPREAD empty).
ECO_CLOSE_ARGS = FLOW_VARIANT=$(ECO_START) FLOW_RUNS=$(ECO_ROUND_RUNS) CLOSE_AFTER=eco \
                 CLOSE_VARIANT=$(ECO_VARIANT) ECO_SLEW_LIMIT=85 ECO_CLOSE_SPLIT=1 \
                 CLOSE_CLOCK_SPREAD= \
                 REPAIR_SDC=eco/constraints/glaslyn_prf_eco_flow.sdc \
                 REPAIR_FUNC_SDC=eco/constraints/glaslyn_prf_eco_func.sdc

eco-close:
	$(MAKE) --no-print-directory close-stage $(ECO_CLOSE_ARGS)

# Sign-off of the ECO revision, then its own checks
signoff-eco: eco
	@status=0; \
	signoff run signoff/glaslyn_prf_eco.toml --out $(SIGNOFF_OUT)/glaslyn_prf_eco || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status
