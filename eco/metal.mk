# METAL-ONLY ECO OF CTRL.LOWEST_RATE (eco_01)
# Not included by the Makefile. These targets mapped the lowest_rate patch
# onto the spare cells of route_13's routed database; they run at commit
# 7f84853, where this file was eco/eco.mk with the source part that is now
# eco/source.mk. From release 1.4 on the flow lays out the patched source
# itself, so the base they need is no longer built.
ECO_CHANGE := lowest_rate

# SYNTHESIS OF THE PATCHED COPY
# The same flow settings as the base, on the copied RTL; its netlist is what
# sign-off's equiv compares the ECO database with.
ECO_FLOW_WORK := $(CURDIR)/$(BUILD)/eco/flow
ECO_SYNTH     := $(ECO_FLOW_WORK)/results/asap7/frl_tx/base/1_2_yosys.v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_DESIGN)
	mkdir -p $(ECO_FLOW_WORK)
	echo "source $(CURDIR)/constraints/frl_tx_flow.sdc" > $(ECO_FLOW_WORK)/frl_tx_flow.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO_FLOW_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  VERILOG_FILES='$(ECO_RTL)' synth

# METAL-ONLY ECO ON THE ROUTED BASE
# The change is mapped onto the base's spare cells (eco/map_change.py), the
# spares are connected and only the touched nets routed again
# (eco/apply_change.tcl), and the flow's finish stage writes the final
# database and GDS of the variant $(ECO_CHANGE) from it. No stage of the base
# runs here: the base must have been built by 'make final'.
ECO_MAP_WORK  := $(BUILD)/eco/map
ECO_CHANGE_FILE := $(ECO_MAP_WORK)/change.tcl
ECO_RESULTS   := $(ECO_FLOW_WORK)/results/asap7/frl_tx/$(ECO_CHANGE)
ECO_REPORTS   := $(ECO_FLOW_WORK)/reports/asap7/frl_tx/$(ECO_CHANGE)
ECO_ROUTED    := $(ECO_RESULTS)/5_route.odb
ECO_FINAL_ODB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds
ECO_OPENROAD_CHANGE := openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

.PHONY: eco-map eco-apply eco-final

eco-map: $(ECO_CHANGE_FILE)

$(ECO_CHANGE_FILE): $(ECO_SYNTH) $(FINAL_ODB) eco/map_change.py eco/$(ECO_CHANGE)/rtl.patch eco/$(ECO_CHANGE)/change.v
	test -s $(FINAL_ODB) || { echo "eco: no base database $(FINAL_ODB); run 'make final' first"; exit 1; }
	rm -rf $(ECO_MAP_WORK)
	python3 eco/map_change.py map --patched $(ECO_SYNTH) --base-odb $(FINAL_ODB) \
	  --patch eco/$(ECO_CHANGE)/rtl.patch --change $(ECO_CHANGE) --out $(ECO_MAP_WORK) \
	  --description eco/$(ECO_CHANGE)/change.v \
	  > $(BUILD)/eco/map.log 2>&1 || { tail -30 $(BUILD)/eco/map.log; exit 1; }
	grep '^map' $(BUILD)/eco/map.log | tail -20

# A detailed route that stops on DRT-1231 names pins without access; their
# cells' nets are routed again in the next attempt, as in the hold ECO.
eco-apply: $(ECO_ROUTED)

$(ECO_ROUTED): $(ECO_CHANGE_FILE) eco/apply_change.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	: > $(ECO_REPORTS)/pins.txt
	for attempt in 1 2 3; do \
	  log=$(ECO_REPORTS)/apply_$$attempt.log; \
	  FRL_ECO_BASE=$(FINAL_ODB) FRL_ECO_CHANGE=$(ECO_CHANGE_FILE) FRL_ECO_OUT=$@ \
	    FRL_ECO_REPORTS=$(ECO_REPORTS) FRL_ECO_PINS=$(ECO_REPORTS)/pins.txt \
	    $(ECO_OPENROAD_CHANGE) eco/apply_change.tcl > $$log 2>&1 && { grep '^eco' $$log | tail -12; exit 0; }; \
	  grep -q 'ERROR DRT-1231' $$log && test $$attempt -lt 3 || { tail -20 $$log; exit 1; }; \
	  sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | tee -a $(ECO_REPORTS)/pins.txt; \
	done; exit 1

