# Sanidine-LRC top: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 cells of the top's own

[limits]
ir_drop_pct = 1.7                  # 3% at 1.25x bond-test power is 2.4% at 1x; the top's share, bumps to tile pins

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
mode = "func"
workload = "test=bond_test"        # all-lane bond test on every channel, the IR condition

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "scan_ph*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "fab_*"                     # the network stop is across the die
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["apb_p*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_wr_gbps"           # payload, least over the channels
min = 268.8

[[goal]]
figure = "bench_rd_gbps"
min = 268.8

[[goal]]
figure = "bench_rd_latency_cycles" # bond port to fabric port
max = 6

[[goal]]
figure = "remap_overhead_cycles"   # a remap costs at most the replay depth plus four cycles
value = "bench_remap_cycles - bench_replay_depth"
max = 4

[[goal]]
figure = "bench_freeze_cycles"     # checker mismatch to its lane's select held, worst case
max = 2

[[goal]]
figure = "die_area_um2"            # two mirrored rows of four tiles at the frozen tile outline, 819.072 x 317.25 um
max = 259851
