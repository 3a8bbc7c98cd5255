# TOP INPUTS
TOP_PD := $(BUILD)/sanidine_lrc
TOP_PD_NETLIST ?= $(BUILD)/sanidine_lrc/synth/sanidine_lrc.v
TOP_FLOW_SDC ?= sdc/sanidine_lrc_flow.sdc
# The tile's own views once the tile flow has written them, else the stand-ins of build/top_pd.
TOP_TILE_LEF ?= $(firstword $(wildcard $(BUILD)/lrc_tile/views/lrc_tile.lef) $(BUILD)/top_pd/lrc_tile.lef)
TOP_TILE_LIB ?= $(firstword $(wildcard $(BUILD)/lrc_tile/views/lrc_tile_ss.lib $(BUILD)/top_pd/lrc_tile_ss.lib))
TOP_FLOW_COMMON := flow/top/config.tcl $(sort $(wildcard flow/common/*.tcl)) $(TOP_TILE_LEF) $(TOP_TILE_LIB) \
  views/bond_phy/bond_phy.lef views/bond_phy/bond_phy_ss.lib
TOP_PD_ENV := TOP_BUILD=$(TOP_PD) TOP_NETLIST=$(TOP_PD_NETLIST) TOP_SDC=$(TOP_FLOW_SDC) \
  TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB)

# As for the tile, a stage runs again only when the content of one of its inputs changes.
# $(call top_stage,STAGE,INPUTS)
define top_stage
$(TOP_PD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_PD)/$(1)/sanidine_lrc.odb: $(TOP_PD)/$(1)/inputs.sha256
	@echo "top $(1) in $(TOP_PD)/$(1)"
	@$(TOP_PD_ENV) /usr/bin/time -f "%e s wall, %U s user, %M kB peak" -o $(TOP_PD)/$(1)/time.txt \
	  $$(PNR) $$(PNR_FLAGS) flow/top/$(1).tcl > $(TOP_PD)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(TOP_PD)/$(1)/$(1).log; rm -f $$@; exit 1; }
	@cat $(TOP_PD)/$(1)/time.txt
endef

# TOP STAGES
$(eval $(call top_stage,floorplan,$(TOP_PD_NETLIST) $(TOP_FLOW_SDC) $(TOP_FLOW_COMMON) flow/top/floorplan.tcl))
$(eval $(call top_stage,pins,$(TOP_PD)/floorplan/sanidine_lrc.odb $(TOP_FLOW_SDC) $(TOP_FLOW_COMMON) flow/top/pins.tcl))
$(eval $(call top_stage,pdn,$(TOP_PD)/pins/sanidine_lrc.odb $(TOP_FLOW_SDC) $(TOP_FLOW_COMMON) flow/top/pdn.tcl))
$(eval $(call top_stage,place,$(TOP_PD)/pdn/sanidine_lrc.odb $(TOP_FLOW_SDC) $(TOP_FLOW_COMMON) flow/top/place.tcl))

$(TOP_PD)/floorplan/sanidine_lrc.def $(TOP_PD)/pins/sanidine_lrc.def $(TOP_PD)/pdn/sanidine_lrc.def: %.def: %.odb
$(TOP_PD)/place/sanidine_lrc.def $(TOP_PD)/place/sanidine_lrc.v: $(TOP_PD)/place/sanidine_lrc.odb

# Placed timing in each mode, by that mode's own constraints
TOP_MODES := func shift capture
$(TOP_PD)/place/%.timing.log: $(TOP_PD)/place/sanidine_lrc.odb sdc/sanidine_lrc_%.sdc sdc/sanidine_lrc_common.sdc \
  flow/top/timing.tcl $(TOP_FLOW_COMMON)
	@$(TOP_PD_ENV) TOP_MODE=$* $(PNR) $(PNR_FLAGS) flow/top/timing.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^setup " $@

# The picture is drawn by OpenROAD from the DEF, which is all that it reads of this flow.
$(TOP_PD)/place/sanidine_lrc.png: $(TOP_PD)/place/sanidine_lrc.def flow/top/picture.tcl flow/top/config.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	  $(TOP_PD_ENV) $(OPENROAD) -exit -no_init flow/top/picture.tcl \
	  > $(TOP_PD)/place/picture.log 2>&1 || { tail -20 $(TOP_PD)/place/picture.log; exit 1; }

.PHONY: top-floorplan top-pins top-pdn top-place top-place-timing top-picture check-top-floorplan ci-top-place

top-floorplan: $(TOP_PD)/floorplan/sanidine_lrc.odb
top-pins: $(TOP_PD)/pins/sanidine_lrc.odb
top-pdn: $(TOP_PD)/pdn/sanidine_lrc.odb
top-place: $(TOP_PD)/place/sanidine_lrc.odb
top-place-timing: $(foreach mode,$(TOP_MODES),$(TOP_PD)/place/$(mode).timing.log)
top-picture: $(TOP_PD)/place/sanidine_lrc.png

check-top-floorplan: $(TOP_PD)/place/sanidine_lrc.def
	$(PYTHON3) scripts/check_top_floorplan.py --config flow/top/config.tcl $<

ci-top-place: check-top-floorplan
