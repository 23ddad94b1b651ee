# -----------------------------------------------------------------------------
# model.mk: Murphi model runs for make model
# -----------------------------------------------------------------------------

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         := rumur --threads $(MODEL_THREADS)
MODEL_CC      := gcc -std=c11 -O2 -mcx16

# -----------------------------------------------------------------------------
# Variants
# -----------------------------------------------------------------------------

# message_S: SUBJECT S. pipeline_H_F: HELD_STAGES H with seeded fault F.
MODEL_PASS := message_1 message_2 pipeline_1_0 pipeline_2_0 pipeline_3_0
MODEL_FAIL := pipeline_1_1 pipeline_2_2 pipeline_1_3

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.bin
model: $(MODEL_PASS:%=$(MODEL_DIR)/%.pass) $(MODEL_FAIL:%=$(MODEL_DIR)/%.fail)
	@echo "model: all runs as expected"

$(MODEL_DIR)/message_%.m: model/message.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  SUBJECT    : 1;/  SUBJECT    : $*;/' $< > $@
	grep -q '^  SUBJECT    : $*;' $@

$(MODEL_DIR)/pipeline_%.m: model/pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  HELD_STAGES  : 2;/  HELD_STAGES  : $(word 1,$(subst _, ,$*));/' \
	    -e 's/^  SEEDED_FAULT : 0;/  SEEDED_FAULT : $(word 2,$(subst _, ,$*));/' $< > $@
	grep -q '^  HELD_STAGES  : $(word 1,$(subst _, ,$*));' $@
	grep -q '^  SEEDED_FAULT : $(word 2,$(subst _, ,$*));' $@

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.m
	$(RUMUR) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -o $@ $(MODEL_DIR)/$*.c -lpthread

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run passes only when the verifier exits 0 and reports the full space.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	/usr/bin/time -f 'wall %e s' -o $(MODEL_DIR)/$*.time timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep 'states,' $(MODEL_DIR)/$*.log | tee $@

# A seeded fault must be found, and not by a crash or the time-out.
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	rm -f $@
	status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	test $$status -eq 1
	grep -q 'error trace for the error' $(MODEL_DIR)/$*.log
	sed -n '/error trace for the error/,/Startstate/p' $(MODEL_DIR)/$*.log | grep -v -e 'error trace' -e '^$$' -e Startstate | tee $@
	test -s $@
