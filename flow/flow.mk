BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

FLOW_WORK    := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/frl_tx/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/frl_tx/base
FLOW_CORES   := 8

FLOW_SDC      := $(FLOW_WORK)/frl_tx_flow.sdc
SYNTH_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB    := $(FLOW_RESULTS)/3_place.odb
CTS_ODB       := $(FLOW_RESULTS)/4_cts.odb
FINAL_ODB     := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS     := $(FLOW_RESULTS)/6_final.gds

# The platform sets DONT_USE_CELLS after the design config is read, so our list
# goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Global route settings stand here rather than in flow/config.mk, which is a
# hook of the floorplan stage: the stock repair after global routing is
# replaced by flow/pre_global_route.tcl.
# The stock metrics report after global routing had not ended after 9 minutes
# (an input gates a clock ahead of its -reference_pin, so report_checks -from
# does not end); flow/slack_summary.tcl reports the slack of each stage instead.
FLOW_ROUTE := SKIP_INCREMENTAL_REPAIR=1 PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/pre_global_route.tcl \
	SKIP_REPORT_METRICS=1

# The flow lays out release 1.4's source, the patched copy (eco/source.mk).
# ORFS is expanded only in recipes, after eco-src has made the copy.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	VERILOG_FILES='$(ECO_RTL)' \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(FLOW_ROUTE)

