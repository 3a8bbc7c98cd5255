# FLAT TIMING, SHIFT CLOCKS AND SHIFT IR DROP
# Inputs default to the routed top and tile. Before the top is routed, the placed top can stand
# in without its SPEF:
#   make flat-timing CHECK_TOP_STAGE=place CHECK_TOP_SPEF=
BUILD ?= build
CHECK_ROOT := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMER ?= $(PNR) $(PNR_FLAGS)

# Sessions of these targets take turns, so that make -j never runs more than CHECK_THREADS threads.
CHECK_SESSION = flock $(CHECK_ROOT)/.extra_checks.lock env CHECK_THREADS=$(CHECK_THREADS)

# INPUTS
# In a SPEF name % stands for the corner (ss or ff). An empty CHECK_TOP_SPEF leaves the top's
# wires without parasitics.
CHECK_TOP_STAGE ?= final
CHECK_TOP_FOLDER ?= $(BUILD)/sanidine_lrc/$(CHECK_TOP_STAGE)
CHECK_TOP_NETLIST ?= $(CHECK_TOP_FOLDER)/sanidine_lrc.v
CHECK_TOP_ODB ?= $(CHECK_TOP_FOLDER)/sanidine_lrc.odb
CHECK_TOP_SPEF ?= $(CHECK_TOP_FOLDER)/sanidine_lrc_%.spef
CHECK_TILE_FOLDER ?= $(BUILD)/lrc_tile/final
CHECK_TILE_NETLIST ?= $(CHECK_TILE_FOLDER)/lrc_tile.v
CHECK_TILE_ODB ?= $(CHECK_TILE_FOLDER)/lrc_tile.odb
CHECK_TILE_SPEF ?= $(CHECK_TILE_FOLDER)/lrc_tile_%.spef
CHECK_POWER_SOURCES ?= $(BUILD)/sanidine_lrc/pdn/power_sources_pads.toml

# LIMITS
# Skew in ps over every register of a phase, the offset between neighbouring phases as a share
# of its nominal value, the least slack in ps of flat timing, and the static drop in percent of
# the supply, tile and top summed on each net.
CHECK_SKEW_LIMIT ?= 100
CHECK_SLACK_LIMIT ?= 0
CHECK_OFFSET_TOLERANCE ?= 0.10
CHECK_IR_LIMIT ?= 3
CHECK_IR_CORNER ?= tt

CHECK_MODES := func shift capture
CHECK_CORNERS := ss ff
CHECK_FLAT_INPUTS := scripts/flat_design.tcl flow/top/config.tcl flow/common/checks.tcl

.PHONY: flat-timing shift-clocks shift-ir

# Every mode and corner runs, and the target fails after the last one if any session failed,
# printed no slack of all ends, or judged a slack that it printed below the limit.
flat-timing: scripts/flat_timing.tcl $(CHECK_FLAT_INPUTS)
	@rm -rf $(CHECK_ROOT)/flat_timing && mkdir -p $(CHECK_ROOT)/flat_timing
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    log=$(CHECK_ROOT)/flat_timing/$${mode}_$${corner}.log; \
	    top_spef="$(CHECK_TOP_SPEF)"; tile_spef="$(CHECK_TILE_SPEF)"; \
	    $(CHECK_SESSION) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUTPUT=$(CHECK_ROOT)/flat_timing \
	      CHECK_SLACK_LIMIT=$(CHECK_SLACK_LIMIT) \
	      CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF="$${top_spef//%/$$corner}" \
	      CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) CHECK_TILE_SPEF="$${tile_spef//%/$$corner}" \
	      $(CHECK_TIMER) scripts/flat_timing.tcl > $$log 2>&1 || { tail -5 $$log; status=1; }; \
	    grep -h "^flat_design top_spef" $$log; \
	    grep -h "^flat_timing mode=" $$log | tee -a $(CHECK_ROOT)/flat_timing/summary.txt; \
	    for check in setup hold; do \
	      grep -q "^flat_timing mode=$$mode corner=$$corner check=$$check clock=all wns_ps=" $$log \
	        || { echo "flat-timing: no $$check slack of $$mode at $$corner in $$log"; status=1; }; \
	    done; \
	    grep -q "^flat_timing mode=$$mode corner=$$corner limit_ps=.* result=pass$$" $$log || status=1; \
	  done; \
	done; \
	exit $$status

