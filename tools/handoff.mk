# Slice boundary paths of the top timed by the layout tool (laypnr) on flow/boundary_timing.tcl, once on the
# slice's views and once flat: from the hand-off files alone by default, and in make signoff on the sign-off
# runs' exports and extractions with the views that the top's sign-off read

LAYPNR ?= $(shell command -v laypnr)
THREADS ?= 8
BOUNDARY_HANDOFF ?= build/handoff
BOUNDARY_BUILD ?= build/handoff_checks/boundary
BOUNDARY_VIEWS ?= $(BOUNDARY_HANDOFF)/lib
BOUNDARY_TOP_NETLIST ?= $(BOUNDARY_HANDOFF)/netlist/cid_top.v
BOUNDARY_SLICE_NETLIST ?= $(BOUNDARY_HANDOFF)/netlist/cid_slice.v
# LEVEL, EXTRACTION, MODE and CORNER stand for the level, the extraction corner, the mode and the corner
BOUNDARY_SPEF ?= $(BOUNDARY_HANDOFF)/spef/LEVEL.EXTRACTION.spef
BOUNDARY_SDC ?= $(BOUNDARY_HANDOFF)/sdc/cid_top.MODE.CORNER.sdc
# report.json of the top's sign-off run: the views must be the files that it read
BOUNDARY_REPORT ?=
# The top's sign-off run
BOUNDARY_TOP_LEVEL ?= cid_top
BOUNDARY_MODES ?= func shift
BOUNDARY_CORNERS ?= slow fast

# Libraries and parasitics of each corner
BOUNDARY_CELL_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2/lib
BOUNDARY_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
BOUNDARY_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

BOUNDARY_EXTRACTION_slow := slow_1p08V_125C
BOUNDARY_LIBS_slow := $(BOUNDARY_CELL_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(BOUNDARY_SRAMS),$(BOUNDARY_SRAM_DIR)/$(sram)_slow_1p08V_125C.lib)

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
BOUNDARY_EXTRACTION_fast := fast_1p32V_m40C
BOUNDARY_LIBS_fast := $(BOUNDARY_CELL_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(BOUNDARY_SRAMS),$(BOUNDARY_SRAM_DIR)/$(sram)_fast_1p32V_m55C.lib)

.PHONY: boundary-timing

# boundary_session MODE CORNER KIND: KIND views reads the slice's view, KIND flat its netlist and extraction
boundary_spef = $(subst EXTRACTION,$(BOUNDARY_EXTRACTION_$(2)),$(subst LEVEL,$(1),$(BOUNDARY_SPEF)))

define boundary_session
{ log=$(BOUNDARY_BUILD)/$(3).$(1).$(2).log; \
  CID_BOUNDARY_LIBS="$(BOUNDARY_LIBS_$(2)) $(if $(filter views,$(3)),$(BOUNDARY_VIEWS)/cid_slice_$(2).lib)" \
  CID_BOUNDARY_TOP_NETLIST=$(BOUNDARY_TOP_NETLIST) \
  CID_BOUNDARY_TOP_SPEF=$(call boundary_spef,$(BOUNDARY_TOP_LEVEL),$(2)) \
  CID_BOUNDARY_SLICE_NETLIST=$(if $(filter flat,$(3)),$(BOUNDARY_SLICE_NETLIST)) \
  CID_BOUNDARY_SLICE_SPEF=$(call boundary_spef,cid_slice,$(2)) \
  CID_BOUNDARY_SDC=$(subst CORNER,$(2),$(subst MODE,$(1),$(BOUNDARY_SDC))) \
  CID_BOUNDARY_TABLE=$(BOUNDARY_BUILD)/$(3).$(1).$(2).tsv \
  $(LAYPNR) -no_splash -threads $(THREADS) -exit flow/boundary_timing.tcl > $$log 2>&1; status=$$?; \
  grep -E '^BOUNDARY' $$log; echo "boundary timing $(3) $(1) $(2): exit $$status, log $$log"; \
  [ $$status -eq 0 ] && grep -q '^BOUNDARY $(3):' $$log; }
endef

# Every session runs before the comparison, which fails where the views time a pin more optimistically than
# flat timing does.
boundary-timing:
	@rm -rf $(BOUNDARY_BUILD)
	@mkdir -p $(BOUNDARY_BUILD)
	@failed=0; \
	$(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(foreach kind,views flat,\
	  $(call boundary_session,$(mode),$(corner),$(kind)) || failed=1;))) \
	$(PYTHON) flow/compare_boundary.py --tables $(BOUNDARY_BUILD) --modes $(BOUNDARY_MODES) \
	  --corners $(BOUNDARY_CORNERS) --out $(BOUNDARY_BUILD)/comparison.txt \
	  $(if $(BOUNDARY_REPORT),--signoff-report $(BOUNDARY_REPORT) --views $(wildcard $(BOUNDARY_VIEWS)/cid_slice_*.lib)) \
	  || failed=1; \
	if [ $$failed -ne 0 ]; then echo "boundary timing: FAIL" >&2; exit 1; fi
