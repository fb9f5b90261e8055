SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/frl_tx.toml

.PHONY: all ci own-ci bench reset-reach reset-reach-bad early cases model-selftest check-cases report-modes clean signoff signoff-run own-signoff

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
bench: eco-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/bench

# RELEASE 1.4 SOURCE (patched copy that the flow, sign-off and bench read)
include eco/source.mk

# RESET REACH
# An asynchronously asserted reset must reach, through gates, only the state
# that it resets: no output port and no flop that it leaves alone. The bad
# case has one of each.
reset-reach: eco-src
	python3 scripts/reset_reach.py $(ECO_DESIGN) --hold test_mode=0

reset-reach-bad:
	mkdir -p $(BUILD)
	! python3 scripts/reset_reach.py tests/cases/reset_reach_bad.json > $(BUILD)/reset_reach_bad.txt
	cat $(BUILD)/reset_reach_bad.txt
	grep -q 'local_rst_n -> output ready' $(BUILD)/reset_reach_bad.txt
	grep -q 'local_rst_n -> mid_packet' $(BUILD)/reset_reach_bad.txt

# FLOW
include flow/flow.mk

# HAND-OFF VIEWS (abstract, netlist, parasitics and timing models per corner)
include flow/views.mk

# OWN CHECKS
include scripts/own.mk

# MEASUREMENTS ON THE ROUTED DATABASE (power by group, hold buffers by cause, register file clocks)
include scripts/measure.mk

# SCAN SHIFT SIMULATION (on the routed database by default; chains are stitched in the tree stage)
include flow/scan.mk

# PROTOCOL MODELS (outside CI)
-include model/murphi/model.mk

# RELEASE 1.4 MODEL AND BENCH COPY (patched copies)
include eco/model.mk
include eco/bench.mk

# SIGN-OFF
# Rebuilds every stage that is stale up to the GDS, runs the whole sign-off in
# every mode with its figures recorded, and then the own checks on the routed
# database with the parasitics that the sign-off run extracted. Every own
# check runs even when an earlier one fails; the target fails if any of them
# does.
SIGNOFF_OUT  := $(BUILD)/signoff/frl_tx
SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics/SS.spef
SIGNOFF_OWN  := switch-check x-check slvt-check gray-skew-check clock-check scan-check utilization-check
SIGNOFF_REPORTS := clock-split worst-paths capture-pairs hold-buffers power-groups macro-clocks scan-estimate eco-gap
SIGNOFF_OWN_SETTINGS := X_NETLIST=$(abspath $(FLOW_RESULTS))/6_final.v SLVT_DESIGN=$(FINAL_ODB) \
	GRAY_ODB=$(FINAL_ODB) CLOCK_ODB=$(FINAL_ODB) SCAN_ODB=$(FINAL_ODB) WORST_ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_SPEF)

signoff: final
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory own-signoff

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --record -j $(FLOW_CORES) --out $(SIGNOFF_OUT)

# The reports that follow the checks (insertion by stage, worst paths, shift hold by tree pair) feed the
# run record; one that cannot run fails the target like a check.
own-signoff:
	@status=0; for check in $(SIGNOFF_OWN) $(SIGNOFF_REPORTS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_OWN_SETTINGS) || { status=1; echo "MISS $$check"; }; \
	done; exit $$status

# CI
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# Own checks that run before the tree, each with its bad case.
own-ci: switch-check switch-check-bad x-check x-check-bad slvt-check slvt-check-bad gray-skew-check gray-skew-check-bad

ci: model-selftest check-cases bench reset-reach reset-reach-bad place early check-floorplan check-floorplan-bad own-ci eco-bench eco-bench-pack eco-model-selftest

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# PER-MODE TIMING AT PLACEMENT
report-modes: place
	for mode in full fallback shift; do \
	  MODE=$$mode ODB=$(PLACED_ODB) openroad -no_init -no_splash -threads 4 -exit scripts/report_modes.tcl \
	    | grep -E '^MODE|setup WNS|TNS' || exit 1; \
	done | tee $(FLOW_REPORTS)/modes.txt
