# -----------------------------------------------------------------------------
# speed.mk: the 1,067 MHz speed grade of the same block
# -----------------------------------------------------------------------------

# The grade runs the base flow's stages in a variant of its own, with its own
# functional SDC (0.9375 ns, 10 ps hold uncertainty, 85 ps transition), its own
# synthesis period, an arbiter patched on a copy of its RTL and spare gates
# after global placement. Its settings and files join its stages' keys only
# (flow.mk), so the base and ECO revisions' keys stay as released.
SPEED_VARIANT    ?= speed1067
SPEED_CLOSED      = $(SPEED_VARIANT)_closed
SPEED_ABC_PERIOD ?= 937.5
SPEED_FUNC_SDC    = speed/constraints/glaslyn_prf_1067_func.sdc
SPEED_SHIFT_SDC   = speed/constraints/glaslyn_prf_1067_shift.sdc

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

# The arbiter resolves its two-read grants at once instead of by a ripple
# (speed/prf_arbiter.patch); every other file is the base revision's
SPEED_RTL_DIR = build/speed/rtl
SPEED_ARBITER = $(SPEED_RTL_DIR)/prf_arbiter.sv
SPEED_RTL     = $(patsubst rtl/prf_arbiter.sv,$(SPEED_ARBITER),rtl/prf_pkg.sv \
                  $(filter-out rtl/prf_pkg.sv,$(sort $(wildcard rtl/*.sv))))

$(SPEED_ARBITER): rtl/prf_arbiter.sv speed/prf_arbiter.patch
	@mkdir -p $(dir $@)
	cp rtl/prf_arbiter.sv $@.tmp
	patch -s --no-backup-if-mismatch $@.tmp speed/prf_arbiter.patch
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

SPEED_ORFS_ARGS = GLASLYN_FUNC_SDC=$(CURDIR)/$(SPEED_FUNC_SDC) \
                  ABC_CLOCK_PERIOD_IN_PS=$(SPEED_ABC_PERIOD) \
                  POST_GLOBAL_PLACE_TCL=$(CURDIR)/speed/global_place.tcl \
                  POST_CTS_TCL=$(CURDIR)/speed/cts.tcl \
                  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/speed/route_pre.tcl

# The closing round reads the grade's functional SDC through the base flow
# SDC, trims to 85 ps and splits long nets, as the ECO revision's does
SPEED_ARGS = FLOW_VARIANT=$(SPEED_VARIANT) \
             FLOW_RTL="$(strip $(SPEED_RTL))" \
             GRADE_ORFS_ARGS="$(strip $(SPEED_ORFS_ARGS))" \
             GRADE_SYNTH_INPUTS="$(SPEED_FUNC_SDC) $(SPEED_SHIFT_SDC)" \
             GRADE_PLACE_INPUTS="speed/global_place.tcl speed/spares.tcl" \
             GRADE_CTS_INPUTS="speed/cts.tcl" \
             GRADE_ROUTE_INPUTS="speed/route_pre.tcl" \
             REPAIR_FUNC_SDC=$(SPEED_FUNC_SDC) \
             ECO_SLEW_LIMIT=85 ECO_CLOSE_SPLIT=1

.PHONY: speed signoff-speed arbiter-equiv held-stages-speed

# Any flow stage of the grade, such as make speed-place or make speed-close
speed-%: $(SPEED_ARBITER)
	$(MAKE) --no-print-directory $* $(SPEED_ARGS)

speed: speed-close

# Sign-off of the grade, then its own checks
signoff-speed: speed
	@status=0; \
	signoff run signoff/glaslyn_prf_1067.toml --out $(SIGNOFF_OUT)/glaslyn_prf_1067 || status=1; \
	$(MAKE) --no-print-directory own-checks-speed || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# RTL checks
# -----------------------------------------------------------------------------

# The patched arbiter against the base's, ports and registers matched by name
arbiter-equiv: $(SPEED_ARBITER)
	bash speed/arbiter_equiv.sh rtl/prf_arbiter.sv $(SPEED_ARBITER) build/speed/equiv

# The testbench at HELD_STAGES 1, 2 and 3 on the grade's RTL and period
held-stages-speed: $(SPEED_ARBITER)
	HELD_RTL="$(filter-out rtl/prf_pkg.sv,$(SPEED_RTL))" HELD_PERIOD_NS=0.9375 HELD_BUILD=build/held_stages_1067 \
	  THREADS=$(TEST_THREADS) bash tests/test_held_stages.sh
