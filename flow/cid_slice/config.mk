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
# Layout mode of the SDC: scan_en stays free and the crossings keep their hold checks, so that the shift
# paths get hold repair; sign-off holds scan_en by case analysis.
export CID_FLOW_SCAN_EN_FREE = 1

# Corners
export CORNERS = slow fast
# Layer and via RC of the estimates, measured against sign-off's extraction (flow/rc.tcl), in place of the
# platform's, whose 2 ohm vias gave long nets a quarter of sign-off's resistance
export LAYER_PARASITICS_FILE = $(CID_ROOT)/flow/rc.tcl
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Floorplan. Synthesis buffers come out at the floorplan, in place of a repair there: without placement it only
# put pairs of inverters on the reset nets, which the buffer trees then took for their one load.
export REMOVE_ABC_BUFFERS = 1
export CID_PLAN_DIR = $(CID_BUILD)/plan/cid_slice
include $(CID_PLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(CID_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(CID_ROOT)/flow/cid_slice/fastroute.tcl
# The floorplan step alone reads FASTROUTE_TCL, and its settings stay in the database; reading it again
# before global routing lets a changed setting take effect from that stage on.
export PRE_GLOBAL_ROUTE_TCL = $(FASTROUTE_TCL)
export POST_FLOORPLAN_TCL = $(CID_ROOT)/flow/hooks/post_floorplan.tcl
export PDN_TCL = $(CID_ROOT)/flow/cid_slice/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(CID_ROOT)/flow/hooks/post_global_place.tcl
export PRE_RESIZE_TCL = $(CID_ROOT)/flow/hooks/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(CID_ROOT)/flow/hooks/post_detail_place.tcl
export CID_PORT_BUFFERS_AT_PINS = 1
export CID_TREE_PORTS = scan_en rst_n ring_rst_n
export CID_TREE_DISTANCE = 800

# Clock tree
export CTS_CLUSTER_SIZE = 8
# With the tree's cells 150 um apart the tree was 17 levels deep with 1.6 ns of latency, and the slice
# missed by 0.25 ns; 500 um gave 10 levels, 1.2 ns and no miss.
export CTS_BUF_DISTANCE = 500
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CID_ROOT)/flow/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1

# Views
# The top's synchronizers release both resets, so the views keep the removal checks that the slice's own SDC drops.
export CID_VIEW_REMOVAL_PORTS = rst_n ring_rst_n
export CID_VIEW_FINISH = python3 $(CID_ROOT)/flow/view_guard.py
# Against flat timing the finished views were at most 1.4 ps optimistic on any pin check in run 22, and 7.8 ps
# with the inverter tree in run 34 (hold at the dump outputs, slow corner). The rest of the guard band covers
# the top's layout moving between builds.
export CID_VIEW_GUARD_NS = 0.010
# The tables step from 0.33 to 0.64 ns, so the views hold the slew at every input within the last fine step.
export CID_VIEW_INPUT_SLEW_NS = 0.33
# The top bounds its bypassed resets in shift mode, and in functional mode its scan inputs where they cross
# into the ring domain, with -ignore_clock_latency, so those checks come without the slice's insertion delay
# in that mode.
export CID_VIEW_LATENCY_FREE = rst_n:test_mode ring_rst_n:test_mode scan_in*@ring_clk:!test_mode
