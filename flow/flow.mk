BUILD ?= build
PYTHON3 ?= python3
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
IMAGE_CONVERT ?= convert

# TILE INPUTS
TILE_PD := $(BUILD)/lrc_tile
TILE_PD_NETLIST ?= $(BUILD)/lrc_tile/synth/lrc_tile.v
TILE_FLOW_SDC ?= sdc/lrc_tile_flow.sdc
TILE_FLOW_COMMON := flow/tile/config.tcl $(sort $(wildcard flow/common/*.tcl)) $(PNR_OPTIONS)
TILE_PD_ENV := TILE_BUILD=$(TILE_PD) TILE_NETLIST=$(TILE_PD_NETLIST) TILE_SDC=$(TILE_FLOW_SDC) TOOL_OPTIONS=$(PNR_OPTIONS)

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
$(eval $(call tile_stage,cts,$(TILE_PD)/place/lrc_tile.odb $(TILE_FLOW_SDC) $(TILE_FLOW_COMMON) flow/tile/cts.tcl))
$(eval $(call tile_stage,route,$(TILE_PD)/cts/lrc_tile.odb $(TILE_FLOW_SDC) $(TILE_FLOW_COMMON) flow/tile/route.tcl))
$(eval $(call tile_stage,final,$(TILE_PD)/route/lrc_tile.odb $(TILE_FLOW_SDC) $(TILE_FLOW_COMMON) flow/tile/final.tcl \
  scripts/spef_check.tcl))

# Files that a stage writes beside its database. The empty recipe has make look at their dates
# again once the stage has run, so that what is built from them follows.
$(TILE_PD)/floorplan/lrc_tile.def $(TILE_PD)/pins/lrc_tile.def $(TILE_PD)/pdn/lrc_tile.def: %.def: %.odb ;
$(TILE_PD)/place/lrc_tile.def $(TILE_PD)/place/lrc_tile.v: $(TILE_PD)/place/lrc_tile.odb ;
$(TILE_PD)/cts/lrc_tile.def $(TILE_PD)/route/lrc_tile.def: %.def: %.odb ;
$(TILE_PD)/final/lrc_tile.def $(TILE_PD)/final/lrc_tile.v $(TILE_PD)/final/lrc_tile_ss.spef \
  $(TILE_PD)/final/lrc_tile_ff.spef: $(TILE_PD)/final/lrc_tile.odb ;

# Placed timing in each mode, by that mode's own constraints
TILE_MODES := func shift capture
$(TILE_PD)/place/%.timing.log: $(TILE_PD)/place/lrc_tile.odb sdc/lrc_tile_%.sdc flow/tile/timing.tcl $(TILE_FLOW_COMMON)
	@$(TILE_PD_ENV) TILE_MODE=$* $(PNR) $(PNR_FLAGS) flow/tile/timing.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h "^setup " $@

$(TILE_PD)/place/lrc_tile.png: $(TILE_PD)/place/lrc_tile.def scripts/layout_picture.tcl flow/tile/config.tcl
	QT_QPA_PLATFORM=offscreen TILE_BUILD=$(TILE_PD) $(OPENROAD) -exit -no_init scripts/layout_picture.tcl \
	  > $(TILE_PD)/place/picture.log 2>&1 || { tail -20 $(TILE_PD)/place/picture.log; exit 1; }

# Timing of the clock tree and final stages in each mode at each corner, one corner a session
TILE_CORNERS := ss ff
define tile_corner_timing
$(TILE_PD)/$(1)/%_$(2).timing.log: $(TILE_PD)/$(1)/lrc_tile.odb sdc/lrc_tile_%.sdc flow/tile/timing.tcl $(TILE_FLOW_COMMON) \
  $(if $(filter final,$(1)),$(TILE_PD)/final/lrc_tile_ss.spef)
	@$(TILE_PD_ENV) TILE_STAGE=$(1) TILE_MODE=$$* TILE_CORNER=$(shell echo $(2) | tr a-z A-Z) \
	  $(PNR) $(PNR_FLAGS) flow/tile/timing.tcl > $$@.new 2>&1 || { tail -30 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep -h "^setup \|^hold " $$@ | sed "s/^/$$* /"
endef
$(foreach stage,cts final,$(foreach corner,$(TILE_CORNERS),$(eval $(call tile_corner_timing,$(stage),$(corner)))))

# GDS
# The kit's cells go in as instances of their own layouts, streamed with the platform's layer map.
TILE_KIT := $(FLOW_HOME)/platforms/asap7
TILE_VT_TAGS := R L SL
$(TILE_PD)/final/lrc_tile.gds: $(TILE_PD)/final/lrc_tile.def scripts/def_to_gds.py
	$(KLAYOUT_PYTHON) scripts/def_to_gds.py --def $< --tech $(TILE_KIT)/KLayout/asap7.lyt \
	  --lef $(TILE_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach tag,$(TILE_VT_TAGS),--lef $(TILE_KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  $(foreach tag,$(TILE_VT_TAGS),--gds $(TILE_KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	  --top lrc_tile --output $@.new > $(TILE_PD)/final/gds.log 2>&1 || { tail -20 $(TILE_PD)/final/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(TILE_PD)/final/gds.log

# Picture of the routed tile for the README. The drawing is reduced to 32 colours, which keeps
# it under 200 KB.
$(TILE_PD)/final/lrc_tile.png: $(TILE_PD)/final/lrc_tile.def flow/tile/picture.tcl flow/tile/config.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TILE_PD)/final/picture_full.png \
	  $(OPENROAD) -exit -no_init flow/tile/picture.tcl > $(TILE_PD)/final/picture.log 2>&1 \
	  || { tail -20 $(TILE_PD)/final/picture.log; exit 1; }
	$(IMAGE_CONVERT) $(TILE_PD)/final/picture_full.png -colors 32 $@
	@test $$(stat -c %s $@) -lt 204800 || { echo "$@ is over 200 KB"; rm -f $@; exit 1; }

# VIEWS
# Each Liberty view comes from a session with its corner alone, on the final stage's SPEF (the
# typical corner reads the slow corner's file, as timing does). The abstract takes its pins
# from the tool and its obstructions, over the L, from scripts/tile_abstract.py.
TILE_VIEW_CORNERS := ss tt ff
TILE_VIEW_SPEF ?= $(TILE_PD)/final/lrc_tile_%.spef
$(TILE_PD)/views/lrc_tile_%.lib: $(TILE_PD)/final/lrc_tile.odb flow/tile/views.tcl $(TILE_FLOW_COMMON) $(TILE_FLOW_SDC) \
  $(subst %,ss,$(TILE_VIEW_SPEF)) $(subst %,ff,$(TILE_VIEW_SPEF)) scripts/spef_check.tcl
	@mkdir -p $(@D)
	@$(TILE_PD_ENV) TILE_CORNER=$(shell echo $* | tr a-z A-Z) \
	  TILE_VIEW_SPEF=$(subst %,$(if $(filter ff,$*),ff,ss),$(TILE_VIEW_SPEF)) $(PNR) $(PNR_FLAGS) flow/tile/views.tcl \
	  > $(TILE_PD)/views/views_$*.log 2>&1 || { tail -30 $(TILE_PD)/views/views_$*.log; rm -f $@; exit 1; }
	@test -s $@

$(TILE_PD)/views/lrc_tile_pins.lef: $(TILE_PD)/views/lrc_tile_tt.lib ;

# The supply straps are listed in pieces of the tile's M5 strap pitch, where its grid feeds them.
$(TILE_PD)/views/lrc_tile.lef: $(TILE_PD)/views/lrc_tile_pins.lef $(TILE_PD)/final/lrc_tile.def scripts/tile_abstract.py
	$(KLAYOUT_PYTHON) scripts/tile_abstract.py --pins $< --def $(TILE_PD)/final/lrc_tile.def \
	  --layers M1 M2 M3 M4 M5 M6 --supply-segment 5.4 --output $@

# Each Liberty view against the routed tile of its corner, port by port. The view's tables sit on
# a grid of slews and loads, which left up to 7.1 ps between view and layout at SS. A tolerance
# of 10 ps covers that and is close to the 8 ps hold uncertainty, so an error that the top's
# margins would not absorb is caught. The slow view read at FF is off by up to 289 ps.
# TILE_CHECK_VIEW can name other views (% stands for the corner).
TILE_VIEW_TOLERANCE := 10
TILE_VIEW_CHECK_THREADS ?= 4
TILE_CHECK_VIEW ?= $(TILE_PD)/views/lrc_tile_%.lib
tile-view-check: $(foreach corner,$(TILE_VIEW_CORNERS),$(subst %,$(corner),$(TILE_CHECK_VIEW))) \
  $(TILE_PD)/final/lrc_tile.odb scripts/check_tile_views.tcl scripts/spef_check.tcl
	@status=0; \
	for corner in $(TILE_VIEW_CORNERS); do \
	  view="$(TILE_CHECK_VIEW)"; spef="$(TILE_VIEW_SPEF)"; \
	  spef_corner=$$([ $$corner = ff ] && echo ff || echo ss); \
	  log=$(TILE_PD)/views/check_$$corner.log; \
	  $(TILE_PD_ENV) CHECK_CORNER=$$corner CHECK_VIEW="$${view//%/$$corner}" CHECK_SPEF="$${spef//%/$$spef_corner}" \
	    CHECK_TOLERANCE=$(TILE_VIEW_TOLERANCE) CHECK_OUTPUT=$(TILE_PD)/views CHECK_THREADS=$(TILE_VIEW_CHECK_THREADS) \
	    $(PNR) $(PNR_FLAGS) scripts/check_tile_views.tcl > $$log 2>&1 || status=1; \
	  grep -h "^view_check .*result=\|^view_check error" $$log || { echo "tile-view-check: no result in $$log"; status=1; }; \
	done; \
	exit $$status

.PHONY: tile-floorplan tile-pins tile-pdn tile-place tile-place-timing tile-picture check-tile-floorplan ci-tile-place FORCE
.PHONY: tile-cts tile-route tile-final tile-gds tile-views tile-cts-timing tile-final-timing tile-final-picture
.PHONY: tile-view-check
FORCE:

tile-floorplan: $(TILE_PD)/floorplan/lrc_tile.odb
tile-pins: $(TILE_PD)/pins/lrc_tile.odb
tile-pdn: $(TILE_PD)/pdn/lrc_tile.odb
tile-place: $(TILE_PD)/place/lrc_tile.odb
tile-place-timing: $(foreach mode,$(TILE_MODES),$(TILE_PD)/place/$(mode).timing.log)
tile-picture: $(TILE_PD)/place/lrc_tile.png
tile-cts: $(TILE_PD)/cts/lrc_tile.odb
tile-route: $(TILE_PD)/route/lrc_tile.odb
tile-final: $(TILE_PD)/final/lrc_tile.odb
tile-gds: $(TILE_PD)/final/lrc_tile.gds
tile-final-picture: $(TILE_PD)/final/lrc_tile.png
tile-views: $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_PD)/views/lrc_tile_$(corner).lib) $(TILE_PD)/views/lrc_tile.lef \
  $(TILE_PD)/final/lrc_tile.v $(TILE_PD)/final/lrc_tile_ss.spef $(TILE_PD)/final/lrc_tile_ff.spef \
  $(TILE_PD)/final/lrc_tile.gds $(TILE_PD)/final/lrc_tile.png
tile-cts-timing: $(foreach mode,$(TILE_MODES),$(foreach corner,$(TILE_CORNERS),$(TILE_PD)/cts/$(mode)_$(corner).timing.log))
tile-final-timing: $(foreach mode,$(TILE_MODES),$(foreach corner,$(TILE_CORNERS),$(TILE_PD)/final/$(mode)_$(corner).timing.log))

check-tile-floorplan: $(TILE_PD)/place/lrc_tile.def
	$(PYTHON3) scripts/check_floorplan.py --config flow/tile/config.tcl $<

ci-tile-place: tile-place
	$(PYTHON3) scripts/check_floorplan.py --config flow/tile/config.tcl $(TILE_PD)/place/lrc_tile.def
