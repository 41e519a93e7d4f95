# Tilcara-CID carrier-ID detector bank: checks, implementation and sign-off

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/checks.mk
include tools/tests.mk
include tools/flat.mk
include tools/handoff.mk
include tools/power.mk
include model/murphi/model.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12
SIGNOFF_OUT := build/signoff
LEVELS := cid_slice cid_top

.PHONY: help ci model-test cases signoff-function signoff-early slice-placed layout supply-sources signoff handoff

help:
	@echo "make ci                 the checks that continuous integration runs"
	@echo "make model-test         reference model self-checks"
	@echo "make cases              regenerate tests/cases from the reference model"
	@echo "make model              protocol models (needs the rumur package)"
	@echo "make signoff-function   sign-off lock, design, bench, coverage and mutant checks of both levels"
	@echo "make place-cid_slice    synthesis, floorplan and placement of the slice"
	@echo "make latency-log        dump-to-write latency of every bank, from the RTL"
	@echo "make reset-x-check      no control output unknown after reset, four-state"
	@echo "make scan-shift-cid_top shift through every chain of the placed netlists"
	@echo "make flat-timing        both levels timed flat with extracted parasitics"
	@echo "make layout             both levels from the RTL to GDS (the top's with the slices in it), views, pictures"
	@echo "make supply-sources     IR feed points of both levels from their DEFs, into signoff/*.supply.toml"
	@echo "make signoff            make layout, then the sign-off command and the project's checks on both levels"
	@echo "make handoff            GDS, LEF, Liberty, netlists, parasitics and SDC in build/handoff, and their checks"
	@echo "make fullchip-checks    after make handoff: DRC, LVS and antennas of the whole hand-off GDS with the kit's decks"

# Reference model
model-test:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

# Sign-off checks that need only the sources
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
TOP_FUNCTION_CHECKS ?= $(FUNCTION_CHECKS)

