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
             ECO_SLEW_LIMIT=85 ECO_CLOSE_SPLIT=1 \
             CLOSE_CLOCK_SPREAD=

# The grade's closing rounds leave its tree as it is (CLOSE_CLOCK_SPREAD
# empty): the grade clocks its issue gates late on purpose (R22) and balances
# its tree in a stage of its own (speed/balance.tcl).

.PHONY: speed speed-close2 speed-registers speed-registers-stage speed-close3 speed-balance speed-balance-stage \
        speed-close4 signoff-speed arbiter-equiv held-stages-speed

# Any flow stage of the grade, such as make speed-place or make speed-close
speed-%: $(SPEED_ARBITER)
	$(MAKE) --no-print-directory $* $(SPEED_ARGS)

# A second closing round on the first one's routed database. The first
# round's routing of its changed nets came out longer than its estimate from
# placement, and left 43 pins over 85 ps at SS (R23); this round judges them
# on that routing's SPEF, so its stronger drivers and halfway repeaters aim at
# the nets that are really long. Its keys live in the first round's variant,
# after a start key made from the first round's own.
SPEED_CLOSED2      = $(SPEED_VARIANT)_closed2
SPEED_CLOSED_KEYS  = $(FLOW_WORK)/keys/$(SPEED_CLOSED)

speed-close2: speed-close
	@mkdir -p $(SPEED_CLOSED_KEYS)
	@sha256sum < $(FLOW_WORK)/keys/$(SPEED_VARIANT)/close.key | cut -c1-64 > $(SPEED_CLOSED_KEYS)/start.key.tmp
	@mv $(SPEED_CLOSED_KEYS)/start.key.tmp $(SPEED_CLOSED_KEYS)/start.key
	$(MAKE) --no-print-directory close-stage $(SPEED_ARGS) FLOW_VARIANT=$(SPEED_CLOSED) \
	  FLOW_RUNS=$(FLOW_WORK)/results/asap7/glaslyn_prf/$(SPEED_CLOSED) \
	  CLOSE_AFTER=start CLOSE_VARIANT=$(SPEED_CLOSED2)

# The critical registers to a faster Vt on the second round's routed
# database (speed/flops.tcl), then the closing round's trim and the final
# report, GDS and a report per corner, in a variant of their own, which
# sign-off judges. Only masters change, so nothing is routed again. Keyed
# after the second round.
SPEED_REGISTERS      = $(SPEED_VARIANT)_registers
SPEED_REGISTERS_RUNS = $(FLOW_WORK)/results/asap7/glaslyn_prf/$(SPEED_REGISTERS)
SPEED_CLOSED2_RUNS   = $(FLOW_WORK)/results/asap7/glaslyn_prf/$(SPEED_CLOSED2)

# Registers under 15 ps of setup slack at SS are candidates; on R23's
# database those were 297, on the paths of every class that missed
SPEED_FLOPS_GUARD = 15

SPEED_FLOPS_ARGS = $(strip FLOW_VARIANT=$(SPEED_REGISTERS) \
                   ECO_SOURCE_ODB=$(SPEED_CLOSED2_RUNS)/6_final.odb \
                   FLOPS_SOURCE_ODB=$(SPEED_CLOSED2_RUNS)/6_1_fill.odb \
                   ECO_SDC=$(abspath $(REPAIR_SDC)) \
                   GLASLYN_FUNC_SDC=$(abspath $(SPEED_FUNC_SDC)) \
                   ECO_HOLD_MARGIN=$(CLOSE_HOLD_MARGIN) ECO_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) \
                   ECO_SLEW_MARGIN=$(CLOSE_SLEW_MARGIN) ECO_SLEW_LIMIT=85 \
                   FLOPS_GUARD=$(SPEED_FLOPS_GUARD))
