# Sanidine-LRC channel tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                      # twice the planned 25,000 cells

[limits]
ir_drop_pct = 0.7                  # 3% at 1.25x bond-test power is 2.4% at 1x; the tile's share

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "func"
workload = "test=bond_test"        # all-lane bond test, the IR condition

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk_*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["bond_tx*", "bond_rx*"]    # the PHY is adjacent and registered
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[goal]]
figure = "die_area_um2"            # the L at 52% utilization, 190.512 x 136.08 um bounding box
max = 25925
