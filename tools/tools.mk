# Synthesis (gatesyn), place and route (laypnr on OpenROAD-flow-scripts) and equivalence (eqcheck)

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
PYTHON ?= python3
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CID_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CID_BUILD ?= build/flow
BUILD := $(abspath $(CID_BUILD))
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

RTL_PACKAGES := $(wildcard $(CID_ROOT)/rtl/*_pkg.sv)
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard $(CID_ROOT)/rtl/*.sv))
SLICE_NETLIST ?= $(BUILD)/cid_slice/synth/cid_slice.v
TOP_NETLIST ?= $(BUILD)/cid_top/synth/cid_top.v
SLICE_VIEWS := $(BUILD)/cid_slice/views
PLAN_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

# laypnr's tree builder spends skew on timing unless -max_skew bounds it: at the top it clocked the SRAMs
# 0.4 to 0.9 ns ahead of the registers, and with 0.15 ns they sit within 0.1 ns of them. It also copied the
# test clock muxes, whose scan_clk inputs the functional constraints time as data: in shift mode the copies
# then split the core tree by 0.8 ns, so -no_gate_clones keeps one mux a domain. CTS_ARGS replaces the
# config's CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so they are repeated here.
# With the default buffers the slice's tree had sg13g2_buf_8 leaves and 6.5 mW of clock power at the tree
# stage; with inverters, sg13g2_inv_4 at the clusters, 4.8 mW for 62 ps of skew, and sign-off's clock tree
# figure fell from 3.7 to 3.3 mW (run 33). At the top, an inverter tree had a trunk of 33 levels and 3.5 ns
# of mean insertion in shift mode, so that rst_n missed its 7.41 ns bound to slice 0 by 0.171 ns (run 33):
# the top keeps the default buffers.
# In run 34's outline the inverter tree stopped with CTS-0900 (the tree does not reach its root) until its
# root was an inverter too.
CTS_ARGS_cid_slice := -sink_clustering_size 8 -distance_between_buffers 500 -sink_clustering_buffer sg13g2_inv_4 \
  -buf_list {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} -root_buf sg13g2_inv_16
CTS_ARGS_cid_top := -sink_clustering_size 8 -distance_between_buffers 900 -max_skew 0.15 -no_gate_clones

orfs_results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
# make matches -o by the name of the target as the flow's Makefile writes it, relative to WORK_HOME
orfs_make = cd $(BUILD)/$(1)/orfs && $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CID_ROOT)/flow/$(1)/config.mk CID_BUILD=$(BUILD) WORK_HOME=. \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(2) \
  $(if $(CTS_ARGS_$(1)),CTS_ARGS="$(CTS_ARGS_$(1))") \
  -o results/ihp-sg13g2/$(1)/base/1_2_yosys.v -o results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc

.PHONY: synth-cid_slice synth-cid_top plan place-cid_slice views-cid_slice views-cid_top place-cid_top cts-cid_slice cts-cid_top \
  check-cid_slice check-cid_top eqcheck-cid_slice eqcheck-cid_top grt-cid_slice grt-cid_top route-cid_slice \
  route-cid_top eco-cid_slice eco-cid_top gds-cid_slice gds-cid_top pictures

# A stamp holds the hashes of a step's inputs and is rewritten only when their content changes, so a step
# is redone on new content and never on a newer date alone: content_stamp NAME FILES
define content_stamp
$(BUILD)/stamps/$(1).sha256: FORCE
	mkdir -p $$(@D)
	cd $(CID_ROOT) && sha256sum $(patsubst $(CID_ROOT)/%,%,$(2)) > $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

FORCE:

$(eval $(call content_stamp,synth-cid_slice,$(RTL_FILES) $(CID_ROOT)/constraints/cid_slice.func.sdc $(CID_ROOT)/tools/synth.tcl))
$(eval $(call content_stamp,synth-cid_top,$(RTL_FILES) $(CID_ROOT)/constraints/cid_top.func.sdc $(CID_ROOT)/tools/synth.tcl))
$(eval $(call content_stamp,plan,$(CID_ROOT)/flow/floorplan.py))

# Synthesis of each level
synth-cid_slice: $(BUILD)/cid_slice/synth/cid_slice.v
synth-cid_top: $(BUILD)/cid_top/synth/cid_top.v

SYNTH_EFFORT_cid_slice ?= medium
SYNTH_EFFORT_cid_top ?= high

define synthesis
	mkdir -p $(@D)
	CID_SYNTH_EFFORT=$(SYNTH_EFFORT_$(1)) $(GATESYN) --run-record $(@D)/run.json $(CID_ROOT)/tools/synth.tcl $(1) \
	  $(CID_ROOT)/constraints/$(1).func.sdc $(@D) $(THREADS) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || (tail -n 40 $(@D)/synth.log; exit 1)
endef

$(BUILD)/cid_slice/synth/cid_slice.v: $(BUILD)/stamps/synth-cid_slice.sha256
	$(call synthesis,cid_slice)

$(BUILD)/cid_top/synth/cid_top.v: $(BUILD)/stamps/synth-cid_top.sha256
	$(call synthesis,cid_top)

# Outlines of both levels from the two netlists
plan: $(BUILD)/plan/plan.json

$(BUILD)/plan/plan.json: $(SLICE_NETLIST) $(TOP_NETLIST) $(BUILD)/stamps/plan.sha256
	$(PYTHON) $(CID_ROOT)/flow/floorplan.py --slice-netlist $(SLICE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  $(foreach lef,$(PLAN_LEFS),--lef $(lef)) --out $(BUILD)/plan

# The flow through global and detailed placement, from a clean folder, with a DEF of each saved stage
define placement
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(call orfs_results,$(1))
	cp $(2) $(call orfs_results,$(1))/1_2_yosys.v
	cp $(CID_ROOT)/constraints/$(1).func.sdc $(call orfs_results,$(1))/1_2_yosys.sdc
	$(call orfs_make,$(1),$(2)) place
	$(call orfs_make,$(1),$(2)) RUN_SCRIPT=$(CID_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place run
	$(call stage_defs,$(1),$(2),2_1_floorplan 2_floorplan 3_3_place_gp 3_place)
endef

# DEF of saved stages: stage_defs LEVEL NETLIST STAGES
define stage_defs
	for stage in $(3); do \
	  $(call orfs_make,$(1),$(2)) RUN_SCRIPT=$(CID_ROOT)/flow/write_def.tcl CID_DEF_STAGE=$$stage \
	    RUN_LOG_NAME_STEM=def_$$stage run || exit 1; \
	done
endef

place-cid_slice: $(BUILD)/plan/plan.json
	$(call placement,cid_slice,$(SLICE_NETLIST))

place-cid_top: $(BUILD)/plan/plan.json
	$(call placement,cid_top,$(TOP_NETLIST))

# Each later stage runs anew from the saved database of the one before, and drops what followed it.
FROM_CTS := 4_* 5_* 6_* route.guide
FROM_GRT := 5_* 6_* route.guide
FROM_ROUTE := 5_2_* 5_3_* 5_route.* 6_*
FROM_FINAL := 6_*
drop_results = cd $(call orfs_results,$(1)) && rm -rf $(2)

# Clock tree and timing repair on the placed database
define clock_tree
	$(call drop_results,$(1),$(FROM_CTS))
	$(call orfs_make,$(1),$(2)) cts
	$(call orfs_make,$(1),$(2)) RUN_SCRIPT=$(CID_ROOT)/flow/report_stage.tcl CID_REPORT_STAGE=4_cts \
	  RUN_LOG_NAME_STEM=report_4_cts run
	$(call stage_defs,$(1),$(2),4_cts)
endef

cts-cid_slice:
	$(call clock_tree,cid_slice,$(SLICE_NETLIST))

cts-cid_top:
	$(call clock_tree,cid_top,$(TOP_NETLIST))

# Global route with its repairs; detailed route with antenna repair, then filler cells
define routing
	$(call drop_results,$(1),$(5))
	$(call orfs_make,$(1),$(2)) $(3)
	$(call orfs_make,$(1),$(2)) RUN_SCRIPT=$(CID_ROOT)/flow/report_stage.tcl CID_REPORT_STAGE=$(4) \
	  RUN_LOG_NAME_STEM=report_$(4) run
	$(call stage_defs,$(1),$(2),$(4))
endef

grt-cid_slice:
	$(call routing,cid_slice,$(SLICE_NETLIST),grt,5_1_grt,$(FROM_GRT))

grt-cid_top:
	$(call routing,cid_top,$(TOP_NETLIST),grt,5_1_grt,$(FROM_GRT))

route-cid_slice:
	$(call routing,cid_slice,$(SLICE_NETLIST),route,5_route,$(FROM_ROUTE))

route-cid_top:
	$(call routing,cid_top,$(TOP_NETLIST),route,5_route,$(FROM_ROUTE))

# Setup ECO on the routed database (flow/eco.tcl): resizing on the paths that miss the margin with the wires
# extracted as sign-off extracts them (flow/extract_routed.tcl), the touched nets routed again, 5_2_route.odb
# replaced, so that filling and the final stage follow it.
ECO_SETUP_MARGIN ?= 0.1

define eco
	$(call orfs_make,$(1),$(2)) RUN_SCRIPT=$(CID_ROOT)/flow/eco.tcl CID_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  RUN_LOG_NAME_STEM=5_4_eco run
endef

eco-cid_slice:
	$(call eco,cid_slice,$(SLICE_NETLIST))

eco-cid_top:
	$(call eco,cid_top,$(TOP_NETLIST))

# Final database, its DEF, netlist and GDS (the flow streams the GDS with KLayout), copied to LEVEL/final
define final
	$(call drop_results,$(1),$(FROM_FINAL))
	$(call orfs_make,$(1),$(2)) finish
	rm -rf $(BUILD)/$(1)/final
	mkdir -p $(BUILD)/$(1)/final
	for kind in odb def v sdc gds; do \
	  cp $(call orfs_results,$(1))/6_final.$$kind $(BUILD)/$(1)/final/$(1).$$kind || exit 1; \
	done
endef

gds-cid_slice:
	$(call final,cid_slice,$(SLICE_NETLIST))

gds-cid_top:
	$(call final,cid_top,$(TOP_NETLIST))

# Pictures of each level placed and routed, drawn by OpenROAD from the DEF
OPENROAD ?= openroad
PICTURES := $(BUILD)/pictures
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLAN_LEFS)

define picture
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen CID_PICTURE_DEF=$(2) CID_PICTURE_PNG=$(PICTURES)/$(1).png \
	  CID_PICTURE_LEFS="$(PICTURE_LEFS) $(3)" $(OPENROAD) -no_init -exit $(CID_ROOT)/flow/picture.tcl \
	  > $(PICTURES)/$(1).log 2>&1 || (tail -n 20 $(PICTURES)/$(1).log; exit 1)
	test -s $(PICTURES)/$(1).png || (tail -n 5 $(PICTURES)/$(1).log; exit 1)
endef

pictures:
	$(call picture,cid_slice_placed,$(call orfs_results,cid_slice)/3_place.def)
	$(call picture,cid_slice_routed,$(BUILD)/cid_slice/final/cid_slice.def)
	$(call picture,cid_top_placed,$(call orfs_results,cid_top)/3_place.def,$(SLICE_VIEWS)/cid_slice.lef)
	$(call picture,cid_top_routed,$(BUILD)/cid_top/final/cid_top.def,$(SLICE_VIEWS)/cid_slice.lef)

# The routed pictures of both levels at 560 pixels, as the README and the specification show them.
DOC_TOP_DEF ?= $(BUILD)/cid_top/final/cid_top.def

.PHONY: doc-pictures
doc-pictures:
	$(MAKE) -f $(CID_ROOT)/tools/tools.mk PICTURES=$(CID_ROOT)/doc/pictures CID_PICTURE_WIDTH=560 \
	  DOC_TOP_DEF=$(DOC_TOP_DEF) doc-picture-files

.PHONY: doc-picture-files
doc-picture-files: export CID_PICTURE_WIDTH := 560
doc-picture-files:
	$(call picture,cid_slice,$(BUILD)/cid_slice/final/cid_slice.def)
	$(call picture,cid_top,$(DOC_TOP_DEF),$(SLICE_VIEWS)/cid_slice.lef)
	rm -f $(PICTURES)/cid_slice.log $(PICTURES)/cid_top.log

# Abstract and timing views of a level, one corner a session, from the final database (VIEW_STAGE=4_cts
# lets the top start before the slice is routed): the slice's for the top, the top's for chip integration.
# flow/views.tcl finishes the slice's views in the same session (CID_VIEW_FINISH in its config), so the
# views from the layout's extraction, which the top is laid out on, and those from the sign-off extraction,
# which the top is signed off on and which are handed over, are written the same way.
VIEW_STAGE ?= 6_final
TOP_VIEWS := $(BUILD)/cid_top/views

# views LEVEL FOLDER NETLIST [VARIABLES] [LOG STEM]
define views
	rm -rf $(2)
	mkdir -p $(2)
	for corner in slow fast typ; do \
	  $(call orfs_make,$(1),$(3)) RUN_SCRIPT=$(CID_ROOT)/flow/views.tcl CORNERS=$$corner \
	    CID_VIEW_STAGE=$(VIEW_STAGE) CID_VIEW_DIR=$(2) $(4) RUN_LOG_NAME_STEM=$(or $(5),views)_$$corner run || exit 1; \
	done
endef

views-cid_slice:
	$(call views,cid_slice,$(SLICE_VIEWS),$(SLICE_NETLIST))

views-cid_top:
	$(call views,cid_top,$(TOP_VIEWS),$(TOP_NETLIST))

# Views from the sign-off run's extraction of each corner (SIGNOFF_OUT/LEVEL/parasitics), on the final
# database: the slice's once its sign-off run is done, for the top's sign-off and the hand-off, and the top's
# for the hand-off, with the slice's sign-off views
SIGNOFF_EXTRACTIONS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
signoff_spef = $(abspath $(SIGNOFF_OUT))/$(1)/parasitics/$(word 2,$(subst :, ,$(2))).spef
signoff_spef_variables = $(foreach pair,$(SIGNOFF_EXTRACTIONS),\
  CID_VIEW_SPEF_$(word 1,$(subst :, ,$(pair)))=$(call signoff_spef,$(1),$(pair)))
SIGNOFF_SLICE_VIEWS = $(BUILD)/cid_slice/signoff_views
HANDOFF_TOP_VIEWS = $(BUILD)/cid_top/handoff_views

.PHONY: signoff-views-cid_slice handoff-views-cid_top

define signoff_views
	for spef in $(foreach pair,$(SIGNOFF_EXTRACTIONS),$(call signoff_spef,$(1),$(pair))); do \
	  test -f $$spef || { echo "missing sign-off extraction $$spef" >&2; exit 1; }; \
	done
	$(call views,$(1),$(2),$(3),CID_VIEW_STAGE=6_final $(call signoff_spef_variables,$(1)) $(4),$(5))
endef

signoff-views-cid_slice:
	$(call signoff_views,cid_slice,$(SIGNOFF_SLICE_VIEWS),$(SLICE_NETLIST),,signoff_views)

# The hand-off's top: the final database with the extraction of its sign-off run
HANDOFF_TOP_RUN ?= cid_top

handoff-views-cid_top:
	for corner in slow typ fast; do \
	  test -f $(SIGNOFF_SLICE_VIEWS)/cid_slice_$$corner.lib || { echo "missing slice view for $$corner" >&2; exit 1; }; \
	done
	for spef in $(foreach pair,$(SIGNOFF_EXTRACTIONS),$(call signoff_spef,$(HANDOFF_TOP_RUN),$(pair))); do \
	  test -f $$spef || { echo "missing sign-off extraction $$spef" >&2; exit 1; }; \
	done
	$(call views,cid_top,$(HANDOFF_TOP_VIEWS),$(TOP_NETLIST),CID_VIEW_STAGE=6_final \
	  $(call signoff_spef_variables,$(HANDOFF_TOP_RUN)) \
	  CID_SLICE_VIEWS=$(SIGNOFF_SLICE_VIEWS),handoff_views)

# Floorplan and scan targets on the placed DEF, or on the final one with FLOORPLAN_STAGE=6_final, or on
# another with FLOORPLAN_DEF
FLOORPLAN_STAGE ?= 3_place
FLOORPLAN_DEF ?=

define floorplan_check
	$(PYTHON) $(CID_ROOT)/flow/check_floorplan.py --level $(1) --plan $(BUILD)/plan/plan.json \
	  --def $(or $(FLOORPLAN_DEF),$(call orfs_results,$(1))/$(FLOORPLAN_STAGE).def) --config $(CID_ROOT)/flow/$(1)/config.mk \
	  $(foreach lef,$(PLAN_LEFS) $(wildcard $(SLICE_VIEWS)/cid_slice.lef),--lef $(lef))
endef

check-cid_slice:
	$(call floorplan_check,cid_slice)

check-cid_top:
	$(call floorplan_check,cid_top)

# Equivalence of the placed netlist, scan chains stitched, to the RTL. eqcheck refuses paths through the build
# link and inputs in its own folder, so it runs in the real folder with its inputs one level below.
EQ_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

define equivalence
	rm -rf $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/eqcheck/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(2) --threads $(THREADS) \
	  --remove-port scan_out -o $(BUILD)/$(1)/eqcheck/in/ref.v \
	  --findings $(BUILD)/$(1)/eqcheck/in/ref.findings $(RTL_FILES)
	$(call orfs_make,$(1),$(3)) RUN_SCRIPT=$(CID_ROOT)/flow/write_netlist.tcl CID_NETLIST_STAGE=3_place \
	  CID_NETLIST=$(BUILD)/$(1)/eqcheck/in/placed.v RUN_LOG_NAME_STEM=netlist_3_place run
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/in/stages
	cd $$(realpath $(BUILD)/$(1)/eqcheck) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call yaml_list,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(4)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	} > job.yaml && $(EQCHECK) --config job.yaml
endef

eqcheck-cid_slice:
	$(call equivalence,cid_slice,,$(SLICE_NETLIST),$(call yaml_list,clk ring_clk))

eqcheck-cid_top:
	$(call equivalence,cid_top,--blackbox cid_slice,$(TOP_NETLIST),$(call yaml_list,clk ring_clk scan_clk))

# Layout timing against sign-off's: for each level and mode, sign-off's 200 worst setup endpoints at the slow
# corner (its timing table), their slack in laypnr on the routed database with extracted wires and on the
# placed database with the placement estimate (flow/timing_correlation.tcl), compared by
# flow/timing_correlation.py. Run after make signoff, on its build.
CORRELATION := $(abspath build)/correlation
CORRELATION_COUNT ?= 200
CORRELATION_ROUTED ?= 6_final
CORRELATION_PLACED ?= 3_place
correlation_sta = $(abspath $(SIGNOFF_OUT))/$(1)/timing/$(2)/slow_1p08V_125C/sta.tsv

.PHONY: timing-correlation
timing-correlation:
	rm -rf $(CORRELATION)
	mkdir -p $(CORRELATION)
	@failed=""; \
	for level in $(LEVELS); do \
	  for mode in func shift; do \
	    base=$(CORRELATION)/$$level.$$mode; \
	    $(PYTHON) $(CID_ROOT)/flow/timing_correlation.py endpoints --sta $(call correlation_sta,$$level,$$mode) \
	      --count $(CORRELATION_COUNT) --out $$base.endpoints || { failed="$$failed $$level.$$mode"; continue; }; \
	    for stage in $(CORRELATION_ROUTED) $(CORRELATION_PLACED); do \
	      netlist=$(SLICE_NETLIST); [ $$level = cid_top ] && netlist=$(TOP_NETLIST); \
	      ( $(call orfs_make,$$level,$$netlist) RUN_SCRIPT=$(CID_ROOT)/flow/timing_correlation.tcl CID_TC_STAGE=$$stage CID_TC_MODE=$$mode \
	        CID_TC_ENDPOINTS=$$base.endpoints CID_TC_OUT=$$base.$$stage.tsv \
	        RUN_LOG_NAME_STEM=correlation_$${mode}_$$stage run ) > $$base.$$stage.log 2>&1 \
	        || { tail -n 20 $$base.$$stage.log; failed="$$failed $$level.$$mode.$$stage"; }; \
	    done; \
	    $(PYTHON) $(CID_ROOT)/flow/timing_correlation.py compare --sta $(call correlation_sta,$$level,$$mode) \
	      --routed $$base.$(CORRELATION_ROUTED).tsv --placed $$base.$(CORRELATION_PLACED).tsv --label "$$level $$mode" \
	      --out $$base.txt || failed="$$failed $$level.$$mode"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "timing-correlation: failed:$$failed" >&2; exit 1; fi
