# Sanidine-LRC build, layout and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
export ROOT := $(CURDIR)
BUILD := build
THREADS ?= 8

include tools/tools.mk
include scripts/checks.mk
include scripts/extra_checks.mk
include flow/flow.mk
include flow/top/top.mk
include scripts/handoff.mk
-include model/model.mk

SIGNOFF ?= signoff
TILE_CONFIG := signoff/lrc_tile.toml
TOP_CONFIG := signoff/sanidine_lrc.toml

.PHONY: help ci ci-plan ci-bench-top ci-bench-tile ci-layout ci-early-tile ci-early-top lock signoff

help:
	@echo "make ci        checks of every landing (bench, tile to global placement, equivalence, early sign-off)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make model     protocol models (outside CI)"

# CHECKS OF EVERY LANDING
# The two levels' function checks and the tile flow run side by side (make -j3), each on a
# share of the cores, with its own report folder. The layout keeps its eight threads, so that
# it repeats the committed placement, and the top's mutants, which take longest, get more
# cores than the tile's.
CI_FUNCTION := lock,design,bench,mutants,coverage
CI_TOP_THREADS ?= 6
CI_TILE_THREADS ?= 4

ci: ci-plan
	$(MAKE) -j3 ci-bench-top ci-bench-tile ci-layout
	@echo "ci: all steps passed"

ci-bench-top:
	$(SIGNOFF) run $(TOP_CONFIG) --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_sanidine_lrc -j $(CI_TOP_THREADS)

ci-bench-tile:
	$(SIGNOFF) run $(TILE_CONFIG) --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_lrc_tile -j $(CI_TILE_THREADS)

# A clean checkout must have a rule for every file that make signoff and make handoff build.
# make -n plans them in a build folder that does not exist, as a clean checkout would see it
# before its first run, and stops on a file that no rule makes. Nothing is built.
PLAN := $(BUILD)/plan
PLAN_BUILD := $(PLAN)/build
ci-plan:
	@rm -rf $(PLAN)
	@mkdir -p $(PLAN)
	@$(MAKE) -n BUILD=$(PLAN_BUILD) $(call signoff_netlists,$(PLAN_BUILD)) \
	  $(SIGNOFF_LAYOUT) $(SIGNOFF_OWN_CHECKS) handoff > $(PLAN)/plan.log 2>&1 \
	  || { grep -E '^make(\[[0-9]+\])?: \*\*\*' $(PLAN)/plan.log; echo "ci-plan: make signoff cannot run from a clean checkout"; exit 1; }
	@test ! -e $(PLAN_BUILD) || { echo "ci-plan: the plan wrote into $(PLAN_BUILD)"; exit 1; }
	@echo "ci-plan: every file of make signoff and make handoff has a rule"

# Tile to global placement, its equivalence proof, and the early runs of both levels
ci-layout: ci-tile-place
	$(MAKE) equiv-tile-place ci-early-tile ci-early-top

ci-early-tile: $(BUILD)/lrc_tile/place/lrc_tile.def
	$(SIGNOFF) run $(TILE_CONFIG) --early $<

ci-early-top: $(BUILD)/sanidine_lrc/synth/sanidine_lrc.v
	$(SIGNOFF) run $(TOP_CONFIG) --early $<

lock:
	$(SIGNOFF) lock

# EVERY LEVEL TO SIGN-OFF
# Each level is built to GDS and judged by the sign-off command, then by the project's own
# checks of what the command does not measure. Every step runs; the last line names the steps
# that failed (their misses stand in signoff/pending), and the target fails if any did. The
# sign-off command exits 0 on SIGNOFF OPEN. The own checks read the final netlists.
SIGNOFF_LAYOUT := tile-views tile-gds tile-final-picture top-views top-gds top-final-picture
SIGNOFF_OWN_CHECKS := scan-shift-tile four-state check-top-floorplan scan-shift-top shift-clocks shift-ir flat-timing
# $(call signoff_netlists,BUILD)
signoff_netlists = SCAN_TILE_NETLIST=$(1)/lrc_tile/final/lrc_tile.v SCAN_TOP_NETLIST=$(1)/sanidine_lrc/final/sanidine_lrc.v

signoff: $(SIGNOFF_LAYOUT)
	failed=""; \
	$(SIGNOFF) run $(TILE_CONFIG) -j $(THREADS) || failed="$$failed lrc_tile"; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) $$check $(call signoff_netlists,$(BUILD)) || failed="$$failed $$check"; \
	done; \
	$(PYTHON3) scripts/vt_share.py $(BUILD)/lrc_tile/final/lrc_tile.v || failed="$$failed vt-share-tile"; \
	$(PYTHON3) scripts/vt_share.py $(BUILD)/sanidine_lrc/final/sanidine_lrc.v || failed="$$failed vt-share-top"; \
	$(SIGNOFF) run $(TOP_CONFIG) -j $(THREADS) || failed="$$failed sanidine_lrc"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
