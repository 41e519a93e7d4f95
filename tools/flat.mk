# Flat timing of the top with its four slices, run by the layout tool (laypnr) on flow/flat_timing.tcl

LAYPNR ?= $(shell command -v laypnr)
PYTHON ?= python3
THREADS ?= 8
FLAT_BUILD ?= build/flat
FLAT_SIGNOFF ?= build/signoff
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow typ fast
FLAT_SLICES ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_REPORT ?= build/handoff/reports/flat_timing.txt

# The sign-off export of each layout keeps the antenna diodes that the parasitics name. The flow's own final
# netlists leave them out, and the reader then misses 679 diode pins at the top and one in the slice.
FLAT_TOP_LEVEL ?= cid_top
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/$(FLAT_TOP_LEVEL)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/cid_slice/layout/final.v

# Libraries and parasitics of each corner
FLAT_CELL_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2/lib
FLAT_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

FLAT_EXTRACTION_slow := slow_1p08V_125C
FLAT_LIBS_slow := $(FLAT_CELL_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_DIR)/$(sram)_slow_1p08V_125C.lib)

FLAT_EXTRACTION_typ := typ_1p20V_25C
FLAT_LIBS_typ := $(FLAT_CELL_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_DIR)/$(sram)_typ_1p20V_25C.lib)

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
FLAT_EXTRACTION_fast := fast_1p32V_m40C
FLAT_LIBS_fast := $(FLAT_CELL_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_DIR)/$(sram)_fast_1p32V_m55C.lib)

.PHONY: flat-timing

# One session a mode and corner. It fails on its exit status or on a log without the verdict line, and
# every session runs before the target fails. The report then gathers every session's slack lines, and
# fails on one it cannot read or on a group that is missing.
define flat_session
{ log=$(FLAT_BUILD)/$(1)_$(2).log; start=$$(date +%s%N); \
  CID_FLAT_MODE=$(1) CID_FLAT_CORNER=$(2) CID_FLAT_SDC=constraints/cid_top.$(1).sdc CID_FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  CID_FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) CID_FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  CID_FLAT_TOP_SPEF=$(FLAT_SIGNOFF)/$(FLAT_TOP_LEVEL)/parasitics/$(FLAT_EXTRACTION_$(2)).spef \
  CID_FLAT_SLICE_SPEF=$(FLAT_SIGNOFF)/cid_slice/parasitics/$(FLAT_EXTRACTION_$(2)).spef \
  CID_FLAT_SLICES="$(FLAT_SLICES)" \
  $(LAYPNR) -no_splash -threads $(THREADS) -exit flow/flat_timing.tcl > $$log 2>&1; status=$$?; \
  grep -E '^(FAULT|SLACK|FLAT )' $$log | head -n 100; \
  echo "flat timing $(1) $(2): exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log $$log"; \
  [ $$status -eq 0 ] && grep -qx 'FLAT PASS' $$log; }
endef

flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)) || failed=1;)) \
	$(PYTHON) flow/flat_report.py --logs $(FLAT_BUILD) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --slices "$(FLAT_SLICES)" --out $(FLAT_REPORT) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "flat timing: FAIL" >&2; exit 1; fi; \
	echo "flat timing: PASS"
