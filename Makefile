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

.PHONY: help ci ci-bench-top ci-bench-tile ci-layout ci-early-tile ci-early-top lock signoff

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

ci:
	$(MAKE) -j3 ci-bench-top ci-bench-tile ci-layout
	@echo "ci: all steps passed"

ci-bench-top:
	$(SIGNOFF) run $(TOP_CONFIG) --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_sanidine_lrc -j $(CI_TOP_THREADS)

ci-bench-tile:
	$(SIGNOFF) run $(TILE_CONFIG) --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_lrc_tile -j $(CI_TILE_THREADS)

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
# checks of what the command does not measure. Every failure is shown, and the target fails
# if any did.
signoff: tile-views tile-gds tile-final-picture top-views top-gds top-final-picture
	status=0; \
	$(SIGNOFF) run $(TILE_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) scan-shift-tile SCAN_TILE_NETLIST=$(BUILD)/lrc_tile/final/lrc_tile.v || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) check-top-floorplan || status=1; \
	$(MAKE) scan-shift-top SCAN_TOP_NETLIST=$(BUILD)/sanidine_lrc/final/sanidine_lrc.v \
	  SCAN_TILE_NETLIST=$(BUILD)/lrc_tile/final/lrc_tile.v || status=1; \
	$(MAKE) shift-clocks || status=1; \
	$(MAKE) shift-ir || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(PYTHON3) scripts/vt_share.py $(BUILD)/lrc_tile/final/lrc_tile.v || status=1; \
	$(PYTHON3) scripts/vt_share.py $(BUILD)/sanidine_lrc/final/sanidine_lrc.v || status=1; \
	$(SIGNOFF) run $(TOP_CONFIG) -j $(THREADS) || status=1; \
	exit $$status
