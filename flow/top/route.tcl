source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
source flow/top/checks.tcl
source flow/top/fabric.tcl
set_thread_count $thread_count

set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
read_stage cts
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
# The tool's settings come last, since wire settings given after them replace the extraction
# rules that its estimates read
apply_tool_setup
file mkdir $build_dir/route

# GLOBAL ROUTE
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
# Port budgets follow the mean clock arrival on the global routes
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
report_corner_slack

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup
set input_nets [input_cone_nets]
set_dont_touch $input_nets
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $input_nets
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack

# FILL
filler_placement $fill_cells
check_top_placement $build_dir/route
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1
drt::check_drc -output_file $build_dir/route/check_drc.rpt
save_stage route

# CHECKS
check_supplies
check_constrained $build_dir/route/unconstrained.rpt
