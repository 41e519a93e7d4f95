# Release 1.2's functional ECO on the routed top: synthesis of the patched RTL (gatesyn, with the frozen
# synthesis script), the patch from the two netlists, and the ECO stage, final report and GDS (laypnr on
# OpenROAD-flow-scripts, in the top's flow folder as the variant eco). make eco-sources writes the patched
# sources first; the frozen levels must be built.

ECO_BUILD := $(abspath build/eco)
ECO_RTL_DIR := $(ECO_BUILD)/src/rtl
ECO_RTL_FILES = $(wildcard $(ECO_RTL_DIR)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(ECO_RTL_DIR)/*.sv))
ECO_NETLIST := $(ECO_BUILD)/synth/cid_top.v
ECO_PATCH := $(ECO_BUILD)/patch
ECO_FINAL := $(ECO_BUILD)/cid_top/final
ECO_VARIANT := eco
orfs_variant_dir = $(BUILD)/cid_top/orfs/$(1)/ihp-sg13g2/cid_top/$(ECO_VARIANT)
ECO_RESULTS = $(call orfs_variant_dir,results)

.PHONY: eco-synth eco-patch eco-top eco-layout

# Synthesis of the patched RTL, redone when the patched sources change
eco-synth:
	mkdir -p $(ECO_BUILD)/synth
	cd $(ECO_BUILD)/src && sha256sum $(patsubst $(ECO_BUILD)/src/%,%,$(ECO_RTL_FILES)) > $(ECO_BUILD)/synth/inputs.new
	sha256sum $(CID_ROOT)/constraints/cid_top.func.sdc $(CID_ROOT)/tools/synth.tcl | sed 's| /.*/| |' \
	  >> $(ECO_BUILD)/synth/inputs.new
	if cmp -s $(ECO_BUILD)/synth/inputs.new $(ECO_BUILD)/synth/inputs.sha256 && test -s $(ECO_NETLIST); then \
	  rm $(ECO_BUILD)/synth/inputs.new; echo "eco-synth: patched sources unchanged"; \
	else \
	  rm -f $(ECO_NETLIST); \
	  CID_SYNTH_EFFORT=$(SYNTH_EFFORT_cid_top) $(GATESYN) --run-record $(ECO_BUILD)/synth/run.json \
	    $(CID_ROOT)/tools/synth.tcl cid_top $(CID_ROOT)/constraints/cid_top.func.sdc $(ECO_BUILD)/synth $(THREADS) \
	    $(ECO_RTL_FILES) > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -n 40 $(ECO_BUILD)/synth/synth.log; exit 1; }; \
	  mv $(ECO_BUILD)/synth/inputs.new $(ECO_BUILD)/synth/inputs.sha256; \
	fi

# The patch: changed endpoints, copied cones, new and removed registers
eco-patch:
	mkdir -p $(ECO_PATCH)
	$(PYTHON) $(CID_ROOT)/flow/eco_patch.py --frozen $(TOP_NETLIST) --patched $(ECO_NETLIST) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --tcl $(ECO_PATCH)/patch.tcl \
	  --report $(ECO_PATCH)/patch.json | tee $(ECO_PATCH)/patch.log

# The ECO stage on the frozen top's final database, then the flow's final report and GDS on its result
eco-top:
	rm -rf $(foreach kind,results logs reports objects,$(call orfs_variant_dir,$(kind)))
	mkdir -p $(ECO_RESULTS) $(call orfs_variant_dir,logs) $(call orfs_variant_dir,reports)
	cp $(call orfs_results,cid_top)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(call orfs_results,cid_top)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(call orfs_make,cid_top,$(TOP_NETLIST)) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CID_ROOT)/flow/eco_functional.tcl \
	  CID_ECO_PATCH=$(ECO_PATCH)/patch.tcl CID_ECO_SUMMARY=$(ECO_PATCH)/summary.txt CID_EXTRACTOR=$(OPENROAD) \
	  RUN_LOG_NAME_STEM=6_0_eco run
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs_make,cid_top,$(TOP_NETLIST)) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(call orfs_make,cid_top,$(TOP_NETLIST)) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	rm -rf $(ECO_FINAL)
	mkdir -p $(ECO_FINAL)
	for kind in odb def v sdc gds; do \
	  cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/cid_top.$$kind || exit 1; \
	done
	cp $(call orfs_variant_dir,reports)/scan_chains.rpt $(ECO_FINAL)/scan_chains.rpt

# Everything of the ECO after the frozen levels
eco-layout:
	$(MAKE) eco-sources
	$(MAKE) eco-synth
	$(MAKE) eco-patch
	$(MAKE) eco-top
