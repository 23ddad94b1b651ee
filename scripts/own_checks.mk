# ------------------------------------------------------------------------------
# own_checks.mk: the project's own checks beside signoff
# ------------------------------------------------------------------------------

OWN_CHECKS_RESULTS ?= build/flow/results/asap7/glaslyn_prf/base_closed
OWN_CHECKS_WORK    ?= build/own_checks
OWN_CHECKS_DESIGN  ?= design.json

# The sign-off run whose extraction of each corner the physical checks read
OWN_CHECKS_SIGNOFF ?= build/signoff/glaslyn_prf

.PHONY: own-checks scan-sim four-state physical-checks idle-power test-own-checks \
        own-checks-eco eco-disturbance data-transition own-checks-speed

# Every check runs, so that each writes or clears its own pending row
own-checks:
	@status=0; \
	for target in scan-sim four-state physical-checks idle-power; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

scan-sim:
	python3 scripts/scan_shift_sim.py --netlist $(OWN_CHECKS_RESULTS)/6_final.v \
	  --work $(OWN_CHECKS_WORK)/scan

four-state:
	bash scripts/four_state_sim.sh $(OWN_CHECKS_DESIGN) $(OWN_CHECKS_WORK)/four_state

physical-checks:
	python3 scripts/physical_checks.py --odb $(OWN_CHECKS_RESULTS)/6_final.odb \
	  --sdc $(OWN_CHECKS_RESULTS)/6_final.sdc --spef $(OWN_CHECKS_RESULTS)/6_final.spef \
	  --signoff $(OWN_CHECKS_SIGNOFF) --work $(OWN_CHECKS_WORK)/physical --threads 4

idle-power:
	python3 scripts/idle_power.py --design $(OWN_CHECKS_DESIGN) --netlist $(OWN_CHECKS_RESULTS)/6_final.v \
	  --odb $(OWN_CHECKS_RESULTS)/6_final.odb --sdc $(OWN_CHECKS_RESULTS)/6_final.sdc \
	  --spef $(OWN_CHECKS_RESULTS)/6_final.spef --work $(OWN_CHECKS_WORK)/idle_power

# Data transition with the clock network's pins aside, which sign-off's
# electrical check cannot set apart (data_transition.py); run for the ECO
# revision, whose frozen tree has pins over its 85 ps
data-transition:
	python3 scripts/data_transition.py --odb $(OWN_CHECKS_RESULTS)/6_final.odb \
	  --sdc $(OWN_CHECKS_RESULTS)/6_final.sdc --spef $(OWN_CHECKS_RESULTS)/6_final.spef \
	  --work $(OWN_CHECKS_WORK)/data_transition

test-own-checks:
	bash tests/test_own_checks.sh
	bash tests/test_eco_disturbance.sh

# ------------------------------------------------------------------------------
# ECO revision
# ------------------------------------------------------------------------------

OWN_CHECKS_BASE_RESULTS ?= build/flow/results/asap7/glaslyn_prf/base_closed
OWN_CHECKS_ECO_RESULTS  ?= build/flow/results/asap7/glaslyn_prf/eco

# The base revision's checks again on the ECO's database, each under a key of
# its own, then the disturbance count
OWN_CHECKS_ECO = OWN_CHECKS_RESULTS=$(OWN_CHECKS_ECO_RESULTS) OWN_CHECKS_WORK=$(OWN_CHECKS_WORK)/eco \
                 OWN_CHECKS_SIGNOFF=build/signoff/glaslyn_prf_eco OWN_KEY_PREFIX=eco_

own-checks-eco:
	@status=0; \
	for target in scan-sim physical-checks idle-power data-transition; do \
	  $(MAKE) --no-print-directory $$target $(OWN_CHECKS_ECO) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-disturbance || status=1; \
	exit $$status

# Instances added, resized, moved or removed against the closed base, at most 4%
eco-disturbance:
	$(PYTHON_EXE) scripts/eco_disturbance.py --base $(OWN_CHECKS_BASE_RESULTS)/6_final.odb \
	  --eco $(OWN_CHECKS_ECO_RESULTS)/6_final.odb

# ------------------------------------------------------------------------------
# 1,067 MHz speed grade
# ------------------------------------------------------------------------------

OWN_CHECKS_SPEED_RESULTS ?= build/flow/results/asap7/glaslyn_prf/speed1067_closed4

# The base revision's checks on the grade's database, each under a key of its
# own, with the grade's period for the workload. Sign-off's electrical check
# judges every pin against 85 ps here, the clock tree's too, so the data
# transition check of the ECO is not needed.
OWN_CHECKS_SPEED = OWN_CHECKS_RESULTS=$(OWN_CHECKS_SPEED_RESULTS) OWN_CHECKS_WORK=$(OWN_CHECKS_WORK)/speed \
                   OWN_CHECKS_SIGNOFF=build/signoff/glaslyn_prf_1067 OWN_KEY_PREFIX=speed_ \
                   OWN_CHECKS_DESIGN=speed/design_1067.json

own-checks-speed:
	@status=0; \
	for target in scan-sim four-state physical-checks idle-power; do \
	  $(MAKE) --no-print-directory $$target $(OWN_CHECKS_SPEED) || status=1; \
	done; \
	exit $$status
