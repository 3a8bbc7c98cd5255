# SCAN SHIFT AND FOUR-STATE CHECKS
include tools/sim_checks.mk

CHECKS := $(BUILD)/checks
SCAN_TILE_NETLIST ?= $(BUILD)/lrc_tile/place/lrc_tile.v
SCAN_TOP_NETLIST ?= $(BUILD)/sanidine_lrc/place/sanidine_lrc.v
FOUR_STATE_REPLACE ?=

.PHONY: scan-shift-tile scan-shift-top four-state

# $(call scan_shift,NETLIST,TOP,CHAINS,CLOCKING,FOLDER,STUBS)
define scan_shift
	rm -rf $(5) && mkdir -p $(5)
	$(PYTHON3) scripts/scan_shift_sim.py $(1) --top $(2) --chains $(3) --clocking $(4) \
	  $(addprefix --stub ,$(6)) --output $(5) > $(5)/trace.log || { cat $(5)/trace.log; exit 1; }
	$(call simulate,scan_shift_tb,$(5)/files.f,$(5)/sim.log)
	grep "^scan shift: chain" $(5)/sim.log
	grep "^scan shift: PASS" $(5)/sim.log
endef

scan-shift-tile: $(SCAN_TILE_NETLIST)
	$(call scan_shift,$<,lrc_tile,0-15,tile,$(CHECKS)/scan_tile,)

# The tiles are black boxes here, so only the top's own chains 128 to 135 are shifted.
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	$(call scan_shift,$<,sanidine_lrc,128-135,top,$(CHECKS)/scan_top,lrc_tile=$(SCAN_TILE_NETLIST) bond_phy=rtl/bond_phy.sv)

four-state: $(TOP_RTL) tests/four_state_tb.sv tests/four_state_bond_phy.sv
	rm -rf $(CHECKS)/four_state && mkdir -p $(CHECKS)/four_state
	$(PYTHON3) scripts/four_state_check.py $(addprefix --replace ,$(FOUR_STATE_REPLACE)) \
	  --output $(CHECKS)/four_state/files.f $(TOP_RTL)
	$(call simulate,four_state_tb,$(CHECKS)/four_state/files.f,$(CHECKS)/four_state/sim.log)
	grep "^four state: channel\|^four state: IRQ" $(CHECKS)/four_state/sim.log
	grep "^four state: PASS" $(CHECKS)/four_state/sim.log