SPEED_FLOPS_ORFS = $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" $(SPEED_FLOPS_ARGS)
SPEED_FLOPS_SESSIONS = \
  $(SPEED_FLOPS_ARGS) RUN_SCRIPT=$(CURDIR)/speed/flops.tcl CORNERS=slow FLOPS_STEP=pick \
    RUN_LOG_NAME_STEM=6_0_7_registers_pick run && \
  $(SPEED_FLOPS_ORFS) RUN_SCRIPT=$(CURDIR)/speed/flops.tcl CORNERS=fast FLOPS_STEP=hold \
    RUN_LOG_NAME_STEM=6_0_8_registers_hold run && \
  $(SPEED_FLOPS_ORFS) RUN_SCRIPT=$(CURDIR)/speed/flops.tcl CORNERS=slow FLOPS_STEP=apply \
    RUN_LOG_NAME_STEM=6_0_9_registers_apply run && \
  $(SPEED_FLOPS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl CORNERS=slow RUN_LOG_NAME_STEM=6_0_5_trim run && \
  $(SPEED_FLOPS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl CORNERS=slow ECO_TRIM_APPLY=1 \
    RUN_LOG_NAME_STEM=6_0_6_trim_apply run && \
  $(SPEED_FLOPS_ORFS) do-6_report do-gds && \
  $(SPEED_FLOPS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl CORNERS=slow ECO_STEP=report RUN_LOG_NAME_STEM=6_2_report_slow run && \
  $(SPEED_FLOPS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl CORNERS=fast ECO_STEP=report RUN_LOG_NAME_STEM=6_2_report_fast run

speed-registers: speed-close2
	$(MAKE) --no-print-directory speed-registers-stage FLOW_VARIANT=$(SPEED_CLOSED)

speed-registers-stage:
	@mkdir -p $(SPEED_REGISTERS_RUNS) $(FLOW_WORK)/objects/asap7/glaslyn_prf/$(SPEED_REGISTERS)
	cp $(SPEED_CLOSED2_RUNS)/1_2_yosys.v $(SPEED_CLOSED2_RUNS)/6_1_fill.sdc $(SPEED_CLOSED2_RUNS)/6_final.sdc \
	  $(SPEED_REGISTERS_RUNS)/
	$(call flow_stage,registers,close,speed/flops.tcl flow/eco_trim.tcl flow/eco.tcl $(SPEED_FUNC_SDC) $(REPAIR_SDC),Repair,$(PNR_SETTINGS) $(SPEED_FLOPS_ARGS),$(SPEED_FLOPS_SESSIONS),$(DONT_USE_PNR))

# The closing round a third time, on the registers stage's routed database:
# the second round left 4 pins over 85 ps at SS, three of them on one 52 um
# net that only that round's routing showed (R24), and hold at FF at +1.1 ps,
# under the round's 5 ps margin. The registers keep their Vt, since the
# round leaves registers alone. Its keys live in the registers stage's
# variant, after a start key made from that stage's own.
SPEED_CLOSED3        = $(SPEED_VARIANT)_closed3
SPEED_REGISTERS_KEYS = $(FLOW_WORK)/keys/$(SPEED_REGISTERS)

speed-close3: speed-registers
	@mkdir -p $(SPEED_REGISTERS_KEYS)
	@sha256sum < $(SPEED_CLOSED_KEYS)/registers.key | cut -c1-64 > $(SPEED_REGISTERS_KEYS)/start.key.tmp
	@mv $(SPEED_REGISTERS_KEYS)/start.key.tmp $(SPEED_REGISTERS_KEYS)/start.key
	$(MAKE) --no-print-directory close-stage $(SPEED_ARGS) FLOW_VARIANT=$(SPEED_REGISTERS) \
	  FLOW_RUNS=$(SPEED_REGISTERS_RUNS) CLOSE_AFTER=start CLOSE_VARIANT=$(SPEED_CLOSED3)

# -----------------------------------------------------------------------------
# Balance and a fourth closing round
# -----------------------------------------------------------------------------

# speed/balance.tcl on the third round's routed database: hold buffers off the
# paths that still miss, clock gates later ahead of the registers that miss and
# earlier ahead of the latest sinks (each by the Vt of its cells, kept where
# setup at SS gains), and the registers of the paths left to SLVT where hold at
# FF allows. The closing round that follows routes the joined nets and repairs
# hold with the paths under BALANCE_CRITICAL ps at SS kept free of buffers.
# BALANCE_SKEW leaves 4 ps under the 80 ps skew bound, BALANCE_PORT_SKEW
# 2.9 ps under the port skew bound (5% of the period), which does not hold the
# arbiter's issue registers (BALANCE_OFFSET), listed in the sign-off
# configuration as clocked apart for pin timing.
SPEED_BALANCE      = $(SPEED_VARIANT)_balance
SPEED_BALANCE_RUNS = $(FLOW_WORK)/results/asap7/glaslyn_prf/$(SPEED_BALANCE)
SPEED_CLOSED3_RUNS = $(FLOW_WORK)/results/asap7/glaslyn_prf/$(SPEED_CLOSED3)

SPEED_BALANCE_ARGS = $(strip FLOW_VARIANT=$(SPEED_BALANCE) \
                     BALANCE_SOURCE_ODB=$(SPEED_CLOSED3_RUNS)/6_final.odb \
                     ECO_SDC=$(abspath $(REPAIR_SDC)) \
                     GLASLYN_FUNC_SDC=$(abspath $(SPEED_FUNC_SDC)) \
                     ECO_HOLD_MARGIN=$(CLOSE_HOLD_MARGIN) ECO_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) \
                     BALANCE_CRITICAL=20 BALANCE_SKEW=76 BALANCE_PORT_SKEW=44 \
                     BALANCE_OFFSET='u_arbiter.gen_slot*')
SPEED_BALANCE_ORFS = $(ORFS) DONT_USE_CELLS="$(DONT_USE_PNR)" $(SPEED_BALANCE_ARGS) \
                     RUN_SCRIPT=$(CURDIR)/speed/balance.tcl
SPEED_BALANCE_SESSIONS = \
  $(SPEED_BALANCE_ARGS) RUN_SCRIPT=$(CURDIR)/speed/balance.tcl CORNERS=slow BALANCE_STEP=pick \
    RUN_LOG_NAME_STEM=6_0_10_balance_pick run && \
  $(SPEED_BALANCE_ORFS) CORNERS=fast BALANCE_STEP=check RUN_LOG_NAME_STEM=6_0_11_balance_check run && \
  $(SPEED_BALANCE_ORFS) CORNERS=slow BALANCE_STEP=apply RUN_LOG_NAME_STEM=6_0_12_balance_apply run

speed-balance: speed-close3
	$(MAKE) --no-print-directory speed-balance-stage FLOW_VARIANT=$(SPEED_REGISTERS)

speed-balance-stage:
	@mkdir -p $(SPEED_BALANCE_RUNS) $(FLOW_WORK)/objects/asap7/glaslyn_prf/$(SPEED_BALANCE)
	cp $(SPEED_CLOSED3_RUNS)/1_2_yosys.v $(SPEED_CLOSED3_RUNS)/6_final.sdc $(SPEED_BALANCE_RUNS)/
	$(call flow_stage,balance,close,speed/balance.tcl $(SPEED_FUNC_SDC) $(REPAIR_SDC),Repair,$(PNR_SETTINGS) $(SPEED_BALANCE_ARGS),$(SPEED_BALANCE_SESSIONS),$(DONT_USE_PNR))

SPEED_CLOSED4      = $(SPEED_VARIANT)_closed4
SPEED_BALANCE_KEYS = $(FLOW_WORK)/keys/$(SPEED_BALANCE)

speed-close4: speed-balance
	@mkdir -p $(SPEED_BALANCE_KEYS)
	@sha256sum < $(SPEED_REGISTERS_KEYS)/balance.key | cut -c1-64 > $(SPEED_BALANCE_KEYS)/start.key.tmp
	@mv $(SPEED_BALANCE_KEYS)/start.key.tmp $(SPEED_BALANCE_KEYS)/start.key
	$(MAKE) --no-print-directory close-stage $(SPEED_ARGS) FLOW_VARIANT=$(SPEED_BALANCE) \
	  FLOW_RUNS=$(SPEED_BALANCE_RUNS) CLOSE_AFTER=start CLOSE_VARIANT=$(SPEED_CLOSED4)

speed: speed-close4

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
