# -----------------------------------------------------------------------------
# speed.mk: the 1,067 MHz speed grade of the same block
# -----------------------------------------------------------------------------

# The grade runs the base flow's stages in a variant of its own, with its own
# functional SDC (0.9375 ns, 10 ps hold uncertainty, 85 ps transition), its own
# synthesis period and spare gates after global placement. Its settings and
# files join its stages' keys only (flow.mk), so the base and ECO revisions'
# keys stay as released.
SPEED_VARIANT    ?= speed1067
SPEED_CLOSED      = $(SPEED_VARIANT)_closed
SPEED_ABC_PERIOD ?= 937.5
SPEED_FUNC_SDC    = speed/constraints/glaslyn_prf_1067_func.sdc
SPEED_SHIFT_SDC   = speed/constraints/glaslyn_prf_1067_shift.sdc

SPEED_ORFS_ARGS = GLASLYN_FUNC_SDC=$(CURDIR)/$(SPEED_FUNC_SDC) \
                  ABC_CLOCK_PERIOD_IN_PS=$(SPEED_ABC_PERIOD) \
                  POST_GLOBAL_PLACE_TCL=$(CURDIR)/speed/global_place.tcl

# The closing round reads the grade's functional SDC through the base flow
# SDC, trims to 85 ps and splits long nets, as the ECO revision's does
SPEED_ARGS = FLOW_VARIANT=$(SPEED_VARIANT) \
             GRADE_ORFS_ARGS="$(strip $(SPEED_ORFS_ARGS))" \
             GRADE_SYNTH_INPUTS="$(SPEED_FUNC_SDC) $(SPEED_SHIFT_SDC)" \
             GRADE_PLACE_INPUTS="speed/global_place.tcl speed/spares.tcl" \
             REPAIR_FUNC_SDC=$(SPEED_FUNC_SDC) \
             ECO_SLEW_LIMIT=85 ECO_CLOSE_SPLIT=1

.PHONY: speed signoff-speed

# Any flow stage of the grade, such as make speed-place or make speed-close
speed-%:
	$(MAKE) --no-print-directory $* $(SPEED_ARGS)

speed: speed-close

# Sign-off of the grade, then its own checks
signoff-speed: speed
	@status=0; \
	signoff run signoff/glaslyn_prf_1067.toml --out $(SIGNOFF_OUT)/glaslyn_prf_1067 || status=1; \
	$(MAKE) --no-print-directory own-checks-speed || status=1; \
	exit $$status
