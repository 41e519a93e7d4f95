# Project simulations in the four-state simulator (Poppy): update-path latency, reset X, scan shift

ifndef CID_ROOT
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

POPPY ?= poppy
SIM_THREADS ?= 4
TEST_BUILD ?= build/tests

CELL_SIM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_SIM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# RTL file list of the design, and of its bench with BENCH=1, taken from another folder with RTL=DIR
# (the bench from BENCH_DIR, the frozen tb/ by default)
BENCH_DIR ?= $(CID_ROOT)/tb
design_files = $(PYTHON) -c "import json, sys; d = json.load(open('$(CID_ROOT)/designs/cid_top.json')); \
  files = d['files'] + (d['bench']['files'] if '$(2)' else []); \
  print('\n'.join(f.replace('rtl/', '$(1)/', 1) if f.startswith('rtl/') else f.replace('tb/', '$(BENCH_DIR)/', 1) \
  if f.startswith('tb/') else '$(CID_ROOT)/' + f for f in files))"

# A run passes only when the simulator ends with 0 and its log's verdict line says so: sim_verdict LOG WORD
define sim_verdict
	status=$$?; \
	grep -E '^$(2) (PASS|FAIL)' $(1) | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q '^$(2) PASS' $(1); then \
	  tail -n 20 $(1); echo "$(2): FAIL (simulator status $$status, log $(1))" >&2; exit 1; \
	fi
endef

.PHONY: latency-log reset-x-check scan-shift-cid_slice scan-shift-cid_top

# Dump-to-write latency of every bank over the workload run of the top-level bench
LATENCY_RTL ?= $(CID_ROOT)/rtl
LATENCY_PLUSARGS ?=

latency-log:
	mkdir -p $(TEST_BUILD)/latency
	{ $(call design_files,$(LATENCY_RTL),1); echo $(CID_ROOT)/tests/latency/latency_tb.sv; \
	  printf '%s\n' $(SRAM_SIM_MODELS) $(CELL_SIM_MODELS); } > $(TEST_BUILD)/latency/files.f
	$(POPPY) sim -DFUNCTIONAL --threads $(SIM_THREADS) -f $(TEST_BUILD)/latency/files.f --top cid_tb --top latency_probe \
	  +test=workload +period_ns=7.41 +latency_log=$(TEST_BUILD)/latency/latency.log $(LATENCY_PLUSARGS) \
	  > $(TEST_BUILD)/latency/run.log 2>&1; \
	$(call sim_verdict,$(TEST_BUILD)/latency/run.log,LATENCY)
	cat $(TEST_BUILD)/latency/latency.log

# Control outputs of the top through reset and the bank clear
RESET_X_RTL ?= $(CID_ROOT)/rtl

reset-x-check:
	mkdir -p $(TEST_BUILD)/reset_x
	{ $(call design_files,$(RESET_X_RTL),); echo $(CID_ROOT)/tests/reset_x/reset_x_tb.sv; \
	  printf '%s\n' $(SRAM_SIM_MODELS) $(CELL_SIM_MODELS); } > $(TEST_BUILD)/reset_x/files.f
	$(POPPY) sim -DFUNCTIONAL --threads $(SIM_THREADS) -f $(TEST_BUILD)/reset_x/files.f --top reset_x_tb \
	  > $(TEST_BUILD)/reset_x/reset_x.log 2>&1; \
	$(call sim_verdict,$(TEST_BUILD)/reset_x/reset_x.log,RESET-X)