signoff-function:
	$(SIGNOFF) run signoff/cid_slice.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/cid_slice.function
	$(SIGNOFF) run signoff/cid_top.toml --only $(TOP_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/cid_top.function

# Slice through placement, with the outline that both netlists decide
slice-placed:
	$(MAKE) synth-cid_slice synth-cid_top plan
	$(MAKE) place-cid_slice

# Constraints and taps of every level before routing: the slice as placed, the top as synthesized
signoff-early:
	$(SIGNOFF) run signoff/cid_slice.toml --early $(call orfs_results,cid_slice)/3_place.def -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/cid_slice.early
	$(SIGNOFF) run signoff/cid_top.toml --early $(TOP_NETLIST) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/cid_top.early

ci: model-test slice-placed
	$(MAKE) signoff-function
	$(MAKE) placed-check-cid_slice check-cid_slice equivalence-cid_slice signoff-early

# Every level from the RTL to GDS: synthesis and outlines, the slice and its views, then the top, which
# places the slice by those views; the top's GDS holds the slice's GDS as a cell, placed four times
layout:
	$(MAKE) synth-cid_slice synth-cid_top plan
	$(MAKE) place-cid_slice cts-cid_slice grt-cid_slice route-cid_slice eco-cid_slice gds-cid_slice views-cid_slice
	$(MAKE) place-cid_top cts-cid_top grt-cid_top route-cid_top eco-cid_top gds-cid_top pictures

# Supply feed points of the IR check: the chip's bumps on the top's TopMetal2 straps, and the top's TopMetal1
# vias over the slice. The grid is fixed at the floorplan, so the placed top serves, and the slice's run can
# start before the top is routed. The files are committed, and a new layout rewrites them before sign-off.
SUPPLY_PITCH ?= 200

supply-sources:
	mkdir -p $(BUILD)/supply
	$(PYTHON) flow/supply_sources.py --top-def $(call orfs_results,cid_top)/3_place.def \
	  --slice-def $(BUILD)/cid_slice/final/cid_slice.def --plan $(BUILD)/plan/plan.json --pitch $(SUPPLY_PITCH) \
	  --top-out signoff/cid_top.supply.toml --slice-out signoff/cid_slice.supply.toml \
	  --summary $(BUILD)/supply/summary.json

# The sign-off command on both levels, then the project's own checks on the final databases: flat timing,
# the slice's views against it, scan shift through every chain, the four-state reset check, the latency log,
# utilization and channel density. The slice's run goes on while the top is routed. The slice's views are then
# written again from its sign-off extraction, and the top's run, which times the slices on those views and whose
# levels check reads the slice's report, starts after that. The checks that need no sign-off output run beside
# the top's run, and flat timing and the boundary comparison, which read its extraction, after it. Every step
# runs; the target fails if any step failed, and names them. SIGNOFF_FLAGS=--release holds both runs to the
# release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_SIDE_CORES ?= 6
SIDE_CHECKS := scan-shift-cid_top reset-x-check latency-log check-cid_slice check-cid_top
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs

signoff:
	$(MAKE) synth-cid_slice synth-cid_top plan
	$(MAKE) place-cid_slice cts-cid_slice grt-cid_slice route-cid_slice eco-cid_slice gds-cid_slice views-cid_slice
	$(MAKE) place-cid_top
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	$(MAKE) supply-sources || failed="$$failed supply-sources"; \
	$(SIGNOFF) run signoff/cid_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_SIDE_CORES) \
	  > $(SIGNOFF_LOGS)/cid_slice.log 2>&1 & slice=$$!; \
	$(MAKE) cts-cid_top grt-cid_top route-cid_top eco-cid_top gds-cid_top pictures || failed="$$failed layout"; \
	wait $$slice || failed="$$failed cid_slice"; \
	tail -n 1 $(SIGNOFF_LOGS)/cid_slice.log; \
	$(MAKE) signoff-views-cid_slice > $(SIGNOFF_LOGS)/signoff-views-cid_slice.log 2>&1 \
	  || failed="$$failed signoff-views-cid_slice"; \
	( for check in $(SIDE_CHECKS); do \
	    $(MAKE) $$check SCAN_STAGE=6_final FLOORPLAN_STAGE=6_final THREADS=2 SIM_THREADS=2 \
	      > $(SIGNOFF_LOGS)/$$check.log 2>&1 || echo $$check; \
	  done > $(SIGNOFF_LOGS)/side_failed.txt ) & side=$$!; \
	$(SIGNOFF) run signoff/cid_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) > $(SIGNOFF_LOGS)/cid_top.log 2>&1 \
	  || failed="$$failed cid_top"; \
	tail -n 1 $(SIGNOFF_LOGS)/cid_top.log; \
	wait $$side; failed="$$failed $$(cat $(SIGNOFF_LOGS)/side_failed.txt | tr '\n' ' ')"; \
	$(MAKE) flat-timing > $(SIGNOFF_LOGS)/flat-timing.log 2>&1 || failed="$$failed flat-timing"; \
	tail -n 1 $(SIGNOFF_LOGS)/flat-timing.log; \
	$(MAKE) boundary-signoff > $(SIGNOFF_LOGS)/boundary-signoff.log 2>&1 || failed="$$failed boundary-signoff"; \
	grep -E '^(largest excess|views optimistic|BOUNDARY (PASS|FAIL))' $(SIGNOFF_LOGS)/boundary-signoff.log; \
	failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed" >&2; exit 1; fi; \
	echo "make signoff: every step passed"

# The slice boundary paths of the top timed on the slice's sign-off views, the files that the top's sign-off
# read (their hashes are held against its report), and flat with both levels' extractions. It fails where a
# view is more optimistic than flat timing on any pin check.
SIGNOFF_SLICE_VIEWS_READ := build/flow/cid_slice/signoff_views

.PHONY: boundary-signoff
boundary-signoff:
	$(MAKE) boundary-timing BOUNDARY_BUILD=build/boundary BOUNDARY_VIEWS=$(SIGNOFF_SLICE_VIEWS_READ) \
	  BOUNDARY_TOP_NETLIST=$(SIGNOFF_OUT)/cid_top/layout/final.v BOUNDARY_SLICE_NETLIST=$(SIGNOFF_OUT)/cid_slice/layout/final.v \
	  BOUNDARY_SPEF=$(SIGNOFF_OUT)/LEVEL/parasitics/EXTRACTION.spef BOUNDARY_SDC=constraints/cid_top.MODE.sdc \
	  BOUNDARY_REPORT=$(SIGNOFF_OUT)/cid_top/report.json

# Hand-off views for chip integration, from the final databases and the sign-off runs' exports and
# extractions (netlists with the antenna diodes, parasitics at each sign-off corner). The slice's timing views
# are those that the top's sign-off read, and its abstract the one that the top was laid out with. The top's
# abstract leaves the PLL keep-out open. Nothing of the layout is rebuilt: a missing file fails the target.
HANDOFF := build/handoff
HANDOFF_CHECKS := build/handoff_checks
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
STA ?= sta
CELL_LIB_DIR := $(PLATFORM_DIR)/lib
SRAM_LIB_DIR := $(SRAM_DIR)/lib

