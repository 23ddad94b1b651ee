# -----------------------------------------------------------------------------
# Makefile: build, test and sign-off of glaslyn_prf
# -----------------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON_EXE ?= python3
SIGNOFF    := signoff run signoff/glaslyn_prf.toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci ci-function ci-layout ci-floorplan ci-floorplan-test ci-early test cases model \
        signoff signoff-base signoff-early clean

all: close

include flow/flow.mk
include flow/views.mk
include eco/eco.mk
include speed/speed.mk
include model/model.mk
include scripts/own_checks.mk

# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

TEST_THREADS ?= 4

# The project's own tests that need no layout, in the order of their cost
test:
	python3 -m unittest discover -s model
	THREADS=$(TEST_THREADS) bash tests/test_held_stages.sh

cases:
	python3 model/gen_cases.py --out tests/cases

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Two branches side by side: the project tests and the function checks, and the
# flow through global placement with the checks on its legal copy. Thread counts
# are fixed, so that runs repeat, and add up to CI_THREADS.
CI_THREADS       ?= 4
CI_FLOW_THREADS  := 2
CI_CHECK_THREADS := $(shell echo $$(( $(CI_THREADS) - $(CI_FLOW_THREADS) )))
CI_PLACED         = $(FLOW_RUNS)/3_3_place_gp_legal.odb

# Seconds taken by each part, for the CI log
timed = @echo "ci: $(1)"; start=$$(date +%s); status=0; $(2) || status=1; \
	echo "ci: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status

ci:
	$(call timed,all,$(MAKE) --no-print-directory -k -j 2 ci-function ci-layout)

ci-function:
	$(call timed,test,$(MAKE) --no-print-directory test TEST_THREADS=$(CI_CHECK_THREADS))
	$(call timed,function checks,$(SIGNOFF) -j $(CI_CHECK_THREADS) --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage --out $(SIGNOFF_OUT)/function)

# The function checks are over before placement ends, so the placed checks take
# their threads as well
ci-layout:
	$(call timed,flow through global placement,$(MAKE) --no-print-directory place-legal FLOW_THREADS=$(CI_FLOW_THREADS))
	$(call timed,placed checks,$(MAKE) --no-print-directory -k -j 3 -O ci-floorplan ci-floorplan-test ci-early)

ci-floorplan:
	$(call timed,floorplan check,$(PYTHON_EXE) scripts/check_floorplan.py --odb $(CI_PLACED) --config flow/config.mk)

ci-floorplan-test:
	$(call timed,floorplan check test,bash tests/test_check_floorplan.sh $(CI_PLACED))

ci-early:
	$(call timed,early sign-off,$(SIGNOFF) -j $(CI_CHECK_THREADS) --early $(CI_PLACED))

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The base and ECO revisions from a clean checkout to GDS, each with the
# command and then its own checks. Every step runs whatever the verdict before
# it, so that each check writes or clears its pending row. The deferred
# 1,067 MHz grade is built apart, by make signoff-speed.
signoff: close
	@status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT)/glaslyn_prf || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-early: place
	$(SIGNOFF) --early $(FLOW_RUNS)/3_place.odb

clean:
	rm -rf build/flow build/signoff build/model build/own_checks build/views