# STAGE HOOKS
# ORFS reruns a stage when its inputs change but does not see our hooks. A hook
# newer than its stage's database removes that database, so the flow restarts
# there. Synthesis settings in config.mk need 'make flow-clean-synth'.
FLOW_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_3_place_gp 3_5_place_dp 4_1_cts 5_1_grt
# The mode SDCs are read by sign-off and the own checks, and the shift SDC by
# the tree stage's scan clock balance; only the flow SDC and the files that it
# sources are read from the floorplan on.
FLOW_HOOKS.2_1_floorplan       := flow/config.mk flow/floorplan.tcl flow/scan_replace.tcl constraints/frl_tx_flow.sdc $(wildcard constraints/*.tcl)
FLOW_HOOKS.2_2_floorplan_macro := flow/macros.tcl flow/pins.tcl flow/tie_cells.tcl
FLOW_HOOKS.2_4_floorplan_pdn   := flow/m7_tracks.tcl flow/pdn.tcl flow/pdn_landings.tcl
FLOW_HOOKS.3_3_place_gp        := flow/global_place.tcl flow/clock_sources.tcl flow/spare_cells.tcl
FLOW_HOOKS.3_5_place_dp        := flow/report_place.tcl flow/supply_rc.tcl
FLOW_HOOKS.4_1_cts             := flow/cts.tcl flow/clock_sources.tcl flow/scan_stitch.tcl flow/clock_tree.tcl flow/clock_balance.tcl \
	flow/scan_clock_means.tcl flow/scan_reorder.tcl flow/port_delay.tcl flow/post_cts.tcl flow/slack_summary.tcl constraints/frl_tx_shift.sdc
FLOW_HOOKS.5_1_grt             := flow/pre_global_route.tcl flow/global_route.tcl flow/slack_summary.tcl

.PHONY: synth floorplan place cts groute route eco final place-image final-image check-floorplan check-floorplan-bad flow-inputs flow-stale flow-clean-synth

# INPUT DATES
# Stages rerun on content, not dates: inputs unchanged since the last good run
# get back the date they had then.
FLOW_MANIFEST := $(FLOW_WORK)/inputs.json

flow-inputs: eco-src
	python3 scripts/flow_inputs.py restore --manifest $(FLOW_MANIFEST) --also $(ECO_SRC)

flow-stale: flow-inputs
	@$(foreach stage,$(FLOW_STAGES), \
	  for hook in $(FLOW_HOOKS.$(stage)); do \
	    if [ -f $(FLOW_RESULTS)/$(stage).odb ] && [ $$hook -nt $(FLOW_RESULTS)/$(stage).odb ]; then \
	      echo "flow: $$hook is newer than $(stage).odb, the flow restarts there"; \
	      rm -f $(FLOW_RESULTS)/$(stage).odb; \
	      break; \
	    fi; \
	  done;)

# The flow SDC is a one-line file that sources constraints/frl_tx_flow.sdc, so
# it is written only when missing: synthesis does not read the constraints,
# and a change to them reruns the flow from the floorplan (FLOW_HOOKS below).
$(FLOW_SDC):
	mkdir -p $(dir $@)
	echo "source $(CURDIR)/constraints/frl_tx_flow.sdc" > $@

flow-clean-synth:
	$(ORFS) clean_synth

# STAGES
synth: flow-inputs $(FLOW_SDC)
	$(ORFS) synth
	python3 scripts/flow_inputs.py record --manifest $(FLOW_MANIFEST) --also $(ECO_SRC)

floorplan: flow-stale $(FLOW_SDC)
	$(ORFS) floorplan
	python3 scripts/flow_inputs.py record --manifest $(FLOW_MANIFEST) --also $(ECO_SRC)

place: flow-stale $(FLOW_SDC)
	$(ORFS) place
	python3 scripts/flow_inputs.py record --manifest $(FLOW_MANIFEST) --also $(ECO_SRC)

cts: flow-stale $(FLOW_SDC)
	$(ORFS) cts
	python3 scripts/flow_inputs.py record --manifest $(FLOW_MANIFEST) --also $(ECO_SRC)

groute: flow-stale $(FLOW_SDC)
	$(ORFS) grt
	python3 scripts/flow_inputs.py record --manifest $(FLOW_MANIFEST) --also $(ECO_SRC)

route: flow-stale $(FLOW_SDC)
	$(ORFS) route
	python3 scripts/flow_inputs.py record --manifest $(FLOW_MANIFEST) --also $(ECO_SRC)

# HOLD ECO
# Hold is repaired on the routed database one mode and one corner a session
# (flow/eco_repair.tcl), on parasitics extracted from its wires, and only the
# nets of the new cells are routed again (flow/eco_route.tcl). The result
# takes the place of 5_route.odb, from which the flow's finish stage starts.
ECO_WORK   := $(FLOW_WORK)/eco
ECO_IN     := $(FLOW_RESULTS)/5_3_fillcell.odb
ECO_ODB    := $(FLOW_RESULTS)/5_4_eco.odb
ECO_LAST_ODB := $(FLOW_RESULTS)/5_5_eco.odb
ECO_STEPS  := FF_full FF_fallback FF_shift SS_full SS_fallback SS_shift
ECO_INPUTS := flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/corner_libraries.tcl \
	$(wildcard constraints/*.sdc constraints/*.tcl)
# The repair lifts every endpoint of each mode at its corner to
# ECO_HOLD_MARGIN. Its own reading after the repair and sign-off's on the
# routed result differ, because the new cells' nets are read on their
# placement estimate until they are routed, and the cells beside them are
# routed again (make eco-gap):
#
#   run       mode   ECO after  sign-off  gap   margin
#   route_09  full   14.3       12.1      +2.2  20
#   route_09  shift  14.3       11.7      +2.6  20
#   trial_10a full   11.8       11.1      +0.7  13
#   trial_10a shift  13.0        8.6      +4.4  13
#   route_11  full    7.4       12.0      -4.6  13
#   route_11  shift  15.0        9.1      +5.9  15
#
# So no single margin is both safe and cheap: on route_11's routed database
# (5_3_fillcell.odb) the repair at 13 ps (15 in shift) added 1,510 cells, and
# its six steps run again there at 11 ps in every mode added 831 (726 in full,
# 7 in fallback and 98 in shift, at FF). The ECO therefore repairs at
# ECO_HOLD_MARGIN, routes, extracts the routed result as sign-off does, and
# repairs again at ECO_CHECK_MARGIN on those parasitics, so that the check
# round's own gap is that of its few new nets and their neighbours. In
# trial_12a the first round read +9.1 ps in full at FF after its repair and
# +2.6 ps once routed and extracted; the check round at 10.5 ps put in 7
# cells, and sign-off then read +9.7 ps in every mode, on a path that the
# check round had left above 10.5 ps and its routing moved. The check margin
# is the block's 10 ps target and 1.5 ps. A check round that changes nothing
# routes nothing.
ECO_HOLD_MARGIN := 11
ECO_HOLD_MARGIN_SHIFT := 11
ECO_CHECK_MARGIN := 11.5
# Library cells that the repair may use beyond the flow's list. The hold
# buffers (HB*xp67) routed clean and passed sign-off's DRC, but at SS an
# HB4xp67 on 8 of the 11 bits of the video write pointer widened its skew to
# 174.0 ps against 150 ps, and setup fell from +119.1 to +57.7 ps
# (trial_10b, route_10), so the repair frees none; the data input ports'
# buffers become hold buffers before the tree stage's repair instead
# (flow/port_delay.tcl).
ECO_DELAY_CELLS ?=
# The step of each round that also repairs slew, capacitance and fanout, and
# its margin in percent of the limits (flow/eco_repair.tcl).
ECO_DESIGN_STEP := SS_full
ECO_SLEW_MARGIN := 5
ECO_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_CORES) -exit
ECO_SEQ_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib)

eco: route
	$(MAKE) --no-print-directory -f $(CURDIR)/Makefile $(ECO_LAST_ODB)
	python3 scripts/flow_inputs.py record --manifest $(FLOW_MANIFEST) --also $(ECO_SRC)

# The ICG's GCLK arc loses its condition in the ECO's copy of the SEQ views,
# because OpenSTA passes no rising edge through a clock gate whose ENA or SE
# is held at 1 (test_mode in shift). Round 1 writes its files under their
# step names, the check round under check_ and the step name.
# One ECO round a pass of $(1), from the database $(2): repair at each mode
# and corner, then route the new cells; the result goes to $@ and 5_route.odb.
define eco_rounds
	input=$(2); \
	for round in $(1); do \
	  prefix=$$(case $$round in 1) ;; 2) echo check_;; *) echo check$${round}_;; esac); \
	  FRL_ECO_IN=$$input FRL_ECO_SPEF=$(ECO_WORK)/$${prefix}routed.spef \
	    $(ECO_OPENROAD) flow/eco_extract.tcl > $(ECO_WORK)/$${prefix}extract.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/$${prefix}extract.log; exit 1; }; \
	  previous=$$input; \
	  for step in $(ECO_STEPS); do \
	    if [ $$round != 1 ]; then margin=$(ECO_CHECK_MARGIN); \
	    elif [ $${step#*_} = shift ]; then margin=$(ECO_HOLD_MARGIN_SHIFT); else margin=$(ECO_HOLD_MARGIN); fi; \
	    FRL_ROOT=$(CURDIR) FRL_ECO_CORNER=$${step%_*} FRL_ECO_MODE=$${step#*_} FRL_ECO_LIBS=$(ECO_WORK)/lib \
	      FRL_ECO_IN=$$previous FRL_ECO_SPEF=$(ECO_WORK)/$${prefix}routed.spef FRL_ECO_HOLD_MARGIN=$$margin \
	      FRL_ECO_DELAY_CELLS='$(ECO_DELAY_CELLS)' FRL_ECO_OUT=$(ECO_WORK)/$${prefix}$$step.odb \
	      FRL_ECO_REPAIR_DESIGN=$$(if [ $$step = $(ECO_DESIGN_STEP) ]; then echo 1; else echo 0; fi) FRL_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	      $(ECO_OPENROAD) flow/eco_repair.tcl > $(ECO_WORK)/$${prefix}$$step.log 2>&1 \
	      || { tail -20 $(ECO_WORK)/$${prefix}$$step.log; exit 1; }; \
	    grep '^eco' $(ECO_WORK)/$${prefix}$$step.log; \
	    previous=$(ECO_WORK)/$${prefix}$$step.odb; \
	  done; \
	  changed=$$(cat $(ECO_STEPS:%=$(ECO_WORK)/$${prefix}%.odb.changed) | grep -c . || true); \
	  if [ $$round != 1 ] && [ $$changed = 0 ]; then echo "eco: check round $$round changed no cell"; break; fi; \
	  : > $(ECO_WORK)/$${prefix}pins.txt; \
	  routed=""; \
	  for attempt in 1 2 3; do \
	    log=$(ECO_WORK)/$${prefix}route_$$attempt.log; \
	    FRL_ECO_IN=$$previous FRL_ECO_CHANGED="$(ECO_STEPS:%=$(ECO_WORK)/$${prefix}%.odb.changed)" \
	      FRL_ECO_PINS=$(ECO_WORK)/$${prefix}pins.txt FRL_ECO_REPORTS=$(FLOW_REPORTS) FRL_ECO_OUT=$(ECO_WORK)/$${prefix}routed.odb \
	      $(ECO_OPENROAD) flow/eco_route.tcl > $$log 2>&1 && { grep -E '^eco|violations' $$log | tail -3; routed=yes; break; }; \
	    grep -q 'ERROR DRT-1231' $$log && test $$attempt -lt 3 || { tail -20 $$log; exit 1; }; \
	    sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | tee -a $(ECO_WORK)/$${prefix}pins.txt; \
	  done; \
	  test -n "$$routed" || exit 1; \
	  input=$(ECO_WORK)/$${prefix}routed.odb; \
	done; \
	cp $$input $(FLOW_RESULTS)/5_route.odb; \
	cp $$input $@
endef

$(ECO_ODB): $(ECO_IN) $(ECO_INPUTS)
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)/lib
	test $(words $(ECO_SEQ_LIBS)) -eq 6
	for lib in $(ECO_SEQ_LIBS); do \
	  sed -e '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(ECO_WORK)/lib/$$(basename $$lib); \
	done
	$(call eco_rounds,1 2,$(ECO_IN))

# A third round on the check round's routed and extracted result catches the
# paths that the check round's routing moved below its margin: in route_14
# sign-off read +9.7 ps at FF on a lane input that the check round had left
# above 11.5 ps. A round that changes nothing routes nothing.
$(ECO_LAST_ODB): $(ECO_ODB)
	$(call eco_rounds,3,$(ECO_ODB))

# Fill, final report and GDS
final: eco flow-stale $(FLOW_SDC)
	$(ORFS) finish
	python3 scripts/flow_inputs.py record --manifest $(FLOW_MANIFEST) --also $(ECO_SRC)

place-image: place
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen FRL_ODB=$(PLACED_ODB) \
	  FRL_IMAGE=$(FLOW_WORK)/frl_tx_placed.png \
	  openroad -no_init -exit $(CURDIR)/flow/place_image.tcl

# The routed layout, drawn from the final database as it stands.
final-image:
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen FRL_ODB=$(FINAL_ODB) \
	  FRL_IMAGE=$(FLOW_WORK)/frl_tx_final.png \
	  openroad -no_init -exit $(CURDIR)/flow/place_image.tcl

# FLOORPLAN CHECK
# The damaged case must fail every rule but the inputs, so the check is seen to
# reject a bad floorplan.
FLOORPLAN_CHECK := FRL_FLOORPLAN_ODB=$(FLOORPLAN_ODB) FRL_PLACED_ODB=$(PLACED_ODB) \
	FRL_CONFIG=flow/config.mk openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

check-floorplan: place
	$(FLOORPLAN_CHECK) | tee $(FLOW_REPORTS)/check_floorplan.txt; exit $${PIPESTATUS[0]}

check-floorplan-bad: place
	FRL_CHECK_EDITS=tests/cases/floorplan_bad.tcl $(FLOORPLAN_CHECK) > $(FLOW_REPORTS)/check_floorplan_bad.txt; \
	  status=$$?; cat $(FLOW_REPORTS)/check_floorplan_bad.txt; \
	  test $$status -ne 0 && test "$$(grep -c '^FAIL' $(FLOW_REPORTS)/check_floorplan_bad.txt)" -eq 10
