source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
source flow/top/checks.tcl
source flow/top/phy_clock.tcl
set_thread_count $thread_count

# FUNCTIONAL TREES
# core_clk and apb_clk are built alone, from the functional constraints. With the test clocks
# defined too, the builder delayed core_clk into each clock multiplexer to meet the scan phase
# there, and the functional tree came out 400 ps longer than it had to be. The phases are built on
# top of these trees in the next stage. The clock multiplexers are not copied: copies fed from
# different points of this tree put up to 1.1 ns between the registers of one scan phase.
set timing_corners {slow SS fast FF}
read_stage place sdc/sanidine_lrc_func.sdc
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
# The tool's settings come last, since wire settings given after them replace the extraction
# rules that its estimates read
apply_tool_setup

set detached [detach_phy_clocks [get_full_name [get_nets -of_objects [get_ports core_clk]]]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[tool_options clock_tree_synthesis]
set tile_nets [attach_phy_clocks $detached clk]
clock_tree_synthesis -clk_nets [get_nets $tile_nets] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[tool_options clock_tree_synthesis]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_corner_slack
save_stage clock
