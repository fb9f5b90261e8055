# LATE CHANGE: MODEL CHECKS ON THE PATCHED COPY
# Both targets build the copy under $(ECO_SRC) first (eco/source.mk) and read the
# model only from there; the frozen model/ is not touched. The rate change
# model takes LOWEST_RATE as a free value 0..7 at every step decision.
# Include after eco/source.mk, which defines the copy and its prerequisites.
ifndef ECO_DESIGN
$(error eco/model.mk: include eco/source.mk first)
endif

ECO_MODEL_BUILD   := $(BUILD)/eco/model
ECO_MODEL_THREADS := 4
ECO_MODEL_SECONDS ?= 300
ECO_RUMUR         ?= rumur
ECO_MODEL_CC      ?= cc

.PHONY: eco-model-selftest eco-model-murphi

# The self-test, and the same checks on corrupted inputs, where every one of them must fail.
eco-model-selftest: $(ECO_DESIGN)
	@mkdir -p $(ECO_MODEL_BUILD)
	python3 $(ECO_SRC)/model/frl_model.py --self-test
	@python3 $(ECO_SRC)/model/frl_model.py --self-test-bad > $(ECO_MODEL_BUILD)/selftest_bad.log; status=$$?; \
	tail -1 $(ECO_MODEL_BUILD)/selftest_bad.log; \
	if [ $$status -ne 1 ]; then cat $(ECO_MODEL_BUILD)/selftest_bad.log; echo "eco-model: a check passed a corrupted input"; exit 1; fi

eco-model-murphi: $(ECO_DESIGN)
	@command -v $(ECO_RUMUR) >/dev/null || { echo "eco-model: $(ECO_RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(ECO_MODEL_BUILD)
	$(ECO_RUMUR) --quiet --threads $(ECO_MODEL_THREADS) --value-type int32_t \
	  --output $(ECO_MODEL_BUILD)/rate_change.c $(ECO_SRC)/model/murphi/rate_change.m
	$(ECO_MODEL_CC) -O2 -mcx16 -o $(ECO_MODEL_BUILD)/rate_change $(ECO_MODEL_BUILD)/rate_change.c -lpthread
	@echo "eco-model: rate_change"
	@timeout $(ECO_MODEL_SECONDS) $(ECO_MODEL_BUILD)/rate_change > $(ECO_MODEL_BUILD)/rate_change.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "eco-model: rate_change ran past $(ECO_MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -60 $(ECO_MODEL_BUILD)/rate_change.log; echo "eco-model: rate_change FAILED"; exit 1; fi
	@grep -q 'No error found' $(ECO_MODEL_BUILD)/rate_change.log || { echo "eco-model: rate_change gave no result"; exit 1; }
	@grep -E 'cover .* hit|states, .* rules fired' $(ECO_MODEL_BUILD)/rate_change.log
