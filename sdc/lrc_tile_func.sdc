source [file join [file dirname [info script]] lrc_tile_common.sdc]

# CLOCKS
create_clock -name core_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# test_mode and scan_en change only while the clocks are stopped, so each is constant through a
# mode. Here the clock muxes pass clk and the scan flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BOND PHY
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max $bond_budget $bond_inputs
set_input_delay {*}$core -min 0 $bond_inputs
set_output_delay {*}$core -max $bond_budget $bond_outputs
set_output_delay {*}$core -min 0 $bond_outputs

# SPINE, CONFIGURATION AND RESET
set_input_delay {*}$core -max $spine_budget $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max $spine_budget $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# SCAN CHAIN ENDS
# The chain ends carry no data in this mode, but the scan flops keep their timing arcs. They get
# the budget of the other ports on the left edge.
set chain_inputs [concat $scan_a_inputs $scan_b_inputs]
set chain_outputs [concat $scan_a_outputs $scan_b_outputs]
set_input_delay {*}$core -max $spine_budget $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max $spine_budget $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs
