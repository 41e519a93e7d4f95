# Tilcara-CID carrier-ID detector bank: checks, implementation and sign-off

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/checks.mk
include tools/tests.mk
include tools/flat.mk
include model/murphi/model.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12
SIGNOFF_OUT := build/signoff
LEVELS := cid_slice cid_top

.PHONY: help ci model-test cases signoff-function signoff-early slice-placed

help:
	@echo "make ci                 the checks that continuous integration runs"
	@echo "make model-test         reference model self-checks"
	@echo "make cases              regenerate tests/cases from the reference model"
	@echo "make model              protocol models (needs the rumur package)"
	@echo "make signoff-function   sign-off lock, design, bench and mutant checks of both levels"
	@echo "make place-cid_slice    synthesis, floorplan and placement of the slice"
	@echo "make latency-log        dump-to-write latency of every bank, from the RTL"
	@echo "make reset-x-check      no control output unknown after reset, four-state"
	@echo "make scan-shift-cid_top shift through every chain of the placed netlists"
	@echo "make flat-timing        both levels timed flat with extracted parasitics"

# Reference model
model-test:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

# Sign-off checks that need only the sources
FUNCTION_CHECKS ?= lock,design,bench,mutants

signoff-function:
	$(SIGNOFF) run signoff/cid_slice.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/cid_slice.function
	$(SIGNOFF) run signoff/cid_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/cid_top.function

# Slice through placement, with the outline that both netlists decide
slice-placed:
	$(MAKE) synth-cid_slice synth-cid_top plan
	$(MAKE) place-cid_slice

# Constraints and taps of every level before routing: the slice as placed, the top as synthesized
signoff-early:
	$(SIGNOFF) run signoff/cid_slice.toml --early $(call orfs_results,cid_slice)/3_place.def -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/cid_slice.early
	$(SIGNOFF) run signoff/cid_top.toml --early $(TOP_NETLIST) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/cid_top.early

ci: model-test signoff-function slice-placed
	$(MAKE) placed-check-cid_slice check-cid_slice equivalence-cid_slice signoff-early
