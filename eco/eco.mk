# -----------------------------------------------------------------------------
# eco.mk: hold and transition ECO on the closed base revision
# -----------------------------------------------------------------------------

# The base revision is closed first, by the repair stage and the closing round
# on its routed database (variant base_closed), and that final database is
# copied into a variant of its own, from which the repair stage writes the
# variant eco. The base's scripts, RTL and results stay as they are.
ECO_VARIANT    := eco
ECO_START      := eco_start
ECO_START_RUNS  = $(FLOW_WORK)/results/asap7/glaslyn_prf/$(ECO_START)
ECO_START_KEYS  = $(FLOW_WORK)/keys/$(ECO_START)
ECO_BASE_RUNS   = $(FLOW_WORK)/results/asap7/glaslyn_prf/base_closed
ECO_BASE_KEYS   = $(FLOW_WORK)/keys/base
ECO_RUNS        = $(FLOW_WORK)/results/asap7/glaslyn_prf/$(ECO_VARIANT)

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

.PHONY: eco signoff-eco

# The start variant is copied again whenever the base's final key, the ECO's
# SDCs or its margins change
eco:
	$(MAKE) --no-print-directory close FLOW_VARIANT=base
	@mkdir -p $(ECO_START_RUNS) $(ECO_START_KEYS)
	@key=$$( { cat $(ECO_BASE_KEYS)/close.key; sha256sum $(ECO_SDCS) | cut -c1-64; \
	           echo "$(ECO_REPAIR_HOLD_MARGIN) $(ECO_REPAIR_SLEW_MARGIN) $(ECO_REPAIR_HOLD_SETUP_MARGIN)"; } | sha256sum | cut -c1-64 ); \
	if [ ! -f $(ECO_START_RUNS)/6_final.odb ] || [ ! -f $(ECO_START_KEYS)/eco.key ] || \
	   [ "$$(cat $(ECO_START_KEYS)/eco.key)" != "$$key" ]; then \
	  rm -f $(ECO_START_KEYS)/*.key; \
	  for file in 1_2_yosys.v 6_final.odb 6_final.spef; do \
	    cp $(ECO_BASE_RUNS)/$$file $(ECO_START_RUNS)/$$file || exit 1; \
	  done; \
	  for stage in synth floorplan place cts route final; do \
	    cp $(ECO_BASE_KEYS)/$$stage.key $(ECO_START_KEYS)/$$stage.key || exit 1; \
	  done; \
	  echo $$key > $(ECO_START_KEYS)/eco.key; \
	fi
	$(MAKE) --no-print-directory repair FLOW_VARIANT=$(ECO_START) REPAIR_VARIANT=$(ECO_VARIANT) \
	  REPAIR_SDC=eco/constraints/glaslyn_prf_eco_flow.sdc \
	  REPAIR_FUNC_SDC=eco/constraints/glaslyn_prf_eco_func.sdc \
	  ECO_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_REPAIR_SLEW_MARGIN) \
	  ECO_HOLD_SETUP_MARGIN=$(ECO_REPAIR_HOLD_SETUP_MARGIN)

# Sign-off of the ECO revision, then its own checks
signoff-eco: eco
	@status=0; \
	signoff run signoff/glaslyn_prf_eco.toml --out $(SIGNOFF_OUT)/glaslyn_prf_eco || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status
