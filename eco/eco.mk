# LATE CHANGE: LOWEST_RATE
# The frozen RTL, bench and model stay as they are. The change is a set of
# patches that is applied to a copy under $(BUILD)/eco/src; the copy's own
# design.json names the copied files from the project's root.
ECO_CHANGE     := lowest_rate
ECO_SRC        := $(BUILD)/eco/src
ECO_PATCHES    := $(sort $(wildcard eco/$(ECO_CHANGE)/*.patch))
ECO_DESIGN     := $(ECO_SRC)/design.json

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.v tb/* model/*.py model/murphi/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/copy_design.py --root $(ECO_SRC) $(ECO_SRC)/design.json

# SYNTHESIS OF THE PATCHED COPY
# The same flow settings as the base, on the copied RTL; its netlist is what
# sign-off's equiv compares the ECO database with.
ECO_FLOW_WORK := $(CURDIR)/$(BUILD)/eco/flow
ECO_SYNTH     := $(ECO_FLOW_WORK)/results/asap7/frl_tx/base/1_2_yosys.v
ECO_RTL        = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_DESIGN)
	mkdir -p $(ECO_FLOW_WORK)
	echo "source $(CURDIR)/constraints/frl_tx_flow.sdc" > $(ECO_FLOW_WORK)/frl_tx_flow.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO_FLOW_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  VERILOG_FILES='$(ECO_RTL)' synth
