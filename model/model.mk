# MURPHI MODELS OF THE ORDERING RULES

MODEL_SOURCE := $(CURDIR)/model
MODEL_BUILD := $(CURDIR)/build/model
RUMUR := rumur --threads 2
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_TIME_LIMIT := 300

# Variants run on one thread, so that the first error found, and with it the
# counterexample in the documents, is the same on every run.
RUMUR_VARIANT := rumur --threads 1

MESSAGE_OPTIONS := --deadlock-detection stuck
PIPELINE_OPTIONS := --deadlock-detection stuttering --symmetry-reduction exhaustive

.PHONY: model model-shipped model-variants

# SHIPPED CONFIGURATIONS

# $(1) run name, $(2) source, $(3) rumur options
define model_pass
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(3) $(2) -o $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_BUILD)/$(1).c -o $(MODEL_BUILD)/$(1)
	cd $(MODEL_BUILD) && { timeout $(MODEL_TIME_LIMIT) ./$(1); echo "exit status $$?"; } > $(1).log 2>&1
	@tail -n 4 $(MODEL_BUILD)/$(1).log
	@grep -q '^exit status 0$$' $(MODEL_BUILD)/$(1).log && grep -q 'No error found' $(MODEL_BUILD)/$(1).log \
	  || { echo "model $(1) failed, see $(MODEL_BUILD)/$(1).log"; exit 1; }
endef

# The shallow pipeline has a one-entry output queue, so that three loads can
# hold a picked entry without room together with its dependent.
SHALLOW_SED := -e 's/^  QUEUE_DEPTH: 3;/  QUEUE_DEPTH: 1;/' -e 's/^  ROOM_COVERS: false;/  ROOM_COVERS: true;/'

define model_shipped
	$(call model_pass,rob_messages,$(MODEL_SOURCE)/rob_messages.m,$(MESSAGE_OPTIONS))
	$(call model_pass,rob_pipeline,$(MODEL_SOURCE)/rob_pipeline.m,$(PIPELINE_OPTIONS))
	@mkdir -p $(MODEL_BUILD)
	sed $(SHALLOW_SED) $(MODEL_SOURCE)/rob_pipeline.m > $(MODEL_BUILD)/rob_pipeline_shallow.m
	@test "$$(diff $(MODEL_SOURCE)/rob_pipeline.m $(MODEL_BUILD)/rob_pipeline_shallow.m | grep -c '^>')" = "2" \
	  || { echo "rob_pipeline_shallow does not change 2 constant lines"; exit 1; }
	$(call model_pass,rob_pipeline_shallow,$(MODEL_BUILD)/rob_pipeline_shallow.m,$(PIPELINE_OPTIONS))
endef

# VARIANTS THAT MUST FAIL

# $(1) run name, $(2) source, $(3) rumur options, $(4) sed script setting
# the constants, $(5) the number of lines it must change, $(6) the error text
# that the counterexample must report
define model_fail
	@mkdir -p $(MODEL_BUILD)
	sed $(4) $(2) > $(MODEL_BUILD)/$(1).m
	@test "$$(diff $(2) $(MODEL_BUILD)/$(1).m | grep -c '^>')" = "$(strip $(5))" \
	  || { echo "variant $(1) does not change $(strip $(5)) constant lines"; exit 1; }
	$(RUMUR_VARIANT) $(3) $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_BUILD)/$(1).c -o $(MODEL_BUILD)/$(1)
	cd $(MODEL_BUILD) && { timeout $(MODEL_TIME_LIMIT) ./$(1); echo "exit status $$?"; } > $(1).log 2>&1
	@tail -n 4 $(MODEL_BUILD)/$(1).log
	@grep -q '^exit status 1$$' $(MODEL_BUILD)/$(1).log && grep -q '$(strip $(6))' $(MODEL_BUILD)/$(1).log \
	  || { echo "variant $(1) did not report '$(strip $(6))', see $(MODEL_BUILD)/$(1).log"; exit 1; }
endef

define model_variants
	$(call model_fail,messages_miss_early,$(MODEL_SOURCE)/rob_messages.m,$(MESSAGE_OPTIONS),\
	  -e 's/^  MISS_AFTER_WRITE: true;/  MISS_AFTER_WRITE: false;/',\
	  1,fill to an entry that is not waiting)
	$(call model_fail,messages_unaligned,$(MODEL_SOURCE)/rob_messages.m,$(MESSAGE_OPTIONS),\
	  -e 's/^  ALIGNED_BROADCAST: true;/  ALIGNED_BROADCAST: false;/',\
	  1,deadlock)
	$(call model_fail,pipeline_epoch,$(MODEL_SOURCE)/rob_pipeline.m,$(PIPELINE_OPTIONS),\
	  -e 's/^  EPOCH_ORDER: false;/  EPOCH_ORDER: true;/' -e 's/^  ACQUIRE_LIMIT: 2; /  ACQUIRE_LIMIT: 1; /'\
	  -e 's/^  WAVES: 2;/  WAVES: 1;/' -e 's/^  LOADS: 3; /  LOADS: 2; /',\
	  4,return held back after every older acquire returned)
	$(call model_fail,pipeline_dr1,$(MODEL_SOURCE)/rob_pipeline.m,$(PIPELINE_OPTIONS),\
	  -e 's/^  DR1_FIX: true;/  DR1_FIX: false;/',\
	  1,deadlock)
	$(call model_fail,pipeline_dr2,$(MODEL_SOURCE)/rob_pipeline.m,$(PIPELINE_OPTIONS),\
	  -e 's/^  DR2_FIX: true;/  DR2_FIX: false;/',\
	  1,wait count not covered by the releases in flight)
	$(call model_fail,pipeline_two_cycle,$(MODEL_SOURCE)/rob_pipeline.m,$(PIPELINE_OPTIONS),\
	  -e 's/^  CORRECTION_CYCLES: 3;/  CORRECTION_CYCLES: 2;/',\
	  1,return held back after every older acquire returned)
endef

# RUNS

model-shipped:
	$(model_shipped)

model-variants:
	$(model_variants)

# One recipe, so that the runs never overlap under make -j.
model:
	$(model_shipped)
	$(model_variants)
