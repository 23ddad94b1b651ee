# -----------------------------------------------------------------------------
# views.mk: hand-off views of the base and ECO revisions and the speed grade
# -----------------------------------------------------------------------------

VIEWS_BUILD   ?= build/views
VIEWS_THREADS ?= 3
VIEWS_CORNERS := SS TT FF

# Final database of each revision: the base's is the closing round's
VIEWS_VARIANT_base := base_closed
VIEWS_VARIANT_eco  := eco
VIEWS_VARIANT_speed := speed1067_closed4

# Mode SDCs by revision
VIEWS_SDC_base_func  := constraints/glaslyn_prf_func.sdc
VIEWS_SDC_base_shift := constraints/glaslyn_prf_shift.sdc
VIEWS_SDC_eco_func   := eco/constraints/glaslyn_prf_eco_func.sdc
VIEWS_SDC_eco_shift  := eco/constraints/glaslyn_prf_eco_shift.sdc
VIEWS_SDC_speed_func  := speed/constraints/glaslyn_prf_1067_func.sdc
VIEWS_SDC_speed_shift := speed/constraints/glaslyn_prf_1067_shift.sdc

.PHONY: views views-base views-eco views-speed views-files

views: views-base views-eco views-speed

# A revision's views come from its final database as it stands. A missing
# database is an error here, so that views never start a flow run.
views-base views-eco views-speed: views-%:
	@for file in 6_final.odb 6_final.gds; do \
	  test -f $(FLOW_WORK)/results/asap7/glaslyn_prf/$(VIEWS_VARIANT_$*)/$$file || { \
	    echo "views: revision $* has no $$file in $(FLOW_WORK)/results/asap7/glaslyn_prf/$(VIEWS_VARIANT_$*)"; \
	    echo "views: build it first ($(if $(filter eco,$*),make eco,$(if $(filter speed,$*),make speed,make final)))"; exit 1; }; \
	done
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(VIEWS_THREADS) views-files VIEWS_REVISION=$* || exit 1; \
	echo "views $*: $$(( $$(date +%s) - start )) s on $(VIEWS_THREADS) threads"; \
	ls -l $(VIEWS_BUILD)/$*/glaslyn_prf*

# -----------------------------------------------------------------------------
# Files of one revision
# -----------------------------------------------------------------------------

ifneq ($(VIEWS_REVISION),)

VIEWS_RUNS := $(FLOW_WORK)/results/asap7/glaslyn_prf/$(VIEWS_VARIANT_$(VIEWS_REVISION))
VIEWS_OUT  := $(VIEWS_BUILD)/$(VIEWS_REVISION)
VIEWS_MODE_SDCS := $(VIEWS_SDC_$(VIEWS_REVISION)_func) $(VIEWS_SDC_$(VIEWS_REVISION)_shift) \
                   constraints/glaslyn_prf_func.sdc constraints/glaslyn_prf_shift.sdc

views-files: $(VIEWS_OUT)/glaslyn_prf.gds $(VIEWS_OUT)/glaslyn_prf.lef $(VIEWS_OUT)/glaslyn_prf.v \
             $(VIEWS_CORNERS:%=$(VIEWS_OUT)/glaslyn_prf_%.lib) \
             $(VIEWS_OUT)/glaslyn_prf_func.sdc $(VIEWS_OUT)/glaslyn_prf_shift.sdc

# One openroad session on one thread, so that make runs the sessions side by
# side: $(1) log name, $(2) settings
define views_session
	@mkdir -p $(VIEWS_OUT)/logs
	@start=$$(date +%s); \
	env VIEWS_ODB=$(VIEWS_RUNS)/6_final.odb VIEWS_DIR=$(VIEWS_OUT) VIEWS_REVISION=$(VIEWS_REVISION) \
	    VIEWS_PHYSICAL_CORNER=SS $(2) \
	  openroad -exit -no_init -no_splash -threads 1 flow/views.tcl > $(VIEWS_OUT)/logs/$(1).log 2>&1 \
	  && ! grep -q '^\[ERROR' $(VIEWS_OUT)/logs/$(1).log \
	  || { rm -f $@; echo "views: the $(1) session of $(VIEWS_REVISION) failed (see $(VIEWS_OUT)/logs/$(1).log)"; exit 1; }; \
	echo "views $(VIEWS_REVISION) $(1): $$(( $$(date +%s) - start )) s"
endef

$(VIEWS_OUT)/glaslyn_prf.gds: $(VIEWS_RUNS)/6_final.gds
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

# Timing view and extracted parasitics at each corner, one corner a session.
# The slow corner's session also writes the abstract and the netlist.
$(VIEWS_OUT)/glaslyn_prf_%.lib: $(VIEWS_RUNS)/6_final.odb flow/views.tcl flow/views.sdc $(VIEWS_MODE_SDCS)
	$(call views_session,$*,VIEWS_CORNER=$* VIEWS_SDC=flow/views.sdc \
	  VIEWS_MODE_SDC=$(VIEWS_SDC_$(VIEWS_REVISION)_func))

$(VIEWS_OUT)/glaslyn_prf.lef $(VIEWS_OUT)/glaslyn_prf.v: $(VIEWS_OUT)/glaslyn_prf_SS.lib ;

# Each mode's SDC as read on the layout at TT, with its queries and port
# budgets resolved, so that it stands without the project's files
$(VIEWS_OUT)/glaslyn_prf_%.sdc: $(VIEWS_OUT)/glaslyn_prf_TT.lib
	$(call views_session,$*,VIEWS_CORNER=TT VIEWS_MODE=$* VIEWS_SDC=$(VIEWS_SDC_$(VIEWS_REVISION)_$*) \
	  VIEWS_SPEF=$(VIEWS_OUT)/glaslyn_prf_TT.spef)

endif
