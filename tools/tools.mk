BUILD ?= build

# TOOLS
SYNTH := gatesyn
PNR := laypnr
PNR_EXE := $(shell command -v $(PNR))
PNR_FLAGS := -exit
PNR_TOP_SETUP := tools/pnr_top.tcl
PNR_EXTRACT_SETUP := tools/pnr_extract.tcl
PNR_OPTIONS := tools/pnr_options.tcl
SIM := poppy
SIM_FLAGS := sim
EQUIV := eqcheck
EQUIV_FLAGS := --config
PYTHON3 ?= python3

# KIT FOR SYNTHESIS
# Worst case (SS) Liberty in three flavours, LVT first for flops and clock buffers.
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := LVT RVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops and clock gates come only from the RTL and the scan step.
# The fractional sizes are barred as the platform bars them in layout.
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_THREADS := 8
SYNTH_SDC_DIR := /opt/signoff

# SOURCES AND CONSTRAINTS
RTL_PACKAGE := rtl/lrc_pkg.sv
RTL_WRAPPERS := $(sort $(wildcard rtl/lrc_clock_*.sv)) rtl/lrc_sync.sv rtl/lrc_reset_sync.sv
TILE_RTL ?= $(RTL_PACKAGE) $(sort $(wildcard rtl/lrc_tile*.sv)) $(RTL_WRAPPERS)
TOP_RTL ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
TILE_SYNTH_SDC ?= sdc/lrc_tile_flow.sdc
TOP_SYNTH_SDC ?= sdc/sanidine_lrc_flow.sdc
TOP_BLACKBOXES := lrc_tile bond_phy

TILE_SYNTH := $(BUILD)/lrc_tile/synth
TOP_SYNTH := $(BUILD)/sanidine_lrc/synth
TILE_PLACE_NETLIST := $(BUILD)/lrc_tile/place/lrc_tile.v

