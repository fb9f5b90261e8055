# SETTINGS

MODEL_SOURCE := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODELS := rate_change read_pipeline

# Arithmetic in the models' expressions exceeds the narrow type that rumur picks by itself.
MODEL_VALUES := --value-type int32_t

# RECIPES

# $(1) Murphi source, $(2) verifier name, $(3) threads
define model_compile
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(3) $(MODEL_VALUES) --output $(MODEL_BUILD)/$(2).c $(1)
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
endef

# $(1) verifier name
define model_pass
	@echo "model: $(1)"
	@timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -60 $(MODEL_BUILD)/$(1).log; echo "model: $(1) FAILED"; exit 1; fi
	@grep -q 'No error found' $(MODEL_BUILD)/$(1).log || { echo "model: $(1) gave no result"; exit 1; }
	@grep -E 'cover .* hit|states, .* rules fired' $(MODEL_BUILD)/$(1).log
endef

# $(1) variant, $(2) model, $(3) constant, $(4) value, $(5) expected message
define model_variant
.PHONY: model-bad-$(1)
model-bad: model-bad-$(1)
model-bad-$(1):
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  $(3) : \)[a-z0-9]*;/\1$(4);/' $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	@! cmp -s $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m || { echo "model: $(3) not found in $(2).m"; exit 1; }
	$(call model_compile,$(MODEL_BUILD)/$(1).m,$(1),1)
	@if timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then echo "model: $(1) passed but must fail"; exit 1; fi
	@grep -q '$(5)' $(MODEL_BUILD)/$(1).log || { tail -60 $(MODEL_BUILD)/$(1).log; echo "model: $(1) failed for another reason"; exit 1; }
	@echo "model: $(1) fails as expected: $(5)"
endef

# CHECKED MODELS

.PHONY: model model-bad model-large $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

$(MODELS:%=model-%): model-%:
	@mkdir -p $(MODEL_BUILD)
	$(call model_compile,$(MODEL_SOURCE)/$*.m,$*,$(MODEL_THREADS))
	$(call model_pass,$*)

# Read pipeline at the design's 16 macros, with an eight-word ring.
model-large:
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  MACROS : \)[0-9]*;/\116;/; s/^\(  WORDS : \)[0-9]*;/\18;/' $(MODEL_SOURCE)/read_pipeline.m > $(MODEL_BUILD)/read_pipeline_large.m
	@! cmp -s $(MODEL_SOURCE)/read_pipeline.m $(MODEL_BUILD)/read_pipeline_large.m || { echo "model: sizes not found in read_pipeline.m"; exit 1; }
	$(call model_compile,$(MODEL_BUILD)/read_pipeline_large.m,read_pipeline_large,$(MODEL_THREADS))
	$(call model_pass,read_pipeline_large)

# VARIANTS THAT MUST FAIL

$(eval $(call model_variant,rate_change_ready_low,rate_change,WAIT_FOR_READY_LOW,false,phy_ready falls while no phy_rate change is awaited))
$(eval $(call model_variant,rate_change_timeout_step,rate_change,STEP_WAITS_FOR_READY,false,phy_ready falls while no phy_rate change is awaited))
$(eval $(call model_variant,rate_change_aclk_reset,rate_change,STEP_SURVIVES_ACLK_RESET,false,lanes train or carry data only from the clock of their rate))
$(eval $(call model_variant,rate_change_lclk_reset,rate_change,LCLK_RESET_WHILE_LO_STABLE,false,phy_rate changes only with lclk away from the new clock and any relocking clock))
$(eval $(call model_variant,rate_change_early_stop,rate_change,STOP_ACKNOWLEDGED_WHEN_DRAINED,false,scheduler stopped and lanes drained through a rate step))
$(eval $(call model_variant,read_pipeline_committed,read_pipeline,COMMITTED_STAGES,2,character read before its word is written))
$(eval $(call model_variant,read_pipeline_returned,read_pipeline,RETURN_SENT_WORDS,false,rd_words counts a word that is not fully read))
$(eval $(call model_variant,read_pipeline_one_slice,read_pipeline,ONE_SLICE_AT_FOUR_LANES,true,slot at four lanes reads two slices))
