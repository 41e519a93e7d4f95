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
# Layout mode of the SDC: scan_en stays free and the crossings keep their hold checks, so that the shift
# paths get hold repair; sign-off holds scan_en by case analysis.
export CID_FLOW_SCAN_EN_FREE = 1

# Macros: SRAMs and the slice's views from its placed database
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(CID_SLICE_VIEWS)/cid_slice.lef
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
  $(CID_BUILD)/cid_slice/final/cid_slice.gds
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) $(CID_SLICE_VIEWS)/cid_slice_typ.lib

# Corners
export CORNERS = slow fast
# Layer and via RC of the estimates, measured against sign-off's extraction (flow/rc.tcl), in place of the
# platform's, whose 2 ohm vias gave long nets a quarter of sign-off's resistance
export LAYER_PARASITICS_FILE = $(CID_ROOT)/flow/rc.tcl
# The typical corner serves the top's own timing view, written one corner a session
export TYP_LIB_FILES = $(LIB_FILES)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) $(CID_SLICE_VIEWS)/cid_slice_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) $(CID_SLICE_VIEWS)/cid_slice_fast.lib

# Floorplan. Synthesis buffers come out at the floorplan, in place of a repair there: without placement it only
# put pairs of inverters on the reset nets, which the buffer trees then took for their one load.
export REMOVE_ABC_BUFFERS = 1
export CID_PLAN_DIR = $(CID_BUILD)/plan/cid_top
include $(CID_PLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(CID_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(CID_ROOT)/flow/cid_top/fastroute.tcl
# The floorplan step alone reads FASTROUTE_TCL, and its settings stay in the database; the global route
# hook reads it again, so that a changed setting takes effect from that stage on.
export PRE_GLOBAL_ROUTE_TCL = $(CID_ROOT)/flow/hooks/pre_global_route.tcl
export CID_DIODE_BLOCKS = cid_slice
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
export PRE_RESIZE_TCL = $(CID_ROOT)/flow/hooks/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(CID_ROOT)/flow/hooks/post_detail_place.tcl
# The slice's views limit the slew at its inputs to the range in which their tables are accurate. Sign-off's
# extraction reads wires about 11% above the flow's estimate, so repair aims 20% below each limit.
export SLEW_MARGIN = 20
export CID_TREE_PORTS = scan_en
# scan_clk reaches the two test clock muxes across the die: repeaters along each path (see the resize hook)
export CID_REPEAT_PORTS = scan_clk
export CID_REPEAT_DISTANCE = 700
export CID_TREE_DISTANCE = 800

# Clock tree
# Leaves of at most eight pins, the fanout limit. With the tree's cells 150 um apart the tree was 38 levels
# deep with 3.1 to 4.3 ns of latency.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 900
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CID_ROOT)/flow/hooks/post_cts.tcl
# Hold into the SRAMs' data and address inputs is tight at the fast corner. With 0.1 ns in hand at repair,
# routing left 0.00 to 0.02 ns at bank 6's address pins (run 22), so repair keeps 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15
# Repair at global route met +0.22 ns, and the hold cells on the SRAMs' data inputs and the routed wires then
# took 0.43 ns from the bank sum paths (run 18), so setup repair aims that far past zero. At 0.4 ns it
# rebuffered the test clock's input with the smallest buffers, which made shift mode miss (run 22).
export SETUP_SLACK_MARGIN = 0.3

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