# $(call synthesize,TOP,SOURCES,SDC,BLACKBOXES,FOLDER,KEEP_MODULES)
define synthesize
	mkdir -p $(5) && rm -rf $(5)/stages
	@echo "synthesis of $(1) in $(5)"
	@SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SOURCES="$(2)" SYNTH_SDC="$(3)" SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_BLACKBOXES="$(4)" SYNTH_UNITS=$(6) \
	/usr/bin/time -f "%e s wall, %U s user, %M kB peak" -o $(5)/time.txt \
	$(SYNTH) tools/synth.tcl $(1) $(5) > $(5)/synth.log 2>&1 || { tail -30 $(5)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(5)/synth.log
endef

# $(call synth_report,TOP,FOLDER)
define synth_report
	$(PYTHON3) tools/synth_report.py --top $(1) --netlist $(2)/$(1).v --log $(2)/synth.log \
	  --results $(2)/results.txt --time $(2)/time.txt \
	  $$(test -f $(2)/units/$(1).v && echo --units $(2)/units/$(1).v) > $(2)/report.txt
endef

# SYNTHESIS
.PHONY: synth-tile synth-top synth-tile-units synth-top-units

$(TILE_SYNTH)/lrc_tile.v: $(TILE_RTL) $(TILE_SYNTH_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize,lrc_tile,$(TILE_RTL),$(TILE_SYNTH_SDC),,$(TILE_SYNTH),0)
	$(call synth_report,lrc_tile,$(TILE_SYNTH))

$(TOP_SYNTH)/sanidine_lrc.v: $(TOP_RTL) $(TOP_SYNTH_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize,sanidine_lrc,$(TOP_RTL),$(TOP_SYNTH_SDC),$(TOP_BLACKBOXES),$(TOP_SYNTH),0)
	$(call synth_report,sanidine_lrc,$(TOP_SYNTH))

synth-tile: $(TILE_SYNTH)/lrc_tile.v
	$(PYTHON3) scripts/vt_share.py $<

synth-top: $(TOP_SYNTH)/sanidine_lrc.v
	$(PYTHON3) scripts/vt_share.py $<

# A second run with every module kept, for the cell count by unit; its netlist is not used.
synth-tile-units: $(TILE_SYNTH)/lrc_tile.v
	$(call synthesize,lrc_tile,$(TILE_RTL),$(TILE_SYNTH_SDC),,$(TILE_SYNTH)/units,1)
	$(call synth_report,lrc_tile,$(TILE_SYNTH))

synth-top-units: $(TOP_SYNTH)/sanidine_lrc.v
	$(call synthesize,sanidine_lrc,$(TOP_RTL),$(TOP_SYNTH_SDC),$(TOP_BLACKBOXES),$(TOP_SYNTH)/units,1)
	$(call synth_report,sanidine_lrc,$(TOP_SYNTH))

# EQUIVALENCE
EQUIV_BUDGET := 1800
EQUIV_THREADS := 8
EQUIV_ROOT := $(BUILD)/equiv
TILE_CLOCKS := clk scan_clk_a scan_clk_b
TOP_CLOCKS := core_clk apb_clk test_clk
SCAN_CONSTANTS := scan_en=0 test_mode=0

# $(call equivalence,TOP,SOURCES,BLACKBOXES,NETLIST,STAGES,FOLDER,CLOCKS,CONSTANTS,REMOVED_PORTS)
# The checker refuses links and inputs in its own folder, so it runs in the real folder with inputs in in/.
define equivalence
	rm -rf $(6) && mkdir -p $(6)/in
	$(SYNTH) ref --top $(1) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(3)) \
	  $(addprefix --remove-port ,$(9)) --findings $(6)/in/ref.findings -o $(6)/in/ref.v $(2) \
	  > $(6)/ref.log 2>&1 || { tail -30 $(6)/ref.log; exit 1; }
	$(if $(9),$(PYTHON3) tools/equiv_job.py strip --top $(1) $(addprefix --remove-port ,$(9)) \
	  --output $(6)/in/$(1).v $(4),cp $(4) $(6)/in/$(1).v)
	cp -r $(5) $(6)/in/stages
	$(PYTHON3) tools/equiv_job.py job --top $(1) --golden in/ref.v --boxes in/ref.v.boxes --candidate in/$(1).v \
	  $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --clock ,$(7)) $(addprefix --const ,$(8)) --hints in/stages \
	  --findings $(6)/in/ref.findings --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) --output $(6)/job.yaml
	cd $$(realpath $(6)) && { /usr/bin/time -f "%e s wall, %M kB peak" -o time.txt $(EQUIV) $(EQUIV_FLAGS) job.yaml \
	  > run.log 2>&1; status=$$?; grep -h "Verdict" run.log | tail -1; cat time.txt; exit $$status; }
endef

.PHONY: equiv-tile equiv-tile-place equiv-top

equiv-tile: $(TILE_SYNTH)/lrc_tile.v
	$(call equivalence,lrc_tile,$(TILE_RTL),,$<,$(TILE_SYNTH)/stages,$(EQUIV_ROOT)/lrc_tile,$(TILE_CLOCKS),,)

# Scan is stitched in the placement flow: the proof holds scan_en and test_mode low and leaves scan_out unseen.
equiv-tile-place: $(TILE_PLACE_NETLIST)
	$(call equivalence,lrc_tile,$(TILE_RTL),,$<,$(TILE_SYNTH)/stages,$(EQUIV_ROOT)/lrc_tile_place,$(TILE_CLOCKS),$(SCAN_CONSTANTS),scan_out)

equiv-top: $(TOP_SYNTH)/sanidine_lrc.v
	$(call equivalence,sanidine_lrc,$(TOP_RTL),$(TOP_BLACKBOXES),$<,$(TOP_SYNTH)/stages,$(EQUIV_ROOT)/sanidine_lrc,$(TOP_CLOCKS),,)