# Self-standing SDC of each level, mode and corner, from the committed constraints, and the slice's budgets.
# The functional budgets are the sign-off constraints themselves; in shift mode the budget adds the skew
# between the slice's two clock ports.
handoff_libs = $(CELL_LIB_DIR)/sg13g2_stdcell_$(2).lib \
  $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(SRAM_LIB_DIR)/$(sram)_$(3).lib) \
  $(if $(filter cid_top,$(1)),$(SIGNOFF_SLICE_VIEWS)/cid_slice_$(4).lib)
handoff_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(SRAM_DIR)/lef/$(sram).lef) \
  $(if $(filter cid_top,$(1)),$(HANDOFF)/lef/cid_slice.lef)

# handoff_sdc_corner LEVEL SOURCE TARGET CORNER EXTRACTION SRAM_CORNER: one corner in a session of its own,
# the top with the views it was signed off on
define handoff_sdc_corner
	CID_SDC_LEVEL=$(1) CID_SDC_NETLIST=$(HANDOFF)/netlist/$(1).v CID_SDC_SOURCE=constraints/$(2).sdc \
	  CID_SDC_TARGET=$(HANDOFF)/sdc/$(3).$(4).sdc CID_SDC_CORNER=$(4) CID_SDC_LEFS="$(call handoff_lefs,$(1))" \
	  CID_SDC_LIBS="$(call handoff_libs,$(1),$(5),$(6),$(4))" CID_SDC_SPEF=$(HANDOFF)/spef/$(1).$(5).spef \
	  $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF_CHECKS)/sdc_$(3).$(4).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECKS)/sdc_$(3).$(4).log; exit 1; }
endef

# handoff_sdc LEVEL SOURCE TARGET: TARGET.slow.sdc, TARGET.typ.sdc and TARGET.fast.sdc
define handoff_sdc
	$(call handoff_sdc_corner,$(1),$(2),$(3),slow,slow_1p08V_125C,slow_1p08V_125C)
	$(call handoff_sdc_corner,$(1),$(2),$(3),typ,typ_1p20V_25C,typ_1p20V_25C)
	$(call handoff_sdc_corner,$(1),$(2),$(3),fast,fast_1p32V_m40C,fast_1p32V_m55C)
endef

# The top's GDS, its sign-off run's exports and extractions, and its views
HANDOFF_TOP_RUN := cid_top
HANDOFF_TOP_GDS = $(BUILD)/cid_top/final/cid_top.gds

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF_CHECKS)
	$(MAKE) handoff-views-cid_top
	cp $(HANDOFF_TOP_GDS) $(BUILD)/cid_slice/final/cid_slice.gds $(HANDOFF)/gds/
	$(PYTHON) flow/abstract_keepout.py --lef $(HANDOFF_TOP_VIEWS)/cid_top.lef --plan $(BUILD)/plan/plan.json \
	  --out $(HANDOFF)/lef/cid_top.lef
	cp $(SLICE_VIEWS)/cid_slice.lef $(HANDOFF)/lef/
	for corner in slow typ fast; do \
	  cp $(HANDOFF_TOP_VIEWS)/cid_top_$$corner.lib $(SIGNOFF_SLICE_VIEWS)/cid_slice_$$corner.lib $(HANDOFF)/lib/ || exit 1; \
	done
	for level in $(LEVELS); do \
	  run=$$level; [ $$level = cid_top ] && run=$(HANDOFF_TOP_RUN); \
	  cp $(SIGNOFF_OUT)/$$run/layout/final.v $(HANDOFF)/netlist/$$level.v || exit 1; \
	  cp $(SIGNOFF_OUT)/$$run/layout/final.pg.v $(HANDOFF)/netlist/$$level.pg.v || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(SIGNOFF_OUT)/$$run/parasitics/$$corner.spef $(HANDOFF)/spef/$$level.$$corner.spef || exit 1; \
	  done; \
	done
	$(call handoff_sdc,cid_slice,cid_slice.func,cid_slice.func)
	$(call handoff_sdc,cid_slice,cid_slice.shift,cid_slice.shift)
	$(call handoff_sdc,cid_top,cid_top.func,cid_top.func)
	$(call handoff_sdc,cid_top,cid_top.shift,cid_top.shift)
	$(call handoff_sdc,cid_slice,cid_slice.shift.budget,cid_slice.shift.budget)
	for corner in slow typ fast; do \
	  cp $(HANDOFF)/sdc/cid_slice.func.$$corner.sdc $(HANDOFF)/sdc/cid_slice.func.budget.$$corner.sdc || exit 1; \
	done
	$(MAKE) handoff-reports
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF):"; cd $(HANDOFF) && find . -type f | sort
	$(MAKE) -k handoff-check boundary-timing BOUNDARY_HANDOFF=$(HANDOFF) BOUNDARY_BUILD=$(HANDOFF_CHECKS)/boundary

