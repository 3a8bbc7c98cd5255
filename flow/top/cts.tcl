source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
source flow/top/checks.tcl
source flow/top/phy_clock.tcl
source flow/top/fabric.tcl
set_thread_count $thread_count

# Setup is repaired at the slow corner and hold at both
set timing_corners {slow SS fast FF}
read_stage clock
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
# The tool's settings come last, since wire settings given after them replace the extraction
# rules that its estimates read
apply_tool_setup

# TEST TREES
# test_clk to the phase counter, and each phase to the tiles' scan clocks and to the clock
# multiplexers, whose trees below stand from the functional build.
# The PHYs shift on their tile's group A phase, and hang on the net of its pin as in the
# functional tree.
set test_nets [get_nets -of_objects [get_ports test_clk]]
set detached {}
foreach pin {u_phase_gen.u_ph0_buf.u_cell/Y u_phase_gen.u_ph1_buf.u_cell/Y
             u_phase_gen.u_ph2_inv.u_cell/Y u_phase_gen.u_ph3_inv.u_cell/Y} {
  set net [get_nets -of_objects [get_pins $pin]]
  lappend test_nets $net
  if {[llength [phy_clock_inputs [get_full_name $net]]] > 0} {
    lappend detached {*}[detach_phy_clocks [get_full_name $net]]
  }
}
clock_tree_synthesis -clk_nets $test_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[tool_options clock_tree_synthesis]
set tile_nets [attach_phy_clocks $detached scan_clk_a]
clock_tree_synthesis -clk_nets [get_nets $tile_nets] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[tool_options clock_tree_synthesis]
set ::clock_tree_built 1

# Port budgets count from the mean arrival of the built tree, so the constraints are read again
estimate_parasitics -placement
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
report_clock_latency
report_clock_skew
report_corner_slack

# REPAIR
repair_design
repair_timing -setup
set input_nets [input_cone_nets]
set_dont_touch $input_nets
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $input_nets
detailed_placement
check_top_placement $build_dir/cts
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
