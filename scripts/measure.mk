BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= $(CURDIR)/$(BUILD)/flow/results/asap7/frl_tx/base

MEASURE_WORK ?= $(BUILD)/own
MEASURE_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

# Inputs, each overridable on the command line
MEASURE_ODB        ?= $(FLOW_RESULTS)/6_final.odb
MEASURE_TREE_ODB   ?= $(FLOW_RESULTS)/4_1_cts_tree.odb
MEASURE_CTS_ODB    ?= $(FLOW_RESULTS)/4_cts.odb
MEASURE_ECO_IN_ODB ?= $(FLOW_RESULTS)/5_3_fillcell.odb
MEASURE_ECO_DIR    ?= $(BUILD)/flow/eco
MEASURE_SIGNOFF    ?= $(BUILD)/signoff/frl_tx
MEASURE_POWER      ?= $(MEASURE_SIGNOFF)/power/instances.tsv
MEASURE_ACTIVITY   ?= $(MEASURE_SIGNOFF)/activity/activity.tcl
MEASURE_FIGURES    ?= $(MEASURE_SIGNOFF)/report.json
MEASURE_SS_SPEF    ?= $(MEASURE_SIGNOFF)/parasitics/SS.spef
MEASURE_FF_SPEF    ?= $(MEASURE_SIGNOFF)/parasitics/FF.spef
MEASURE_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

MEASURE_CLASSES := $(MEASURE_WORK)/instance_classes.tsv

export FLOW_HOME

.PHONY: measure hold-buffers hold-buffers-bad power-groups power-groups-bad macro-clocks macro-clocks-bad \
	measure-bad scan-estimate scan-estimate-bad eco-gap eco-gap-bad

measure: power-groups hold-buffers macro-clocks scan-estimate eco-gap

measure-bad: power-groups-bad hold-buffers-bad macro-clocks-bad scan-estimate-bad eco-gap-bad

# Keep a report's own lines in $(1).txt, the tool's output in $(1).log. A run without RESULT PASS fails.
# $(1) report path without extension, $(2) line keyword, $(3) command
define measure_run
	@mkdir -p $(dir $(1)); $(3) > $(1).log 2>&1; status=$$?; \
	  grep '^$(2)\|^note\|^FAIL\|^RESULT' $(1).log > $(1).txt; \
	  grep -q '^RESULT' $(1).log || { tail -3 $(1).log >> $(1).txt; echo "RESULT FAIL" >> $(1).txt; }; \
	  grep -q '^RESULT PASS' $(1).log || status=1; \
	  cat $(1).txt; exit $$status
endef

# A bad case must fail, and with the expected line. $(1) report path without extension, $(2) expected line
define measure_expect_failure
	@if grep -q '^RESULT PASS' $(1).txt; then echo "FAIL $(notdir $(1)) passed on the bad case"; exit 1; fi
	@grep -q '$(2)' $(1).txt || { echo "FAIL $(notdir $(1)) failed without '$(2)'"; exit 1; }
	@echo "PASS $(notdir $(1)) fails on the bad case"
endef

# HOLD BUFFERS BY STAGE AND ENDPOINT
# Also writes the class of every instance for the power groups and the macro clocks.
HOLD_BUFFERS_RUN = FRL_ODB=$(MEASURE_ODB) FRL_TREE_ODB=$(MEASURE_TREE_ODB) FRL_CTS_ODB=$(MEASURE_CTS_ODB) \
	FRL_ECO_IN_ODB=$(MEASURE_ECO_IN_ODB) FRL_ECO_DIR=$(MEASURE_ECO_DIR) $(MEASURE_OPENROAD) scripts/hold_buffers.tcl

hold-buffers:
	$(call measure_run,$(MEASURE_WORK)/hold_buffers,HOLD,FRL_CLASSES=$(MEASURE_CLASSES) $(HOLD_BUFFERS_RUN))

# A hold<n> buffer that neither stage added
hold-buffers-bad:
	-$(call measure_run,$(MEASURE_WORK)/bad/hold_buffers,HOLD,FRL_CLASSES=$(MEASURE_WORK)/bad/instance_classes.tsv \
	  FRL_CHECK_EDITS=tests/cases/hold_buffers_bad.tcl $(HOLD_BUFFERS_RUN))
	$(call measure_expect_failure,$(MEASURE_WORK)/bad/hold_buffers,FAIL hold_buffers: hold99999 .* was added by neither)

# POWER BY GROUP
POWER_GROUPS_RUN = python3 scripts/power_groups.py --activity $(MEASURE_ACTIVITY) --report $(MEASURE_FIGURES) \
	--classes $(MEASURE_CLASSES) --liberty $(MEASURE_MACRO_LIBS)

power-groups: hold-buffers
	$(call measure_run,$(MEASURE_WORK)/power_groups,POWER,$(POWER_GROUPS_RUN) --instances $(MEASURE_POWER))

# A power table cut short in its last line
power-groups-bad:
	-$(call measure_run,$(MEASURE_WORK)/bad/power_groups,POWER,$(POWER_GROUPS_RUN) \
	  --instances tests/cases/power_groups_bad.tsv)
	$(call measure_expect_failure,$(MEASURE_WORK)/bad/power_groups,FAIL power_groups: .* its last line may be cut)

# REGISTER FILE CLOCKS
# One session for each mode and corner, as in sign-off. Fallback only moves the read clocks.
MACRO_CLOCKS_RUNS ?= full:SS full:FF fallback:SS fallback:FF