# The hand-off SDCs timed from the hand-off files alone, in a plain timer: against the sign-off figures within
# 5 ps with the slice views that sign-off timed the top on, never more optimistic than sign-off with the
# hand-off views, and the slice against its budgets without a violation
.PHONY: handoff-check
handoff-check:
	$(PYTHON) flow/handoff_check.py --handoff $(HANDOFF) --signoff $(SIGNOFF_OUT) --top-run $(HANDOFF_TOP_RUN) \
	  --cell-lib-dir $(CELL_LIB_DIR) \
	  --sram-lib-dir $(SRAM_LIB_DIR) --slice-views $(SIGNOFF_SLICE_VIEWS) --logs $(HANDOFF_CHECKS)/sdc_check \
	  --sta $(STA) --threads $(THREADS) --out $(HANDOFF_CHECKS)/sdc_check.txt

# Hand-off reports and the abstracts' check
# The reports go to build/handoff/reports: the update-path latency of every bank from the bench, and flat
# timing (flat-timing writes FLAT_REPORT there). The abstracts are checked in place: pin sides of both levels
# and the top's open keep-out.
HANDOFF_REPORTS := build/handoff/reports
HANDOFF_LEF ?= build/handoff/lef
HANDOFF_PLAN ?= $(BUILD)/plan/plan.json
LATENCY_REPORT ?= $(HANDOFF_REPORTS)/latency.txt

.PHONY: handoff-reports latency-report check-handoff-lef

handoff-reports: latency-report flat-timing check-handoff-lef

latency-report: latency-log
	$(PYTHON) tests/latency/latency_report.py --log $(TEST_BUILD)/latency/latency.log \
	  --files $(TEST_BUILD)/latency/files.f --out $(LATENCY_REPORT)

# Full-chip DRC and LVS of the hand-off GDS (gds/cid_top.gds: the top with the four slices and the SRAMs in
# it), with the kit's decks. DRC: the kit's KLayout deck through the kit's runner, every main rule table (front
# and back end, off-grid, angle, pin, forbidden layers) in deep mode, FULLCHIP_DRC_PARTS tables at a time;
# density and the extra rules are left out, as at sign-off's release of a design over 10,000 cells (there is no
# metal fill). LVS: Magic's extraction with the kit's technology (flow/fullchip_extract.tcl) against a netlist
# written from the hand-off netlists of both levels (flow/netlist_cdl.py), compared by netgen with the kit's
# setup (flow/lvs_setup.tcl). The kit's KLayout LVS deck did not finish on this design (run 20). The kit's SRAMs
# are black boxes on both sides, compared at their pins, as sign-off takes them; the kit's layout of them does
# not match the kit's own netlist of them in its KLayout deck. The reports go to build/handoff/reports, and
# each target fails on its report's FAIL.
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech
FULLCHIP := $(HANDOFF_CHECKS)/fullchip
FULLCHIP_GDS ?= $(HANDOFF)/gds/cid_top.gds
FULLCHIP_NETLISTS ?= $(HANDOFF)/netlist/cid_slice.pg.v $(HANDOFF)/netlist/cid_top.pg.v
FULLCHIP_DRC_PARTS ?= 8
KIT_BLOCKS := RM_IHPSG13_*
FULLCHIP_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FULLCHIP_SPICE := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice \
  $(foreach sram,$(FULLCHIP_SRAMS),$(SRAM_DIR)/cdl/$(sram).cdl)
MAGIC ?= magic
NETGEN ?= netgen

.PHONY: fullchip-checks fullchip-drc fullchip-lvs fullchip-antenna

# It runs after make handoff, on its files, DRC, LVS and the antenna check side by side (each one's log in
# build/handoff_checks), and then writes SHA256SUMS again, so that the list holds the three reports.
fullchip-checks:
	@test -f $(FULLCHIP_GDS) || { echo "fullchip-checks: no $(FULLCHIP_GDS); run make handoff first" >&2; exit 1; }
	@mkdir -p $(HANDOFF_CHECKS); failed=""; \
	$(MAKE) fullchip-drc > $(HANDOFF_CHECKS)/fullchip-drc.log 2>&1 & drc=$$!; \
	$(MAKE) fullchip-antenna > $(HANDOFF_CHECKS)/fullchip-antenna.log 2>&1 & antenna=$$!; \
	$(MAKE) fullchip-lvs > $(HANDOFF_CHECKS)/fullchip-lvs.log 2>&1 || failed="$$failed fullchip-lvs"; \
	wait $$drc || failed="$$failed fullchip-drc"; \
	wait $$antenna || failed="$$failed fullchip-antenna"; \
	for report in fullchip_drc fullchip_lvs fullchip_antenna; do \
	  tail -n 1 $(HANDOFF_REPORTS)/$$report.txt 2>/dev/null || echo "$$report: no report"; \
	done; \
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS; cd $(CURDIR); \
	if [ -n "$$failed" ]; then echo "fullchip-checks: failed:$$failed" >&2; exit 1; fi

