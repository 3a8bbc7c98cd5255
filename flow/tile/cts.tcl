source flow/tile/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
set_thread_count $thread_count

# Setup is repaired at the slow corner and hold at both
set timing_corners {slow SS fast FF}
read_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# CLOCK TREES
# One build serves core_clk and both scan clocks: they meet in the two group muxes, and the
# trees below the muxes are shared.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[tool_options clock_tree_synthesis]
set ::clock_tree_built 1

# Port budgets count from the mean arrival of the built tree, so the constraints are read again
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_corner_slack

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# TIMING
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_corner_slack
report_placed_timing $build_dir/cts flow
save_stage cts

check_supplies
check_constrained $build_dir/cts/unconstrained.rpt
