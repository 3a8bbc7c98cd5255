name,figure,value
lrc_tile,bench_cycles,25537
lrc_tile,bench_freeze_cycles,2
lrc_tile,bench_rd_gbps,268.91
lrc_tile,bench_rd_latency_cycles,6
lrc_tile,bench_remap_cycles,7
lrc_tile,bench_replay_depth,4
lrc_tile,bench_wr_gbps,268.91
lrc_tile,cell_area_um2,11265.2
lrc_tile,core_area_um2,25224.1
lrc_tile,die_area_um2,25924.9
lrc_tile,excepted_endpoints,0
lrc_tile,exceptions,8
lrc_tile,hold_slack_ns,0.007311
lrc_tile,period_ns,0.833
lrc_tile,power_mw,34.9592
lrc_tile,setup_slack_ns,0.032529
lrc_tile,synth_cells,61227
lrc_tile,timed_endpoints,92142
lrc_tile,wire_length_um,520216
sanidine_lrc,bench_cycles,25537
sanidine_lrc,bench_freeze_cycles,2
sanidine_lrc,bench_rd_gbps,268.91
sanidine_lrc,bench_rd_latency_cycles,6
sanidine_lrc,bench_remap_cycles,7
sanidine_lrc,bench_replay_depth,4
sanidine_lrc,bench_wr_gbps,268.91
sanidine_lrc,cell_area_um2,8927.41
sanidine_lrc,core_area_um2,258693
sanidine_lrc,die_area_um2,259851
sanidine_lrc,excepted_endpoints,830
sanidine_lrc,exceptions,22
sanidine_lrc,hold_slack_ns,-0.001286
sanidine_lrc,max_delays_ns,5.833
sanidine_lrc,period_ns,0.833
sanidine_lrc,power_mw,304.822
sanidine_lrc,remap_overhead_cycles,3
sanidine_lrc,setup_slack_ns,-0.001337
sanidine_lrc,synth_cells,26762
sanidine_lrc,timed_endpoints,91450
sanidine_lrc,wire_length_um,745384
