FRL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM    = asap7
export DESIGN_NAME = frl_tx

# SOURCES
export VERILOG_FILES ?= $(addprefix $(FRL_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FRL_ROOT)/design.json))

# ORFS copies SDC_FILE into its results folder, where the flow SDC would not
# find the files it sources, so flow/flow.mk writes a one-line SDC under
# WORK_HOME that sources constraints/frl_tx_flow.sdc where it stands.
export SDC_FILE      ?= $(WORK_HOME)/frl_tx_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# CORNERS
# The macros have a typical view only, so both corners read it.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map gives slow adders at 1188 MHz, so it is left empty.
# ABC_AREA = 1 would map harder for delay with more SLVT cells, and the design
# meets its clocks at placement without it. DONT_USE_CELLS is passed on make's
# command line (flow/flow.mk) because the platform overwrites it here.
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export ABC_CLOCK_PERIOD_IN_PS := $(shell python3 -c 'import json,sys; print(min(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"]) * 1000)' $(FRL_ROOT)/design.json)

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(FRL_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FRL_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FRL_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(FRL_ROOT)/flow/pins.tcl
export FRL_UTILIZATION     = 53
# The outline that 53% gave at RTL freeze, in um (route_09)
export FRL_DIE_WIDTH       = 163.296
export FRL_DIE_HEIGHT      = 102.060
export FRL_ASPECT          = 1.6
export FRL_CORE_MARGIN     = 2.16
export FRL_PIN_CHANNEL_MIN = 2.16
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export FRL_TAP_ROW_MIN     = 14
export TAPCELL_TCL         = $(FRL_ROOT)/flow/tapcell.tcl

# POWER GRID
export PDN_TCL      = $(FRL_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(FRL_ROOT)/flow/pdn_landings.tcl
export PRE_FINAL_REPORT_TCL = $(FRL_ROOT)/flow/supply_rc.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(FRL_ROOT)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FRL_ROOT)/flow/report_place.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# ps, the library's time unit. The tree stage lifts hold to a small margin
# only. Trials of the gated register files read 301 hold endpoints in full
# at FF below 0 ps before the repair; at 20 ps the repair found 3,697 and put
# in 2,575 buffers, at 5 ps (with aclk moved behind vclk as well) it found
# 545 and put in 547. The routed ECO brings every mode to its own margin
# (flow/flow.mk).
export HOLD_SLACK_MARGIN = 5
export CTS_BUF_LIST      = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL       = $(FRL_ROOT)/flow/cts.tcl
export POST_CTS_TCL      = $(FRL_ROOT)/flow/post_cts.tcl

# The stock repair after the tree would run before the port budgets follow
# the tree, so the repair runs in POST_CTS_TCL after the flow SDC is read
# again. SDC_FILE is unset by then and the SDC comes in under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export FRL_FLOW_SDC           = $(WORK_HOME)/frl_tx_flow.sdc
export FRL_REPAIR_ITERATIONS  = 300

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FRL_ROOT)/flow/global_route.tcl
