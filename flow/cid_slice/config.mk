# cid_slice: correlator slice, hardened and placed four times in cid_top

CID_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CID_BUILD ?= $(CID_ROOT)/build/flow

export DESIGN_NAME = cid_slice
export DESIGN_NICKNAME = cid_slice
export PLATFORM = ihp-sg13g2

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES ?= $(CID_BUILD)/cid_slice/synth/cid_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(CID_ROOT)/constraints/cid_slice.func.sdc
export CID_SDC_FILE = $(SDC_FILE)
# scan_en stays free in the flow, so that the shift paths get hold repair; sign-off holds it by case analysis.
export CID_FLOW_SCAN_EN_FREE = 1

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Floorplan
export CID_PLAN_DIR = $(CID_BUILD)/plan/cid_slice
include $(CID_PLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(CID_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(CID_ROOT)/flow/cid_slice/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CID_ROOT)/flow/hooks/post_floorplan.tcl
export PDN_TCL = $(CID_ROOT)/flow/cid_slice/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(CID_ROOT)/flow/hooks/post_global_place.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CID_ROOT)/flow/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