eco-final: $(ECO_FINAL_GDS)

$(ECO_FINAL_GDS): $(ECO_ROUTED)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=$(ECO_CHANGE) NUM_CORES=$(FLOW_CORES) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1 \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	test -s $(ECO_FINAL_ODB)

# TIMING OF THE CHANGE
# The ECO's own reading, one mode and one corner a session, on its own
# extraction of the ECO database: setup and hold of the whole design and of
# the paths through the spares in use, set beside sign-off's by eco-gap.
ECO_TIMING_WORK  := $(BUILD)/eco/timing
ECO_TIMING_STEPS := FF_full FF_fallback FF_shift SS_full SS_fallback SS_shift
ECO_SIGNOFF_OUT  := $(BUILD)/signoff/frl_tx_$(ECO_CHANGE)

.PHONY: eco-timing eco-gap-change eco-signoff-run eco-own eco-signoff

eco-timing: $(ECO_FINAL_GDS)
	rm -rf $(ECO_TIMING_WORK)
	mkdir -p $(ECO_TIMING_WORK)/lib
	for lib in $(ECO_SEQ_LIBS); do \
	  sed -e '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(ECO_TIMING_WORK)/lib/$$(basename $$lib); \
	done
	python3 -c 'import json,sys; m=json.load(open(sys.argv[1])); print("\n".join(sorted(set(m["spares"]) | set(m["registers"]))))' \
	  $(ECO_MAP_WORK)/mapping.json > $(ECO_TIMING_WORK)/cells.txt
	FRL_ECO_IN=$(ECO_FINAL_ODB) FRL_ECO_SPEF=$(ECO_TIMING_WORK)/routed.spef \
	  $(ECO_OPENROAD_CHANGE) flow/eco_extract.tcl > $(ECO_TIMING_WORK)/extract.log 2>&1 \
	  || { tail -20 $(ECO_TIMING_WORK)/extract.log; exit 1; }
	for step in $(ECO_TIMING_STEPS); do \
	  FRL_ROOT=$(CURDIR) FRL_CHANGE_CORNER=$${step%_*} FRL_CHANGE_MODE=$${step#*_} FRL_CHANGE_LIBS=$(ECO_TIMING_WORK)/lib \
	    FRL_CHANGE_ODB=$(ECO_FINAL_ODB) FRL_CHANGE_SPEF=$(ECO_TIMING_WORK)/routed.spef \
	    FRL_CHANGE_CELLS=$(ECO_TIMING_WORK)/cells.txt \
	    $(ECO_OPENROAD_CHANGE) eco/change_timing.tcl > $(ECO_TIMING_WORK)/$$step.log 2>&1 \
	    || { tail -20 $(ECO_TIMING_WORK)/$$step.log; exit 1; }; \
	  grep '^eco\|^change' $(ECO_TIMING_WORK)/$$step.log; \
	done

# The ECO's reading against sign-off's (scripts/eco_gap.py).
eco-gap-change:
	python3 scripts/eco_gap.py $(ECO_SIGNOFF_OUT)/report.json $(ECO_TIMING_STEPS:%=$(ECO_TIMING_WORK)/%.log)

# SIGN-OFF OF THE CHANGE
eco-signoff-run: $(ECO_FINAL_GDS) $(ECO_SYNTH)
	signoff run signoff/frl_tx_$(ECO_CHANGE).toml --record -j $(FLOW_CORES) --out $(ECO_SIGNOFF_OUT)

# The own checks on the ECO database, in folders of their own. The floorplan
# and utilization check is left out: the ECO moves no cell, which sign-off's
# frozen check proves.
ECO_OWN_CHECKS := switch-check x-check slvt-check gray-skew-check clock-check scan-check worst-paths eco-timing eco-gap-change
ECO_OWN_SETTINGS := OWN_WORK=$(BUILD)/eco/own MEASURE_WORK=$(BUILD)/eco/own SCAN_WORK=$(CURDIR)/$(BUILD)/eco/scan \
	X_NETLIST=$(ECO_RESULTS)/6_final.v SLVT_DESIGN=$(ECO_FINAL_ODB) GRAY_ODB=$(ECO_FINAL_ODB) CLOCK_ODB=$(ECO_FINAL_ODB) \
	SCAN_ODB=$(ECO_FINAL_ODB) WORST_ODB=$(ECO_FINAL_ODB) SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef

eco-own:
	@status=0; for check in $(ECO_OWN_CHECKS); do \
	  echo "== $$check (ECO)"; \
	  $(MAKE) --no-print-directory $$check $(ECO_OWN_SETTINGS) || { status=1; echo "MISS $$check (ECO)"; }; \
	done; exit $$status

eco-signoff: eco-final
	$(MAKE) --no-print-directory eco-signoff-run
	$(MAKE) --no-print-directory eco-own

# The change's region, drawn from the ECO database.
eco-image: $(ECO_FINAL_GDS)
	python3 -c 'import json,sys; m=json.load(open(sys.argv[1])); print("\n".join(sorted(set(m["spares"]) | set(m["registers"]))))' \
	  $(ECO_MAP_WORK)/mapping.json > $(BUILD)/eco/cells.txt
	cd $(ECO_FLOW_WORK) && QT_QPA_PLATFORM=offscreen FRL_ODB=$(ECO_FINAL_ODB) FRL_CELLS=$(CURDIR)/$(BUILD)/eco/cells.txt \
	  FRL_IMAGE=$(ECO_FLOW_WORK)/frl_tx_$(ECO_CHANGE).png openroad -no_init -exit $(CURDIR)/eco/change_image.tcl

# HAND-OFF VIEWS OF THE ECO DATABASE
# The same views as the base's (flow/views.mk), from the ECO database and
# GDS, and its abstract compared with the base's: outline, pins and pin
# shapes must be equal (eco/compare_lef.py).
ECO_VIEWS_DIR := $(ECO_FLOW_WORK)/views
BASE_VIEWS_LEF := $(FLOW_WORK)/views/frl_tx.lef

.PHONY: eco-views eco-compare-lef eco-compare-lef-bad

eco-views: $(ECO_FINAL_GDS)
	test -s $(BASE_VIEWS_LEF) || $(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views FINAL_ODB=$(ECO_FINAL_ODB) FINAL_GDS=$(ECO_FINAL_GDS) VIEWS_DIR=$(ECO_VIEWS_DIR)
	$(MAKE) --no-print-directory eco-compare-lef

eco-compare-lef:
	python3 eco/compare_lef.py $(BASE_VIEWS_LEF) $(ECO_VIEWS_DIR)/frl_tx.lef | tee $(BUILD)/eco/compare_lef.txt; \
	  exit $${PIPESTATUS[0]}

# One pin shape moved must fail the comparison.
eco-compare-lef-bad:
	sed -f tests/cases/compare_lef_bad.sed $(BASE_VIEWS_LEF) > $(BUILD)/eco/compare_lef_bad.lef
	! python3 eco/compare_lef.py $(BASE_VIEWS_LEF) $(BUILD)/eco/compare_lef_bad.lef > $(BUILD)/eco/compare_lef_bad.txt
	grep -q '^FAIL pins changed: 1 (irq)' $(BUILD)/eco/compare_lef_bad.txt
	@echo "PASS eco-compare-lef fails on the bad case"

# A description with one wrong compare must be refused by the proof.
.PHONY: eco-map-bad
eco-map-bad: $(ECO_SYNTH)
	mkdir -p $(BUILD)/eco/map_bad
	sed -f tests/cases/lowest_rate_change_bad.sed eco/$(ECO_CHANGE)/change.v > $(BUILD)/eco/map_bad/change.v
	! python3 eco/map_change.py map --patched $(ECO_SYNTH) --base-odb $(FINAL_ODB) \
	  --patch eco/$(ECO_CHANGE)/rtl.patch --change $(ECO_CHANGE) --out $(BUILD)/eco/map_bad \
	  --description $(BUILD)/eco/map_bad/change.v > $(BUILD)/eco/map_bad.log 2>&1
	grep -q 'differs from the patched netlist at register' $(BUILD)/eco/map_bad.log
	@echo "PASS eco-map fails on the bad case"
