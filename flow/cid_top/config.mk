# cid_top: carrier-ID detector bank, top level over four cid_slice blocks

CID_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CID_BUILD ?= $(CID_ROOT)/build/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CID_SLICE_VIEWS ?= $(CID_BUILD)/cid_slice/views

export DESIGN_NAME = cid_top
export DESIGN_NICKNAME = cid_top
export PLATFORM = ihp-sg13g2

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES ?= $(CID_BUILD)/cid_top/synth/cid_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(CID_ROOT)/constraints/cid_top.func.sdc
export CID_SDC_FILE = $(SDC_FILE)
# scan_en stays free in the flow, so that the shift paths get hold repair; sign-off holds it by case analysis.
export CID_FLOW_SCAN_EN_FREE = 1

# Macros: SRAMs and the slice's views from its placed database
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(CID_SLICE_VIEWS)/cid_slice.lef
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) $(CID_SLICE_VIEWS)/cid_slice_typ.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) $(CID_SLICE_VIEWS)/cid_slice_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) $(CID_SLICE_VIEWS)/cid_slice_fast.lib

# Floorplan
export CID_PLAN_DIR = $(CID_BUILD)/plan/cid_top
include $(CID_PLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(CID_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(CID_ROOT)/flow/cid_top/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CID_ROOT)/flow/hooks/post_floorplan.tcl
export PDN_TCL = $(CID_ROOT)/flow/cid_top/pdn.tcl
# The floorplan hook places the macros with their own halos; the stock halo of 40 um would close the bank channels.
export MACRO_PLACE_HALO = 0 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(CID_ROOT)/flow/hooks/post_global_place.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CID_ROOT)/flow/hooks/post_cts.tcl
# Hold into the SRAMs' data and address inputs is tight at the fast corner, so repair keeps 0.1 ns in hand.
export HOLD_SLACK_MARGIN = 0.1

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
