# IR-DROP MAPS
# One picture a level and mode, each with its VDD drop and VSS rise: functional mode at 1.25 times
# the all-lane bond-test power (the sign-off command's ir check) and shift with random fill
# (make shift-ir). Both runs are at the TT supply.
IR_SUPPLY ?= 0.7
IR_RUN_NAME ?= $(shell git rev-parse --short HEAD)
IR_TILE_FUNC ?= $(BUILD)/signoff/lrc_tile/ir
IR_TOP_FUNC ?= $(BUILD)/signoff/sanidine_lrc/ir
IR_SHIFT ?= $(BUILD)/checks/shift_ir
IR_MAPS := $(BUILD)/ir_maps
IR_FUNC_TITLE := functional at 1.25 times the bond-test power
IR_SHIFT_TITLE := shift with random fill

# $(call ir_map,PICTURE,VDD_FILE,VSS_FILE,TITLE)
ir_map = echo "ir-maps $(1)"; \
  $(PYTHON3) scripts/ir_map.py --vdd $(2) --vss $(3) --supply $(IR_SUPPLY) \
    --title "$(4), run $(IR_RUN_NAME)" --output $(IR_MAPS)/$(1).png || status=1;

# Every picture is tried, and the target fails after the last if one could not be drawn
ir-maps: scripts/ir_map.py
	@mkdir -p $(IR_MAPS)
	@status=0; \
	$(call ir_map,lrc_tile_func,$(IR_TILE_FUNC)/VDD.voltage.csv,$(IR_TILE_FUNC)/VSS.voltage.csv,lrc_tile $(IR_FUNC_TITLE)) \
	$(call ir_map,sanidine_lrc_func,$(IR_TOP_FUNC)/VDD.voltage.csv,$(IR_TOP_FUNC)/VSS.voltage.csv,sanidine_lrc $(IR_FUNC_TITLE)) \
	$(call ir_map,lrc_tile_shift,$(IR_SHIFT)/tile_VDD.voltage.csv,$(IR_SHIFT)/tile_VSS.voltage.csv,lrc_tile $(IR_SHIFT_TITLE)) \
	$(call ir_map,sanidine_lrc_shift,$(IR_SHIFT)/top_VDD.voltage.csv,$(IR_SHIFT)/top_VSS.voltage.csv,sanidine_lrc $(IR_SHIFT_TITLE)) \
	exit $$status

# HAND-OFF VIEWS
# make handoff brings the views of both levels up to date with the flow's own targets and then
# collects them. handoff-collect alone copies what is built and fails on a missing file.
HANDOFF := $(BUILD)/handoff
HANDOFF_TILE ?= $(BUILD)/lrc_tile
HANDOFF_TOP ?= $(BUILD)/sanidine_lrc
HANDOFF_MODES := func shift capture

# $(call handoff_views,FOLDER,DESIGN,LIBERTY_CORNERS,SPEF_CORNERS)
handoff_views = $(1)/final/$(2).gds $(1)/views/$(2).lef \
  $(foreach corner,$(3),$(1)/views/$(2)_$(corner).lib) $(1)/final/$(2).v \
  $(foreach corner,$(4),$(1)/final/$(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),sdc/$(2)_$(mode).sdc) sdc/$(2)_common.sdc

HANDOFF_TILE_FILES := $(call handoff_views,$(HANDOFF_TILE),lrc_tile,$(TILE_VIEW_CORNERS),$(TILE_CORNERS))
HANDOFF_TOP_FILES := $(call handoff_views,$(HANDOFF_TOP),sanidine_lrc,$(TOP_VIEW_CORNERS),$(TOP_CORNERS))
HANDOFF_PHY_FILES := views/bond_phy/bond_phy.lef $(foreach corner,ss tt ff,views/bond_phy/bond_phy_$(corner).lib) \
  tb/bond_phy_model.sv
HANDOFF_IR_MAPS := $(wildcard $(IR_MAPS)/*.png)

.PHONY: ir-maps handoff handoff-collect top-view-check

handoff: tile-views tile-gds top-views top-gds
	$(MAKE) handoff-collect

# The mode files source the common file from their own folder, so each level's SDC files stay
# side by side. Files are copied, since the flow rewrites some of its outputs in place.
handoff-collect:
	@missing=0; \
	for file in $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_PHY_FILES); do \
	  test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lrc_tile $(HANDOFF)/sanidine_lrc $(HANDOFF)/bond_phy
	cp $(HANDOFF_TILE_FILES) $(HANDOFF)/lrc_tile/
	cp $(HANDOFF_TOP_FILES) $(HANDOFF)/sanidine_lrc/
	cp $(HANDOFF_PHY_FILES) $(HANDOFF)/bond_phy/
	$(if $(HANDOFF_IR_MAPS),mkdir -p $(HANDOFF)/ir_maps && cp $(HANDOFF_IR_MAPS) $(HANDOFF)/ir_maps/,@echo "handoff: no IR-drop maps in $(IR_MAPS), make ir-maps draws them")
	@{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' with local changes')"; \
	   cd $(HANDOFF) && find . -type f ! -name 'MANIFEST.txt*' -printf '%P\n' | sort | xargs sha256sum; \
	 } > $(HANDOFF)/MANIFEST.txt.new
	@mv $(HANDOFF)/MANIFEST.txt.new $(HANDOFF)/MANIFEST.txt
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST.txt) - 1)) files in $(HANDOFF), $$(du -sh $(HANDOFF) | cut -f1)"

# TOP VIEW CHECK
# Each Liberty view of the top against the routed top of its corner, port by port, as
# tile-view-check does for the tile and with its tolerance. The typical corner reads the slow
# corner's SPEF. TOP_CHECK_VIEW can name other views (% stands for the corner).
TOP_VIEW_TOLERANCE := $(TILE_VIEW_TOLERANCE)
TOP_VIEW_CHECK_THREADS ?= 4
TOP_VIEW_SPEF ?= $(TOP_PD)/final/sanidine_lrc_%.spef
TOP_CHECK_VIEW ?= $(TOP_PD)/views/sanidine_lrc_%.lib
top-view-check: $(foreach corner,$(TOP_VIEW_CORNERS),$(subst %,$(corner),$(TOP_CHECK_VIEW))) \
  $(TOP_PD)/final/sanidine_lrc.odb scripts/check_tile_views.tcl scripts/spef_check.tcl
	@status=0; \
	for corner in $(TOP_VIEW_CORNERS); do \
	  view="$(TOP_CHECK_VIEW)"; spef="$(TOP_VIEW_SPEF)"; \
	  spef_corner=$$([ $$corner = ff ] && echo ff || echo ss); \
	  log=$(TOP_PD)/views/check_$$corner.log; \
	  $(TOP_PD_ENV) CHECK_LEVEL=top CHECK_CORNER=$$corner CHECK_VIEW="$${view//%/$$corner}" \
	    CHECK_SPEF="$${spef//%/$$spef_corner}" CHECK_TOLERANCE=$(TOP_VIEW_TOLERANCE) \
	    CHECK_OUTPUT=$(TOP_PD)/views CHECK_THREADS=$(TOP_VIEW_CHECK_THREADS) \
	    $(PNR) $(PNR_FLAGS) scripts/check_tile_views.tcl > $$log 2>&1 || status=1; \
	  grep -h "^view_check .*result=\|^view_check error" $$log || { echo "top-view-check: no result in $$log"; status=1; }; \
	done; \
	exit $$status
