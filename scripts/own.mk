BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= $(CURDIR)/$(BUILD)/flow/results/asap7/frl_tx/base
SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

OWN_WORK ?= $(BUILD)/own
OPENROAD := openroad -no_init -no_splash -threads 4 -exit

# Inputs, each overridable on the command line
X_NETLIST   ?=
SLVT_DESIGN ?= $(PLACED_ODB)
GRAY_ODB    ?= $(PLACED_ODB)
CLOCK_ODB   ?= $(FLOW_RESULTS)/4_cts.odb
SPEF        ?=

export FLOW_HOME

.PHONY: own-checks switch-check switch-check-bad x-check x-check-bad slvt-check slvt-check-bad \
	utilization-check utilization-check-bad gray-skew-check gray-skew-check-bad clock-check clock-check-bad \
	clock-check-group-bad clock-check-shift-bad clock-split worst-paths capture-pairs

own-checks: switch-check x-check slvt-check gray-skew-check clock-check

# Run an OpenROAD check into a log and show its result lines. $(1) name, $(2) script, $(3) settings
define openroad_check
	@mkdir -p $(OWN_WORK)
	$(3) FRL_SCRATCH=$(OWN_WORK)/$(1) $(OPENROAD) $(2) > $(OWN_WORK)/$(1).txt 2>&1; status=$$?; \
	  grep '^FIGURE\|^PASS\|^FAIL\|^note\|^Apply\|^RESULT' $(OWN_WORK)/$(1).txt; \
	  grep -q '^RESULT' $(OWN_WORK)/$(1).txt || tail -3 $(OWN_WORK)/$(1).txt; \
	  exit $$status
endef

# A bad case must fail with the expected line, not for some other reason. $(1) name, $(2) expected line
define expect_failure
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(3) > $(OWN_WORK)/$(1)-bad.txt 2>&1; then \
	  cat $(OWN_WORK)/$(1)-bad.txt; echo "FAIL $(1) passed on the bad case"; exit 1; fi
	@grep '^FAIL\|^ERROR' $(OWN_WORK)/$(1)-bad.txt | head -5
	@grep -q '$(2)' $(OWN_WORK)/$(1)-bad.txt || { echo "FAIL $(1) failed without '$(2)'"; exit 1; }
	@echo "PASS $(1) fails on the bad case"
endef

# CLOCK SWITCH
switch-check:
	scripts/switch_check.sh $(OWN_WORK)/switch

switch-check-bad:
	@mkdir -p $(OWN_WORK)
	$(call expect_failure,switch-check,low phase of,OWN_WORK=$(OWN_WORK)/bad SWITCH_EDITS=tests/cases/switch_bad.ys)

# FOUR-STATE RUN AFTER RESET
x-check:
	X_NETLIST=$(X_NETLIST) scripts/x_check.sh $(OWN_WORK)/x

x-check-bad:
	@mkdir -p $(OWN_WORK)
	$(call expect_failure,x-check,phy_ffe is unknown,OWN_WORK=$(OWN_WORK)/bad X_PATCH=tests/cases/x_bad.patch)

# SLVT SHARE
slvt-check:
	$(call openroad_check,slvt,scripts/slvt_check.tcl,FRL_DESIGN=$(SLVT_DESIGN) FRL_CHECK_EDITS=$(SLVT_EDITS))

slvt-check-bad:
	@mkdir -p $(OWN_WORK)
	$(call expect_failure,slvt-check,FAIL slvt: .* limit 35%,OWN_WORK=$(OWN_WORK)/bad SLVT_EDITS=tests/cases/slvt_bad.tcl)

# STARTING UTILIZATION
# The floorplan check already measures it (cells and macros over the core of the floorplan database,
# 53% within one point), so these names run that check.
utilization-check: check-floorplan

utilization-check-bad: check-floorplan-bad

# GRAY POINTER BUSES
gray-skew-check:
	$(call openroad_check,gray_skew,scripts/gray_skew_check.tcl,FRL_ODB=$(GRAY_ODB) \
	  FRL_SDC=constraints/frl_tx_full.sdc FRL_SPEF=$(SPEF) FRL_CHECK_EDITS=$(GRAY_EDITS))

gray-skew-check-bad:
	@mkdir -p $(OWN_WORK)
	$(call expect_failure,gray-skew-check,FAIL gray_skew: video_write skew,OWN_WORK=$(OWN_WORK)/bad \
	  GRAY_EDITS=tests/cases/gray_skew_bad.tcl)

# CLOCK SKEW AND INSERTION
# Every mode runs even when an earlier one fails.
clock-check:
	@status=0; for mode in full fallback shift; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-check-$$mode || status=1; \
	done; exit $$status

# The ICG's GCLK arc loses its condition in this copy of the SEQ views, so
# that the rising edge passes the clock gates that test_mode holds open in
# shift.
OWN_SEQ_DIR  := $(OWN_WORK)/seq
OWN_SEQ_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib)

$(OWN_SEQ_DIR)/ready:
	test $(words $(OWN_SEQ_LIBS)) -eq 3
	mkdir -p $(OWN_SEQ_DIR)
	for lib in $(OWN_SEQ_LIBS); do \
	  sed -e '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(OWN_SEQ_DIR)/$$(basename $$lib); \
	done
	touch $@

OWN_SEQ_FF_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib)

$(OWN_SEQ_DIR)/ready_ff:
	test $(words $(OWN_SEQ_FF_LIBS)) -eq 3
	mkdir -p $(OWN_SEQ_DIR)
	for lib in $(OWN_SEQ_FF_LIBS); do \
	  sed -e '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(OWN_SEQ_DIR)/$$(basename $$lib); \
	done
	touch $@

