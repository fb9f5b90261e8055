SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/frl_tx.toml

.PHONY: all ci bench early cases model-selftest check-cases clean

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
