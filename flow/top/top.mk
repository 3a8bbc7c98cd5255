# TOP INPUTS
TOP_PD := $(BUILD)/sanidine_lrc
TOP_PD_NETLIST ?= $(BUILD)/sanidine_lrc/synth/sanidine_lrc.v
TOP_FLOW_SDC ?= sdc/sanidine_lrc_flow.sdc
# The tile's abstract and slow-corner view, which the tile flow's rules write (flow/flow.mk)
TOP_TILE_LEF ?= $(TILE_PD)/views/lrc_tile.lef
TOP_TILE_LIB ?= $(TILE_PD)/views/lrc_tile_ss.lib
TOP_FLOW_COMMON := flow/top/config.tcl $(sort $(wildcard flow/common/*.tcl)) $(TOP_TILE_LEF) $(TOP_TILE_LIB) \
  views/bond_phy/bond_phy.lef views/bond_phy/bond_phy_ss.lib flow/top/checks.tcl $(PNR_TOP_SETUP) $(PNR_OPTIONS)
TOP_PD_ENV := TOP_BUILD=$(TOP_PD) TOP_NETLIST=$(TOP_PD_NETLIST) TOP_SDC=$(TOP_FLOW_SDC) \
  TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) TOP_TOOL_SETUP=$(PNR_TOP_SETUP) TOP_EXTRACT_SETUP=$(PNR_EXTRACT_SETUP) \
  TOOL_OPTIONS=$(PNR_OPTIONS)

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
$(eval $(call top_stage,clock,$(TOP_PD)/place/sanidine_lrc.odb sdc/sanidine_lrc_func.sdc sdc/sanidine_lrc_common.sdc $(TOP_FLOW_COMMON) flow/top/clock.tcl))
$(eval $(call top_stage,cts,$(TOP_PD)/clock/sanidine_lrc.odb $(TOP_FLOW_SDC) $(TOP_FLOW_COMMON) flow/top/fabric.tcl flow/top/cts.tcl))
$(eval $(call top_stage,route,$(TOP_PD)/cts/sanidine_lrc.odb $(TOP_FLOW_SDC) $(TOP_FLOW_COMMON) flow/top/fabric.tcl flow/top/route.tcl))
$(eval $(call top_stage,reroute,$(TOP_PD)/route/sanidine_lrc.odb $(TOP_FLOW_SDC) $(TOP_FLOW_COMMON) flow/top/reroute.tcl))
$(eval $(call top_stage,eco,$(TOP_PD)/reroute/sanidine_lrc.odb sdc/sanidine_lrc_func.sdc sdc/sanidine_lrc_shift.sdc \
  sdc/sanidine_lrc_capture.sdc sdc/sanidine_lrc_common.sdc $(TOP_FLOW_COMMON) flow/top/fabric.tcl flow/top/routed.tcl flow/top/eco.tcl $(PNR_EXTRACT_SETUP)))
$(eval $(call top_stage,touchup,$(TOP_PD)/eco/sanidine_lrc.odb sdc/sanidine_lrc_func.sdc sdc/sanidine_lrc_shift.sdc \
  sdc/sanidine_lrc_capture.sdc sdc/sanidine_lrc_common.sdc $(TOP_FLOW_COMMON) flow/top/fabric.tcl flow/top/routed.tcl flow/top/touchup.tcl $(PNR_EXTRACT_SETUP)))
$(eval $(call top_stage,final,$(TOP_PD)/touchup/sanidine_lrc.odb $(TOP_FLOW_SDC) $(TOP_FLOW_COMMON) flow/top/final.tcl $(PNR_EXTRACT_SETUP)))

# Files that a stage writes beside its database. The empty recipe has make look at their dates
# again once the stage has run, so that what is built from them follows.
$(TOP_PD)/floorplan/sanidine_lrc.def $(TOP_PD)/pins/sanidine_lrc.def $(TOP_PD)/pdn/sanidine_lrc.def: %.def: %.odb ;
$(TOP_PD)/place/sanidine_lrc.def $(TOP_PD)/place/sanidine_lrc.v: $(TOP_PD)/place/sanidine_lrc.odb ;
$(TOP_PD)/cts/sanidine_lrc.def $(TOP_PD)/route/sanidine_lrc.def $(TOP_PD)/reroute/sanidine_lrc.def \
  $(TOP_PD)/eco/sanidine_lrc.def $(TOP_PD)/touchup/sanidine_lrc.def: %.def: %.odb ;
$(TOP_PD)/final/sanidine_lrc.def $(TOP_PD)/final/sanidine_lrc.v $(TOP_PD)/final/sanidine_lrc_ss.spef \
  $(TOP_PD)/final/sanidine_lrc_ff.spef: $(TOP_PD)/final/sanidine_lrc.odb ;

# Placed timing in each mode, by that mode's own constraints
TOP_MODES := func shift capture
$(TOP_PD)/place/%.timing.log: $(TOP_PD)/place/sanidine_lrc.odb sdc/sanidine_lrc_%.sdc sdc/sanidine_lrc_common.sdc \
  flow/top/timing.tcl $(TOP_FLOW_COMMON)
	@$(TOP_PD_ENV) TOP_MODE=$* $(PNR) $(PNR_FLAGS) flow/top/timing.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^setup " $@

# Timing of the clock tree and final stages in each mode at each corner, one corner a session
TOP_CORNERS := ss ff
define top_corner_timing
$(TOP_PD)/$(1)/%_$(2).timing.log: $(TOP_PD)/$(1)/sanidine_lrc.odb sdc/sanidine_lrc_%.sdc sdc/sanidine_lrc_common.sdc \
  flow/top/timing.tcl $(TOP_FLOW_COMMON) $(if $(filter final,$(1)),$(TOP_PD)/final/sanidine_lrc_ss.spef)
	@$(TOP_PD_ENV) TOP_STAGE=$(1) TOP_MODE=$$* TOP_CORNER=$(shell echo $(2) | tr a-z A-Z) \
	  $(PNR) $(PNR_FLAGS) flow/top/timing.tcl > $$@.new 2>&1 || { tail -30 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep -h "^setup \|^hold " $$@ | sed "s/^/$$* /"
endef
$(foreach stage,cts final,$(foreach corner,$(TOP_CORNERS),$(eval $(call top_corner_timing,$(stage),$(corner)))))

# GDS
# The tiles go in as their own GDS. The PHY is a black box with no layout, and stays the
# abstract of its LEF.
$(TOP_PD)/final/sanidine_lrc.gds: $(TOP_PD)/final/sanidine_lrc.def $(BUILD)/lrc_tile/final/lrc_tile.gds scripts/def_to_gds.py
	$(KLAYOUT_PYTHON) scripts/def_to_gds.py --def $< --tech $(TILE_KIT)/KLayout/asap7.lyt \
	  --lef $(TILE_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach tag,$(TILE_VT_TAGS),--lef $(TILE_KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  --lef $(TOP_TILE_LEF) --lef views/bond_phy/bond_phy.lef \
	  $(foreach tag,$(TILE_VT_TAGS),--gds $(TILE_KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	  --gds $(BUILD)/lrc_tile/final/lrc_tile.gds --abstract bond_phy \
	  --top sanidine_lrc --output $@.new > $(TOP_PD)/final/gds.log 2>&1 || { tail -20 $(TOP_PD)/final/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(TOP_PD)/final/gds.log

# VIEWS
# Each Liberty view comes from a session with its corner alone; the abstract comes with the
# typical one. The netlist and the SPEF of each corner are those of the final stage, and the
# constraints of each mode are the files in sdc/.
TOP_VIEW_CORNERS := ss tt ff
$(TOP_PD)/views/sanidine_lrc_%.lib: $(TOP_PD)/final/sanidine_lrc.odb $(TOP_PD)/final/sanidine_lrc_ss.spef \
  $(TOP_PD)/final/sanidine_lrc_ff.spef flow/top/views.tcl $(TOP_FLOW_COMMON) $(TOP_FLOW_SDC)
	@mkdir -p $(@D)
	@$(TOP_PD_ENV) TOP_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) $(PNR_FLAGS) flow/top/views.tcl \
	  > $(TOP_PD)/views/views_$*.log 2>&1 || { tail -30 $(TOP_PD)/views/views_$*.log; rm -f $@; exit 1; }
	@test -s $@

$(TOP_PD)/views/sanidine_lrc.lef: $(TOP_PD)/views/sanidine_lrc_tt.lib ;

# The picture is drawn by OpenROAD from the DEF, which is all that it reads of this flow.
$(TOP_PD)/place/sanidine_lrc.png: $(TOP_PD)/place/sanidine_lrc.def flow/top/picture.tcl flow/top/config.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	  $(TOP_PD_ENV) $(OPENROAD) -exit -no_init flow/top/picture.tcl \
	  > $(TOP_PD)/place/picture.log 2>&1 || { tail -20 $(TOP_PD)/place/picture.log; exit 1; }

$(TOP_PD)/final/sanidine_lrc.png: $(TOP_PD)/final/sanidine_lrc.def flow/top/picture.tcl flow/top/config.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TOP_PD)/final/picture_full.png PICTURE_WIDTH=1000 \
	  $(TOP_PD_ENV) $(OPENROAD) -exit -no_init flow/top/picture.tcl \
	  > $(TOP_PD)/final/picture.log 2>&1 || { tail -20 $(TOP_PD)/final/picture.log; exit 1; }
	$(IMAGE_CONVERT) $(TOP_PD)/final/picture_full.png -colors 32 $@
	@test $$(stat -c %s $@) -lt 204800 || { echo "$@ is over 200 KB"; rm -f $@; exit 1; }

.PHONY: top-floorplan top-pins top-pdn top-place top-place-timing top-picture check-top-floorplan ci-top-place
.PHONY: top-views top-clock top-cts top-route top-eco top-touchup top-final top-gds top-cts-timing top-final-timing top-final-picture

top-floorplan: $(TOP_PD)/floorplan/sanidine_lrc.odb
top-pins: $(TOP_PD)/pins/sanidine_lrc.odb
top-pdn: $(TOP_PD)/pdn/sanidine_lrc.odb
top-place: $(TOP_PD)/place/sanidine_lrc.odb
top-place-timing: $(foreach mode,$(TOP_MODES),$(TOP_PD)/place/$(mode).timing.log)
top-picture: $(TOP_PD)/place/sanidine_lrc.png
top-clock: $(TOP_PD)/clock/sanidine_lrc.odb
top-views: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_PD)/views/sanidine_lrc_$(corner).lib) $(TOP_PD)/views/sanidine_lrc.lef \
  $(TOP_PD)/final/sanidine_lrc.v $(TOP_PD)/final/sanidine_lrc_ss.spef $(TOP_PD)/final/sanidine_lrc_ff.spef
top-cts: $(TOP_PD)/cts/sanidine_lrc.odb
top-route: $(TOP_PD)/route/sanidine_lrc.odb
top-eco: $(TOP_PD)/eco/sanidine_lrc.odb
top-touchup: $(TOP_PD)/touchup/sanidine_lrc.odb
top-final: $(TOP_PD)/final/sanidine_lrc.odb
top-gds: $(TOP_PD)/final/sanidine_lrc.gds
top-final-picture: $(TOP_PD)/final/sanidine_lrc.png
top-cts-timing: $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_PD)/cts/$(mode)_$(corner).timing.log))
top-final-timing: $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_PD)/final/$(mode)_$(corner).timing.log))

check-top-floorplan: $(TOP_PD)/place/sanidine_lrc.def
	$(PYTHON3) scripts/check_top_floorplan.py --config flow/top/config.tcl $<

ci-top-place: check-top-floorplan
