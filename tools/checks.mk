# Integration checks of a placed database, run by the layout tool (laypnr) on flow/check_placed.tcl

CHECK_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: placed-check-cid_slice placed-check-cid_top

# Every mode's SDC in a session of its own; the verdict line must be there, or the check fails.
define placed_check
	for mode in func shift; do \
	  log=$(BUILD)/$(1)/placed_check_$$mode.log; \
	  CID_CHECK_DB=$(call orfs_results,$(1))/3_place.odb CID_CHECK_SDC=$(CID_ROOT)/constraints/$(1).$$mode.sdc \
	  CID_CHECK_LIBS="$(CHECK_LIBS) $(2)" $(LAYPNR) -no_splash -threads $(THREADS) -exit \
	    $(CID_ROOT)/flow/check_placed.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAULT|checked|PLACED CHECK)' $$log | head -n 40; \
	  if [ $$status -ne 0 ] || ! grep -q '^PLACED CHECK PASS' $$log; then \
	    echo "placed check of $(1), mode $$mode: FAIL (log $$log)" >&2; exit 1; \
	  fi; \
	done
endef

placed-check-cid_slice:
	$(call placed_check,cid_slice,)

placed-check-cid_top:
	$(call placed_check,cid_top,$(SLICE_VIEWS)/cid_slice_slow.lib)

# Every bench run in the four-state simulator (Poppy), from the same file list as the sign-off bench
BENCH_RUNS := workload switch_worst core_reset ring_reset stalls flags short_passes full_scale config errors inverted
KIT_SIM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_FILES := $(shell python3 -c "import json; d=json.load(open('$(CID_ROOT)/designs/cid_top.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: bench-four-state
bench-four-state:
	mkdir -p $(BUILD)/bench_four_state
	printf '%s\n' $(addprefix $(CID_ROOT)/,$(filter rtl/% tb/%,$(BENCH_FILES))) $(KIT_SIM_MODELS) > $(BUILD)/bench_four_state/files.f
	for run in $(BENCH_RUNS); do \
	  poppy sim -DFUNCTIONAL -f $(BUILD)/bench_four_state/files.f --top cid_tb +test=$$run +period_ns=7.41 \
	    > $(BUILD)/bench_four_state/$$run.log 2>&1; \
	  status=$$?; \
	  echo "$$run: $$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/bench_four_state/$$run.log | tail -n 1)"; \
	  if [ $$status -ne 0 ] || ! tail -n 5 $(BUILD)/bench_four_state/$$run.log | grep -q '^BENCH PASS'; then exit 1; fi; \
	done

# Equivalence of the placed netlist to the RTL, under a tool-neutral name
.PHONY: equivalence-cid_slice equivalence-cid_top
equivalence-cid_slice: eqcheck-cid_slice
equivalence-cid_top: eqcheck-cid_top
