# -----------------------------------------------------------------------------
# Makefile: build, test and sign-off of glaslyn_prf
# -----------------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON_EXE ?= python3
SIGNOFF    := signoff run signoff/glaslyn_prf.toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci test cases model signoff signoff-base signoff-early clean

all: final

include flow/flow.mk
include flow/views.mk
include eco/eco.mk
include model/model.mk
include scripts/own_checks.mk

# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

# The project's own tests that need no layout, in the order of their cost
test:
	python3 -m unittest discover -s model
	bash tests/test_held_stages.sh

cases:
	python3 model/gen_cases.py --out tests/cases

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Function checks on the RTL, the flow through global placement, the early
# sign-off run on the placed database and the floorplan and scan check
ci: test
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	bash tests/test_check_floorplan.sh
	$(SIGNOFF) --early $(FLOW_RUNS)/3_place.odb

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every level from a clean checkout to GDS, the command, then the own checks. The own
# checks run whatever the verdict, so that each writes or clears its pending row.
signoff: final
	@status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT)/glaslyn_prf || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-early: place
	$(SIGNOFF) --early $(FLOW_RUNS)/3_place.odb

clean:
	rm -rf build/flow build/signoff build/model build/own_checks build/views
