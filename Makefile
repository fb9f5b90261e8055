SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/frl_tx.toml

.PHONY: all ci test bench early cases model check-floorplan clean

all: place

# REFERENCE MODEL CASES
cases:
	python3 model/gen_cases.py --output tests/cases

model-selftest:
	python3 model/frl_model.py --self-test

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# FLOW
include flow/flow.mk

# PROTOCOL MODELS (outside CI)
-include model/murphi/model.mk

# CI
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

ci: bench place early check-floorplan

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