define macro_clocks_run
	@mkdir -p $(dir $(1))macro_clocks; status=0; rm -f $(1).txt; \
	for run in $(2); do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  spef=$(MEASURE_SS_SPEF); if [ $$corner = FF ]; then spef=$(MEASURE_FF_SPEF); fi; \
	  pins="wclk rclk"; if [ $$mode = fallback ]; then pins=rclk; fi; \
	  log=$(dir $(1))macro_clocks/$${mode}_$$corner.log; \
	  FRL_ODB=$(MEASURE_ODB) FRL_SDC=constraints/frl_tx_$$mode.sdc FRL_SPEF=$$spef FRL_CORNER=$$corner \
	    FRL_CLOCK_PINS="$$pins" FRL_CLASSES=$(MEASURE_CLASSES) FRL_CHECK_EDITS=$(3) \
	    FRL_SCRATCH=$(dir $(1))macro_clocks/$${mode}_$$corner \
	    $(MEASURE_OPENROAD) scripts/macro_clocks.tcl > $$log 2>&1 || status=1; \
	  grep '^MACROCLK\|^note\|^FAIL' $$log >> $(1).txt; \
	  grep -q '^RESULT PASS' $$log || { status=1; grep -q '^RESULT' $$log || tail -3 $$log >> $(1).txt; }; \
	done; \
	if [ $$status = 0 ]; then echo "RESULT PASS" >> $(1).txt; else echo "RESULT FAIL" >> $(1).txt; fi; \
	cat $(1).txt; exit $$status
endef

macro-clocks: hold-buffers
	$(call macro_clocks_run,$(MEASURE_WORK)/macro_clocks,$(MACRO_CLOCKS_RUNS))

# A register file whose write clock pin is cut from its net
macro-clocks-bad: hold-buffers
	-$(call macro_clocks_run,$(MEASURE_WORK)/bad/macro_clocks,full:SS,tests/cases/macro_clocks_bad.tcl)
	$(call measure_expect_failure,$(MEASURE_WORK)/bad/macro_clocks,FAIL macro_clocks: .*/wclk has clocks {})

# SCAN ENTRY ESTIMATE AGAINST THE ROUTED TREES
# flow/scan_clock_means.tcl, which the tree stage's scan entry balance reads,
# run twice on the routed database at SS in shift: on the placement estimate
# that the tree stage uses, and on the extracted parasitics. Each line gives
# one figure of one tree (ps): estimate, extracted, extracted less estimate.
SCAN_ESTIMATE_RUN = FLOW_HOME=$(FLOW_HOME) FRL_ODB=$(MEASURE_ODB) openroad -no_init -no_splash -threads 4 -exit \
	flow/scan_clock_means.tcl

define scan_estimate_run
	@mkdir -p $(dir $(1)); status=0; \
	  $(SCAN_ESTIMATE_RUN) > $(1)_estimate.log 2>&1 || status=1; \
	  FRL_SPEF=$(2) $(SCAN_ESTIMATE_RUN) > $(1)_extracted.log 2>&1 || status=1; \
	  python3 scripts/scan_estimate.py $(1)_estimate.log $(1)_extracted.log > $(1).txt 2>&1 || status=1; \
	  if [ $$status != 0 ]; then tail -3 $(1)_estimate.log $(1)_extracted.log >> $(1).txt; \
	    grep -q '^RESULT FAIL' $(1).txt || echo "RESULT FAIL" >> $(1).txt; fi; \
	  cat $(1).txt; exit $$status
endef

scan-estimate:
	$(call scan_estimate_run,$(MEASURE_WORK)/scan_estimate,$(MEASURE_SS_SPEF))

# Extracted parasitics that are not there
scan-estimate-bad:
	-$(call scan_estimate_run,$(MEASURE_WORK)/bad/scan_estimate,$(MEASURE_WORK)/bad/no_such.spef)
	$(call measure_expect_failure,$(MEASURE_WORK)/bad/scan_estimate,RESULT FAIL)

# HOLD ECO AGAINST SIGN-OFF
# The ECO's worst hold after its repair in each mode and corner against
# sign-off's on the routed result: the gap that flow/flow.mk's margins allow for,
# for the first round and the check round.
ECO_GAP_LOGS = $(wildcard $(MEASURE_ECO_DIR)/[SF][SF]_*.log $(MEASURE_ECO_DIR)/check_[SF][SF]_*.log $(MEASURE_ECO_DIR)/check3_[SF][SF]_*.log)

eco-gap:
	$(call measure_run,$(MEASURE_WORK)/eco_gap,ECOGAP,python3 scripts/eco_gap.py $(MEASURE_FIGURES) $(ECO_GAP_LOGS))

# An ECO log cut before its repair ended
eco-gap-bad:
	@mkdir -p $(MEASURE_WORK)/bad
	head -3 tests/cases/eco_gap_bad.log > $(MEASURE_WORK)/bad/FF_full.log
	-$(call measure_run,$(MEASURE_WORK)/bad/eco_gap,ECOGAP,python3 scripts/eco_gap.py $(MEASURE_FIGURES) \
	  $(MEASURE_WORK)/bad/FF_full.log)
	$(call measure_expect_failure,$(MEASURE_WORK)/bad/eco_gap,FAIL eco_gap: .* has 0 .after. lines)
