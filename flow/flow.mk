BUILD ?= build
PYTHON3 ?= python3
OPENROAD ?= openroad

# TILE INPUTS
TILE_PD := $(BUILD)/lrc_tile
TILE_PD_NETLIST ?= $(BUILD)/lrc_tile/synth/lrc_tile.v
TILE_FLOW_SDC ?= sdc/lrc_tile_flow.sdc
TILE_FLOW_COMMON := flow/tile/config.tcl $(sort $(wildcard flow/common/*.tcl))
TILE_PD_ENV := TILE_BUILD=$(TILE_PD) TILE_NETLIST=$(TILE_PD_NETLIST) TILE_SDC=$(TILE_FLOW_SDC)

# A stage runs again only when the content of one of its inputs changes: each stage keeps the
# hashes of its inputs, and the file is rewritten only when they differ.
# $(call tile_stage,STAGE,INPUTS)
define tile_stage
$(TILE_PD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TILE_PD)/$(1)/lrc_tile.odb: $(TILE_PD)/$(1)/inputs.sha256
	@echo "tile $(1) in $(TILE_PD)/$(1)"
	@$(TILE_PD_ENV) /usr/bin/time -f "%e s wall, %U s user, %M kB peak" -o $(TILE_PD)/$(1)/time.txt \
	  $$(PNR) $$(PNR_FLAGS) flow/tile/$(1).tcl > $(TILE_PD)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(TILE_PD)/$(1)/$(1).log; rm -f $$@; exit 1; }
	@cat $(TILE_PD)/$(1)/time.txt
endef

# TILE STAGES
$(eval $(call tile_stage,floorplan,$(TILE_PD_NETLIST) $(TILE_FLOW_SDC) $(TILE_FLOW_COMMON) flow/tile/floorplan.tcl))
$(eval $(call tile_stage,pins,$(TILE_PD)/floorplan/lrc_tile.odb $(TILE_FLOW_SDC) $(TILE_FLOW_COMMON) flow/tile/pins.tcl))
$(eval $(call tile_stage,pdn,$(TILE_PD)/pins/lrc_tile.odb $(TILE_FLOW_SDC) $(TILE_FLOW_COMMON) flow/tile/pdn.tcl))
$(eval $(call tile_stage,place,$(TILE_PD)/pdn/lrc_tile.odb $(TILE_FLOW_SDC) $(TILE_FLOW_COMMON) flow/tile/place.tcl))

$(TILE_PD)/floorplan/lrc_tile.def $(TILE_PD)/pins/lrc_tile.def $(TILE_PD)/pdn/lrc_tile.def: %.def: %.odb
$(TILE_PD)/place/lrc_tile.def $(TILE_PD)/place/lrc_tile.v: $(TILE_PD)/place/lrc_tile.odb

# Placed timing in each mode, by that mode's own constraints
TILE_MODES := func shift capture
$(TILE_PD)/place/%.timing.log: $(TILE_PD)/place/lrc_tile.odb sdc/lrc_tile_%.sdc flow/tile/timing.tcl $(TILE_FLOW_COMMON)
	@$(TILE_PD_ENV) TILE_MODE=$* $(PNR) $(PNR_FLAGS) flow/tile/timing.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^setup " $@

$(TILE_PD)/place/lrc_tile.png: $(TILE_PD)/place/lrc_tile.def scripts/layout_picture.tcl flow/tile/config.tcl
	QT_QPA_PLATFORM=offscreen TILE_BUILD=$(TILE_PD) $(OPENROAD) -exit -no_init scripts/layout_picture.tcl \
	  > $(TILE_PD)/place/picture.log 2>&1 || { tail -20 $(TILE_PD)/place/picture.log; exit 1; }

.PHONY: tile-floorplan tile-pins tile-pdn tile-place tile-place-timing tile-picture check-tile-floorplan ci-tile-place FORCE
FORCE:

tile-floorplan: $(TILE_PD)/floorplan/lrc_tile.odb
tile-pins: $(TILE_PD)/pins/lrc_tile.odb
tile-pdn: $(TILE_PD)/pdn/lrc_tile.odb
tile-place: $(TILE_PD)/place/lrc_tile.odb
tile-place-timing: $(foreach mode,$(TILE_MODES),$(TILE_PD)/place/$(mode).timing.log)
tile-picture: $(TILE_PD)/place/lrc_tile.png

check-tile-floorplan: $(TILE_PD)/place/lrc_tile.def
	$(PYTHON3) scripts/check_floorplan.py --config flow/tile/config.tcl $<

ci-tile-place: tile-place
	$(PYTHON3) scripts/check_floorplan.py --config flow/tile/config.tcl $(TILE_PD)/place/lrc_tile.def
