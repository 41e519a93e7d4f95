# Power of a placed or clock-tree database on the workload's activity, with the simulator (Poppy) and the layout
# tool (laypnr)

ifndef CID_ROOT
include $(dir $(lastword $(MAKEFILE_LIST)))tests.mk
endif

POWER_STAGE ?= 4_cts
POWER_BUILD ?= $(BUILD)
POWER_OUT ?= build/power
POWER_THREADS ?= 4
POWER_PERIOD_NS ?= 7.41
POWER_MIN_ANNOTATED ?= 90
POWER_KEEP_VCD ?=

# The bench checks the netlist as it runs, so a build of another release needs that release's RTL, bench and
# cases (git archive into a folder outside the work tree).
POWER_RTL ?= $(CID_ROOT)/rtl
POWER_BENCH_DIR ?= $(CID_ROOT)/tb
POWER_CASES ?= $(CID_ROOT)/tests/cases

# The workload ends at 671,573 ns. With the window from slice 0's first window close (13,853 ns) to here, the
# simulation took 2.5 minutes at the slice and 5 at the top, against 7 and 20 s without a dump.
POWER_END_NS ?= 660000

# The top holds the slices as hardened blocks, so they run from the slice's final netlist.
POWER_SLICE_STAGE ?= 6_final

power_build = $(abspath $(POWER_BUILD))
power_db = $(power_build)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/$(2).odb
power_dir = $(POWER_OUT)/$(1).$(2)

POWER_LIBS_cid_slice = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LIBS_cid_top = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(power_build)/cid_slice/views/cid_slice_typ.lib

# The slice runs inside the top's RTL as copy 0; the top runs from its netlist and needs only the package
# that the bench imports.
POWER_SCOPE_cid_slice := cid_tb.dut.u_slice0
POWER_SCOPE_cid_top := cid_tb.dut
power_sources_cid_slice = $(call design_files,$(POWER_RTL),1) | grep -v -E '/(cid_slice|slice_[a-z]+)\.sv$$'
power_sources_cid_top = $(call design_files,$(POWER_RTL),1) | grep -E '_pkg\.sv$$|^$(POWER_BENCH_DIR)/'
power_netlists_cid_slice = $(1)/cid_slice.v
power_netlists_cid_top = $(1)/cid_top.v $(1)/cid_slice.v

.PHONY: power-cid_slice power-cid_top
power-cid_slice power-cid_top: BENCH_DIR = $(POWER_BENCH_DIR)

# power_netlist LEVEL STAGE FOLDER: FOLDER/LEVEL.v from a copy of the database, and its source in FOLDER/LEVEL.source
define power_netlist
	test -f $(call power_db,$(1),$(2)) || { echo "power: no database $(call power_db,$(1),$(2))" >&2; exit 1; }
	cp $(call power_db,$(1),$(2)) $(3)/$(1).odb
	echo $(call power_db,$(1),$(2)) > $(3)/$(1).source
	CID_SCAN_DB=$(3)/$(1).odb CID_SCAN_NETLIST=$(3)/$(1).v $(LAYPNR) -no_splash -threads $(POWER_THREADS) -exit \
	  $(CID_ROOT)/tests/scan/scan_netlist.tcl > $(3)/netlist_$(1).log 2>&1 || { tail -n 20 $(3)/netlist_$(1).log; exit 1; }
endef

# power_netlists LEVEL FOLDER: the level's netlist, and at the top the slice's
define power_netlists
	$(call power_netlist,$(1),$(POWER_STAGE),$(2))
	$(if $(filter cid_top,$(1)),$(call power_netlist,cid_slice,$(POWER_SLICE_STAGE),$(2)))
	cp $(2)/$(1).source $(2)/database.txt
endef

# power_simulation LEVEL FOLDER: the workload with the window's dump in FOLDER/power.vcd
define power_simulation
	{ $(power_sources_$(1)); printf '%s\n' $(call power_netlists_$(1),$(2)) $(SRAM_SIM_MODELS) $(CELL_SIM_MODELS) \
	  $(CID_ROOT)/tests/power/power_probe.sv; } > $(2)/files.f
	$(POPPY) sim -DFUNCTIONAL -nospecify -DPOWER_SCOPE=$(POWER_SCOPE_$(1)) --threads $(POWER_THREADS) -f $(2)/files.f \
	  --top cid_tb --top power_probe +test=workload +period_ns=$(POWER_PERIOD_NS) +cases=$(POWER_CASES) \
	  +power_end_ns=$(POWER_END_NS) +power_vcd=$(2)/power.vcd > $(2)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^POWER (WINDOW|PASS|FAIL)' $(2)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^POWER PASS' $(2)/sim.log; then \
	  tail -n 20 $(2)/sim.log; echo "power-$(1): simulation FAIL (simulator status $$status)" >&2; exit 1; \
	fi
