include = ["signoff/sanidine_lrc.limits.toml", "signoff/sanidine_lrc.power.toml"]
design = "designs/sanidine_lrc.json"
patience = 3

# An early run can point the tile's views at those of the placed tile with -D tile_views=FOLDER.
[vars]
tile_views = "build/lrc_tile/views"

[files]
synth = "build/sanidine_lrc/synth/sanidine_lrc.v"
def = "build/sanidine_lrc/final/sanidine_lrc.def"
gds = "build/sanidine_lrc/final/sanidine_lrc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/sanidine_lrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sanidine_lrc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/sanidine_lrc_capture.sdc"]

# MACROS
[[macro]]
name = "lrc_tile"
lef = "$tile_views/lrc_tile.lef"
gds = "build/lrc_tile/final/lrc_tile.gds"
lib = { slow = "$tile_views/lrc_tile_ss.lib", typical = "$tile_views/lrc_tile_tt.lib", fast = "$tile_views/lrc_tile_ff.lib" }
report = "build/signoff/lrc_tile/report.json"

[[macro]]
name = "bond_phy"
lef = "views/bond_phy/bond_phy.lef"
lib = { slow = "views/bond_phy/bond_phy_ss.lib", typical = "views/bond_phy/bond_phy_tt.lib", fast = "views/bond_phy/bond_phy_ff.lib" }
model = ["tb/bond_phy_model.sv"]

# PORT BUDGETS
# Shares outside the die in the test modes, derived in the constraints. In the functional mode the
# chain ends are bounded like the resets and carry no budget.
[[timing.port]]
name = ["fab_*", "apb_p*", "irq", "scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["core_clk", "apb_clk", "test_clk", "core_rst_n", "apb_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at any time and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "outside pins that the tester holds, into the same reset synchronizers, which stay out of the chains and also clear asynchronously in the test modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_toggle*", "u_apb_bridge.ack_toggle*", "u_apb_reset_sync.stage_out*", "u_core_reset_sync.stage_out*", "u_cfg_master.u_irq.irq_q*"]
reason = "request and acknowledge toggles of the APB handshake, the released resets of each domain and the interrupt level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.addr_hold*", "u_apb_bridge.write_hold*", "u_apb_bridge.wdata_hold*", "u_apb_bridge.rdata_hold*", "u_apb_bridge.err_hold*"]
reason = "access and response words, held while the synchronized toggle that loads them on the other side is in flight"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "chain inputs, which only the scan flops' scan inputs read; scan_en holds them unselected in the functional mode, and the tester drives them only in the test modes"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after the first global placement, and the tiles' chains arrive with their layout"

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are whole words, so the two byte-address bits are ignored as the interface states"

# POWER
# VDD and VSS bumps alternate at a 50 um pitch over the whole die, centred at x = 25 + 50 i and
# y = 25 + 50 j from the die origin, VDD where i + j is even. Each bump is taken as a 16 um pad
# over the M9 straps of its net, and feeds them at every via from M8 to M9 under the pad. The
# power-grid stage of the layout writes that list, and [[rebuilt]] holds the committed copy
# (signoff/sanidine_lrc.power.toml, included above) to the one of the current layout.
[[rebuilt]]
committed = "signoff/sanidine_lrc.power.toml"
built = "build/sanidine_lrc/pdn/power_sources_pads.toml"