clock-check-%: $(OWN_SEQ_DIR)/ready
	$(call openroad_check,clock_$*,scripts/clock_check.tcl,FRL_ODB=$(CLOCK_ODB) \
	  FRL_SDC=constraints/frl_tx_$*.sdc FRL_SPEF=$(SPEF) FRL_SEQ_DIR=$(OWN_SEQ_DIR) FRL_CHECK_EDITS=$(CLOCK_EDITS))

clock-check-bad:
	@mkdir -p $(OWN_WORK)
	$(call expect_failure,clock-check-full,FAIL clock: aclk insertion,OWN_WORK=$(OWN_WORK)/bad \
	  CLOCK_EDITS=tests/cases/clock_bad.tcl)

# The same load moves aclk away from vclk, which the check of the two trees as one group must see.
clock-check-group-bad:
	@mkdir -p $(OWN_WORK)
	$(call expect_failure,clock-check-full,FAIL clock: aclk and vclk skew,OWN_WORK=$(OWN_WORK)/bad \
	  CLOCK_EDITS=tests/cases/clock_bad.tcl)

# The aclk tree alone is made late on its scan_clk entry, so its own skew stays and only the spread
# over the three trees together grows.
clock-check-shift-bad:
	@mkdir -p $(OWN_WORK)
	$(call expect_failure,clock-check-shift,FAIL clock: scan_clk skew,OWN_WORK=$(OWN_WORK)/bad \
	  CLOCK_EDITS=tests/cases/clock_shift_bad.tcl)

# CLOCK INSERTION BY STAGE
clock-split: $(OWN_SEQ_DIR)/ready
	@status=0; for mode in full fallback shift; do \
	  FRL_ODB=$(CLOCK_ODB) FRL_SDC=constraints/frl_tx_$$mode.sdc FRL_SPEF=$(SPEF) FRL_SEQ_DIR=$(OWN_SEQ_DIR) \
	    FRL_SCRATCH=$(OWN_WORK)/clock_split_$$mode $(OPENROAD) scripts/clock_split.tcl \
	    > $(OWN_WORK)/clock_split_$$mode.txt 2>&1 || status=1; \
	  grep '^SPLIT\|^FAIL\|^RESULT' $(OWN_WORK)/clock_split_$$mode.txt; \
	  grep -q '^RESULT' $(OWN_WORK)/clock_split_$$mode.txt || { tail -3 $(OWN_WORK)/clock_split_$$mode.txt; status=1; }; \
	done; exit $$status

# WORST PATHS
# Setup at SS on SPEF, hold at FF on FF_SPEF, every mode. FF_SPEF defaults to the FF file beside SPEF.
FF_SPEF ?= $(subst /SS.spef,/FF.spef,$(SPEF))
WORST_ODB ?= $(FLOW_RESULTS)/6_final.odb

worst-paths: $(OWN_SEQ_DIR)/ready $(OWN_SEQ_DIR)/ready_ff
	@mkdir -p $(OWN_WORK)
	@status=0; rm -f $(OWN_WORK)/worst_paths.txt; \
	for run in SS:$(SPEF) FF:$(FF_SPEF); do \
	  corner=$${run%%:*}; spef=$${run#*:}; \
	  for mode in full fallback shift; do \
	    FRL_ODB=$(WORST_ODB) FRL_SDC=constraints/frl_tx_$$mode.sdc FRL_SPEF=$$spef FRL_CORNER=$$corner \
	      FRL_SEQ_DIR=$(OWN_SEQ_DIR) FRL_SCRATCH=$(OWN_WORK)/worst_$${mode}_$$corner \
	      $(OPENROAD) scripts/worst_paths.tcl > $(OWN_WORK)/worst_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^|' $(OWN_WORK)/worst_$${mode}_$$corner.log | \
	      if [ -s $(OWN_WORK)/worst_paths.txt ]; then tail -n +2; else cat; fi >> $(OWN_WORK)/worst_paths.txt; \
	    grep '^note\|^FAIL\|^RESULT' $(OWN_WORK)/worst_$${mode}_$$corner.log; \
	    grep -q '^RESULT' $(OWN_WORK)/worst_$${mode}_$$corner.log || { tail -3 $(OWN_WORK)/worst_$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; cat $(OWN_WORK)/worst_paths.txt; exit $$status

# SHIFT HOLD BY TREE PAIR
# A report, not a check: the sign-off judges the slack, and this groups the hold paths of shift at SS and
# FF by the trees that launch and capture them.
capture-pairs: $(OWN_SEQ_DIR)/ready $(OWN_SEQ_DIR)/ready_ff
	@mkdir -p $(OWN_WORK)
	@status=0; for run in SS:$(SPEF) FF:$(FF_SPEF); do \
	  corner=$${run%%:*}; spef=$${run#*:}; \
	  FRL_ODB=$(WORST_ODB) FRL_SPEF=$$spef FRL_CORNER=$$corner FRL_SEQ_DIR=$(OWN_SEQ_DIR) \
	    $(OPENROAD) scripts/capture_pairs.tcl > $(OWN_WORK)/capture_pairs_$$corner.txt 2>&1 || status=1; \
	  grep -v '^\[\|^Warning\|STA-' $(OWN_WORK)/capture_pairs_$$corner.txt; \
	  grep -q '^capture_pairs: .* groups with a miss' $(OWN_WORK)/capture_pairs_$$corner.txt || status=1; \
	done; exit $$status