endef

# power_analysis LEVEL FOLDER: the layout tool's power on the dump, by group and by instance
define power_analysis
	CID_POWER_OUT=$(2) CID_POWER_STAGE=$(POWER_STAGE) CID_POWER_DB=$(2)/$(1).odb CID_POWER_LIBS="$(POWER_LIBS_$(1))" \
	  CID_POWER_SDC=$(CID_ROOT)/constraints/$(1).func.sdc CID_POWER_RC=$(PLATFORM_DIR)/setRC.tcl \
	  CID_POWER_PERIOD_NS=$(POWER_PERIOD_NS) CID_POWER_VCD=$(2)/power.vcd CID_POWER_SCOPE=$(subst .,/,$(POWER_SCOPE_$(1))) \
	  CID_POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	  $(LAYPNR) -no_splash -threads $(POWER_THREADS) -exit $(CID_ROOT)/flow/power.tcl > $(2)/power.log 2>&1; \
	status=$$?; \
	grep -E '^(ANNOTATED|POWER (PASS|FAIL))' $(2)/power.log; \
	if [ $$status -ne 0 ] || ! grep -q '^POWER PASS' $(2)/power.log; then \
	  tail -n 20 $(2)/power.log; echo "power-$(1): layout tool FAIL (status $$status)" >&2; exit 1; \
	fi
	$(if $(POWER_KEEP_VCD),,rm $(2)/power.vcd)
	rm $(2)/*.odb
endef

# power_report LEVEL FOLDER: totals, window, annotation and run times, then the groups and units. At the top
# the slices count at the figure of the slice's own power run from the same build, where there is one.
define power_report
	cd $(2) && { \
	  echo "Power of $(1) at $(POWER_STAGE), typical corner (typ_1p20V_25C)"; \
	  echo "database: $$(cat database.txt)"; \
	  $(if $(filter cid_top,$(1)),echo "slices: netlist of $$(cat cid_slice.source)";) \
	  sed -n 's/^POWER WINDOW /window: /p' sim.log; \
	  sed -n 's/^ANNOTATED /activity: /p' power.log; \
	  grep '^parasitics:' power.log; \
	  echo "run times: netlists $$(( $$(cat netlist.time) - $$(cat start.time) )) s," \
	    "simulation $$(( $$(cat sim.time) - $$(cat netlist.time) )) s," \
	    "layout tool $$(( $$(cat power.time) - $$(cat sim.time) )) s"; \
	  echo; \
	} > report.txt
	block=""; \
	$(if $(filter cid_top,$(1)),slice_run=$(call power_dir,cid_slice,$(POWER_SLICE_STAGE)); \
	if grep -qxF $(call power_db,cid_slice,$(POWER_SLICE_STAGE)) $$slice_run/database.txt 2>/dev/null; then \
	  block="--block cid_slice=$$slice_run/power.json"; \
	else \
	  echo "no power run of cid_slice at $(POWER_SLICE_STAGE) from this build: the slices count at their view's figure" \
	    >> $(2)/report.txt; \
	fi;) \
	$(PYTHON) $(CID_ROOT)/flow/power_units.py --instances $(2)/instances.tsv --loads $(2)/loads.tsv \
	  --groups $(2)/power.json --units-out $(2)/units.tsv $$block >> $(2)/report.txt; \
	status=$$?; cat $(2)/report.txt; exit $$status
endef

# power_run LEVEL, timed step by step
define power_run
	rm -rf $(call power_dir,$(1),$(POWER_STAGE))
	mkdir -p $(call power_dir,$(1),$(POWER_STAGE))
	date +%s > $(call power_dir,$(1),$(POWER_STAGE))/start.time
	$(call power_netlists,$(1),$(call power_dir,$(1),$(POWER_STAGE)))
	date +%s > $(call power_dir,$(1),$(POWER_STAGE))/netlist.time
	$(call power_simulation,$(1),$(call power_dir,$(1),$(POWER_STAGE)))
	date +%s > $(call power_dir,$(1),$(POWER_STAGE))/sim.time
	$(call power_analysis,$(1),$(call power_dir,$(1),$(POWER_STAGE)))
	date +%s > $(call power_dir,$(1),$(POWER_STAGE))/power.time
	$(call power_report,$(1),$(call power_dir,$(1),$(POWER_STAGE)))
endef

power-cid_slice:
	$(call power_run,cid_slice)

power-cid_top:
	$(call power_run,cid_top)