# Scan shift through every chain of a saved stage (3_place by default, where the chains are stitched).
# The database and its chain report are copied first, because the flow may start the level anew meanwhile.
SCAN_STAGE ?= 3_place
chain_report = $(BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/scan_chains.rpt
# The top's database and chain report, or others with SCAN_TOP_DB and SCAN_TOP_REPORT
SCAN_TOP_DB ?= $(call orfs_results,cid_top)/$(SCAN_STAGE).odb
SCAN_TOP_REPORT ?= $(call chain_report,cid_top)
scan_db = $(if $(filter cid_top,$(1)),$(SCAN_TOP_DB),$(call orfs_results,$(1))/$(SCAN_STAGE).odb)
scan_report = $(if $(filter cid_top,$(1)),$(SCAN_TOP_REPORT),$(call chain_report,$(1)))

# scan_netlist LEVEL FOLDER: netlist LEVEL.v and LEVEL.rpt in FOLDER
define scan_netlist
	cp $(call scan_db,$(1)) $(2)/$(1).odb
	cp $(call scan_report,$(1)) $(2)/$(1).rpt
	ls -l --time-style=+%F.%T $(call scan_db,$(1)) $(call scan_report,$(1)) > $(2)/$(1).source
	CID_SCAN_DB=$(2)/$(1).odb CID_SCAN_NETLIST=$(2)/$(1).v $(LAYPNR) -no_splash -threads $(THREADS) -exit \
	  $(CID_ROOT)/tests/scan/scan_netlist.tcl > $(2)/$(1).netlist.log 2>&1 || { tail -n 20 $(2)/$(1).netlist.log; exit 1; }
	rm $(2)/$(1).odb
endef

scan-shift-cid_slice:
	rm -rf $(TEST_BUILD)/scan/cid_slice
	mkdir -p $(TEST_BUILD)/scan/cid_slice
	$(call scan_netlist,cid_slice,$(TEST_BUILD)/scan/cid_slice)
	$(PYTHON) $(CID_ROOT)/tests/scan/chain_lengths.py --slice $(TEST_BUILD)/scan/cid_slice/cid_slice.rpt \
	  --out $(TEST_BUILD)/scan/cid_slice/lengths.f
	printf '%s\n' $(CELL_SIM_MODELS) $(TEST_BUILD)/scan/cid_slice/cid_slice.v $(CID_ROOT)/tests/scan/scan_shift_tb.sv \
	  > $(TEST_BUILD)/scan/cid_slice/files.f
	$(POPPY) sim -nospecify --threads $(SIM_THREADS) -f $(TEST_BUILD)/scan/cid_slice/files.f \
	  -f $(TEST_BUILD)/scan/cid_slice/lengths.f --top scan_shift_tb > $(TEST_BUILD)/scan/cid_slice/scan.log 2>&1; \
	$(call sim_verdict,$(TEST_BUILD)/scan/cid_slice/scan.log,SCAN)

scan-shift-cid_top:
	rm -rf $(TEST_BUILD)/scan/cid_top
	mkdir -p $(TEST_BUILD)/scan/cid_top
	$(call scan_netlist,cid_slice,$(TEST_BUILD)/scan/cid_top)
	$(call scan_netlist,cid_top,$(TEST_BUILD)/scan/cid_top)
	$(PYTHON) $(CID_ROOT)/tests/scan/chain_lengths.py --slice $(TEST_BUILD)/scan/cid_top/cid_slice.rpt \
	  --top $(TEST_BUILD)/scan/cid_top/cid_top.rpt --out $(TEST_BUILD)/scan/cid_top/lengths.f
	printf '%s\n' $(CELL_SIM_MODELS) $(SRAM_SIM_MODELS) $(TEST_BUILD)/scan/cid_top/cid_slice.v \
	  $(TEST_BUILD)/scan/cid_top/cid_top.v $(CID_ROOT)/tests/scan/scan_shift_tb.sv > $(TEST_BUILD)/scan/cid_top/files.f
	$(POPPY) sim -nospecify -DFUNCTIONAL -DSCAN_TOP --threads $(SIM_THREADS) -f $(TEST_BUILD)/scan/cid_top/files.f \
	  -f $(TEST_BUILD)/scan/cid_top/lengths.f --top scan_shift_tb > $(TEST_BUILD)/scan/cid_top/scan.log 2>&1; \
	$(call sim_verdict,$(TEST_BUILD)/scan/cid_top/scan.log,SCAN)
