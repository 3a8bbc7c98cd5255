source flow/tile/config.tcl
source flow/common/read_design.tcl
source flow/common/scan_stitch.tcl
source flow/common/reports.tcl
set_thread_count $thread_count

read_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST GLOBAL PLACEMENT
global_placement -density $place_density {*}[tool_options global_placement]

# SCAN CHAINS
stitch_scan_chains $scan_chains_per_group

# FINAL GLOBAL PLACEMENT
global_placement -skip_initial_place -timing_driven -density $place_density {*}[tool_options global_placement]
estimate_parasitics -placement

# PORT BUFFERS
# Each switching port meets one buffer, which sign-off asks for and which holds the PHY's
# and the spine's wires apart from the logic.
buffer_ports
repair_design {*}[tool_options repair_design]

# DETAILED PLACEMENT AND SETUP REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
global_connect

# TIMING
estimate_parasitics -placement
report_placed_timing $build_dir/place flow
save_stage place
write_verilog -remove_cells [list $tap_cell] $build_dir/place/$design.v

# CHECKS
check_supplies
check_constrained $build_dir/place/unconstrained.rpt