fullchip-drc:
	rm -rf $(FULLCHIP)/drc
	mkdir -p $(FULLCHIP)/drc $(HANDOFF_REPORTS)
	status=0; $(PYTHON) $(KIT_TECH)/klayout/tech/drc/run_drc.py --path=$(abspath $(FULLCHIP_GDS)) --topcell=cid_top \
	  --run_mode=deep --mp=$(FULLCHIP_DRC_PARTS) --density_thr=2 --no_density --disable_extra_rules \
	  --run_dir=$(abspath $(FULLCHIP)/drc) > $(FULLCHIP)/drc.log 2>&1 || status=$$?; \
	$(PYTHON) flow/fullchip_drc_report.py --run-dir $(FULLCHIP)/drc --gds $(FULLCHIP_GDS) --top cid_top \
	  --deck-dir $(KIT_TECH)/klayout/tech/drc --kit-blocks '$(KIT_BLOCKS)' --runner-exit $$status \
	  --out $(HANDOFF_REPORTS)/fullchip_drc.txt

fullchip-lvs:
	rm -rf $(FULLCHIP)/lvs
	mkdir -p $(FULLCHIP)/lvs $(HANDOFF_REPORTS)
	$(PYTHON) flow/netlist_cdl.py --verilog $(FULLCHIP_NETLISTS) --cdl $(FULLCHIP_SPICE) --top cid_top \
	  --blackbox '$(KIT_BLOCKS)' --blackbox-square --out $(FULLCHIP)/lvs/cid_top_ref.spice
	CID_LVS_GDS=$(abspath $(FULLCHIP_GDS)) CID_LVS_TOP=cid_top CID_LVS_OUT=$(abspath $(FULLCHIP)/lvs) \
	  CID_LVS_BLACKBOX_LEFS="$(foreach sram,$(FULLCHIP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" \
	  $(MAGIC) -dnull -noconsole -rcfile $(KIT_TECH)/magic/ihp-sg13g2.magicrc flow/fullchip_extract.tcl \
	  > $(FULLCHIP)/lvs/extract.log 2>&1 </dev/null || true
	$(NETGEN) -batch lvs "$(FULLCHIP)/lvs/cid_top.spice cid_top" "$(FULLCHIP)/lvs/cid_top_ref.spice cid_top" \
	  flow/lvs_setup.tcl $(FULLCHIP)/lvs/netgen.out > $(FULLCHIP)/lvs/netgen.log 2>&1 </dev/null || true
	$(PYTHON) flow/fullchip_lvs_report.py --extract-log $(FULLCHIP)/lvs/extract.log --compare $(FULLCHIP)/lvs/netgen.out \
	  --top cid_top --blackbox '$(KIT_BLOCKS)' --out $(HANDOFF_REPORTS)/fullchip_lvs.txt

# Antenna check of the whole GDS. The kit's antenna deck excuses every net that carries a diode, also where
# only a higher metal joins it, as at the top's diodes beside the slice inputs, and sign-off's antenna check
# sees only the top's own nets. This runs the kit's deck with a diode counted only from the metal that joins
# it (flow/antenna_strict.py), in about 20 minutes on one core.
fullchip-antenna:
	rm -rf $(FULLCHIP)/antenna
	mkdir -p $(FULLCHIP)/antenna $(HANDOFF_REPORTS)
	$(PYTHON) flow/antenna_strict.py --gds $(FULLCHIP_GDS) --top cid_top --out $(FULLCHIP)/antenna \
	  --threads 2 > $(HANDOFF_REPORTS)/fullchip_antenna.txt; status=$$?; cat $(HANDOFF_REPORTS)/fullchip_antenna.txt; \
	  exit $$status

check-handoff-lef:
	@failed=""; \
	for level in $(LEVELS); do \
	  $(PYTHON) flow/check_floorplan.py --level $$level --plan $(HANDOFF_PLAN) --abstract $(HANDOFF_LEF)/$$level.lef \
	    --checks abstract || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-handoff-lef: failed:$$failed" >&2; exit 1; fi
