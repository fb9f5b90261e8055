SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/frl_tx.toml

.PHONY: all ci own-ci bench early cases model-selftest check-cases report-modes clean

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
	for file in $(BUILD)/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/bench

# FLOW
include flow/flow.mk

# OWN CHECKS
include scripts/own.mk

# SCAN SHIFT SIMULATION (on a stitched database, not yet in the flow)
include flow/scan.mk

# PROTOCOL MODELS (outside CI)
-include model/murphi/model.mk

# CI
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# Own checks that run before the tree, each with its bad case.
own-ci: switch-check switch-check-bad x-check x-check-bad slvt-check slvt-check-bad gray-skew-check gray-skew-check-bad

ci: model-selftest check-cases bench place early check-floorplan check-floorplan-bad own-ci

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# PER-MODE TIMING AT PLACEMENT
report-modes: place
	for mode in full fallback shift; do \
	  MODE=$$mode ODB=$(PLACED_ODB) openroad -no_init -no_splash -threads 4 -exit scripts/report_modes.tcl \
	    | grep -E '^MODE|setup WNS|TNS' || exit 1; \
	done | tee $(FLOW_REPORTS)/modes.txt