shift-clocks: scripts/shift_clocks.tcl $(CHECK_FLAT_INPUTS)
	@rm -rf $(CHECK_ROOT)/shift_clocks && mkdir -p $(CHECK_ROOT)/shift_clocks
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_ROOT)/shift_clocks/$${corner}.log; \
	  top_spef="$(CHECK_TOP_SPEF)"; tile_spef="$(CHECK_TILE_SPEF)"; \
	  $(CHECK_SESSION) CHECK_CORNER=$$corner CHECK_OUTPUT=$(CHECK_ROOT)/shift_clocks \
	    CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) CHECK_OFFSET_TOLERANCE=$(CHECK_OFFSET_TOLERANCE) \
	    CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF="$${top_spef//%/$$corner}" \
	    CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) CHECK_TILE_SPEF="$${tile_spef//%/$$corner}" \
	    $(CHECK_TIMER) scripts/shift_clocks.tcl > $$log 2>&1 || { tail -5 $$log; status=1; }; \
	  grep -h "^flat_design top_spef\|^shift_clocks " $$log | tee -a $(CHECK_ROOT)/shift_clocks/summary.txt; \
	  grep -q "^shift_clocks corner=$$corner result=pass" $$log || status=1; \
	done; \
	exit $$status

# The kit has one set of extraction rules, so every corner reads the slow corner's SPEF.
shift-ir: scripts/shift_ir.tcl flow/tile/config.tcl flow/top/config.tcl flow/common/checks.tcl
	@rm -rf $(CHECK_ROOT)/shift_ir && mkdir -p $(CHECK_ROOT)/shift_ir
	@top_spef="$(CHECK_TOP_SPEF)"; tile_spef="$(CHECK_TILE_SPEF)"; \
	$(CHECK_SESSION) CHECK_LEVEL=tile CHECK_CORNER=$(CHECK_IR_CORNER) CHECK_OUTPUT=$(CHECK_ROOT)/shift_ir \
	  CHECK_TILE_ODB=$(CHECK_TILE_ODB) CHECK_TILE_SPEF="$${tile_spef//%/ss}" \
	  $(CHECK_TIMER) scripts/shift_ir.tcl > $(CHECK_ROOT)/shift_ir/tile.log 2>&1 \
	  || { grep -h "^shift_ir\|rror" $(CHECK_ROOT)/shift_ir/tile.log; exit 1; }; \
	grep -h "^shift_ir" $(CHECK_ROOT)/shift_ir/tile.log; \
	$(CHECK_SESSION) CHECK_LEVEL=top CHECK_CORNER=$(CHECK_IR_CORNER) CHECK_OUTPUT=$(CHECK_ROOT)/shift_ir \
	  CHECK_TOP_ODB=$(CHECK_TOP_ODB) CHECK_TOP_SPEF="$${top_spef//%/ss}" \
	  CHECK_TILE_RESULT=$(CHECK_ROOT)/shift_ir/tile.result CHECK_POWER_SOURCES=$(CHECK_POWER_SOURCES) \
	  CHECK_IR_LIMIT=$(CHECK_IR_LIMIT) $(CHECK_TIMER) scripts/shift_ir.tcl > $(CHECK_ROOT)/shift_ir/top.log 2>&1; \
	status=$$?; \
	grep -h "^shift_ir\|rror" $(CHECK_ROOT)/shift_ir/top.log | tee $(CHECK_ROOT)/shift_ir/summary.txt; \
	grep -q "^shift_ir result=pass" $(CHECK_ROOT)/shift_ir/top.log && exit $$status; \
	exit 1
