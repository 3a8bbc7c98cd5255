include = "signoff/lrc_tile.limits.toml"
design = "designs/lrc_tile.json"
patience = 3


# SCAN GROUPS
# scan_clk_b is scan_clk_a delayed by half a period, both from the top's Johnson counter.
related_clocks = [["scan_clk_a", "scan_clk_b"]]

[files]
synth = "build/lrc_tile/synth/lrc_tile.v"
def = "build/lrc_tile/final/lrc_tile.def"
gds = "build/lrc_tile/final/lrc_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/lrc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lrc_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/lrc_tile_capture.sdc"]

# PORT BUDGETS
# Shares outside the tile, derived in the constraints from the top's spine and phases.
[[timing.port]]
name = ["fab_*", "cfg_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["fab_*", "cfg_*", "rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.75]
output_ns = [0.0, 1.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["bond_rx*", "scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bond_tx*"
modes = ["shift", "capture"]
output_ns = [0.0, 1.0]
load_ff = 3

[[timing.port]]
name = ["clk", "scan_clk_a", "scan_clk_b"]
driver = "BUFx2_ASAP7_75t_R"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the tile's registers are at most 8 bits wide; the port keeps the 32-bit configuration data path of the interface"
