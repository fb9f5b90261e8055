SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/frl_tx.toml

.PHONY: all ci bench early cases model-selftest check-cases report-modes clean

all: place

# REFERENCE MODEL CASES
cases:
	python3 model/gen_cases.py --output tests/cases

model-selftest:
	python3 model/frl_model.py --self-test

# The committed cases must be exactly what the generator writes.
check-cases:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --output $(BUILD)/cases > /dev/null
	diff -r -x island_packets.txt -x floorplan_bad.tcl $(BUILD)/cases tests/cases

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out $(BUILD)/signoff/bench

# FLOW
include flow/flow.mk

# PROTOCOL MODELS (outside CI)
-include model/murphi/model.mk

# CI
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

ci: model-selftest check-cases bench place early check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# PER-MODE TIMING AT PLACEMENT
report-modes: place
	for mode in full fallback shift; do \
	  MODE=$$mode ODB=$(PLACED_ODB) openroad -no_init -no_splash -threads 4 -exit scripts/report_modes.tcl \
	    | grep -E '^MODE|setup WNS|TNS' || exit 1; \
	done | tee $(FLOW_REPORTS)/modes.txt
