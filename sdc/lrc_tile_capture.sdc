source [file join [file dirname [info script]] lrc_tile_common.sdc]

# CLOCKS
create_clock -name scan_clk_a -period 5000 -waveform {0 2500} [get_ports scan_clk_a]
create_clock -name scan_clk_b -period 5000 -waveform {2500 5000} [get_ports scan_clk_b]
set_clock_uncertainty -setup 150 [get_clocks {scan_clk_a scan_clk_b}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk_a scan_clk_b}]

# MODE
# test_mode and scan_en change only while the clocks are stopped, so each is constant through a
# mode. Here the clock muxes pass the scan clocks and the scan flops take their functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The functional clock is stopped in the test modes, as the test protocol requires.
set_case_analysis 0 [get_ports clk]

# BOND PHY
set clock_a [at_mean_arrival scan_clk_a]
set clock_b [at_mean_arrival scan_clk_b]
set_input_delay {*}$clock_a -max $test_receive_budget $bond_inputs
set_input_delay {*}$clock_a -min 0 $bond_inputs
set_output_delay {*}$clock_a -max $test_transmit_budget $bond_outputs
set_output_delay {*}$clock_a -min 0 $bond_outputs

# SPINE, CONFIGURATION AND RESET
set_input_delay {*}$clock_a -max $test_spine_budget $spine_inputs
set_input_delay {*}$clock_a -min 0 $spine_inputs
set_input_delay {*}$clock_b -max $test_spine_budget -add_delay $spine_inputs
set_input_delay {*}$clock_b -min 0 -add_delay $spine_inputs
set_output_delay {*}$clock_a -max $test_spine_budget $spine_outputs
set_output_delay {*}$clock_a -min 0 $spine_outputs
set_output_delay {*}$clock_b -max $test_spine_budget -add_delay $spine_outputs
set_output_delay {*}$clock_b -min 0 -add_delay $spine_outputs

# SCAN CHAIN ENDS
set_input_delay {*}$clock_a -max $test_chain_budget $scan_a_inputs
set_input_delay {*}$clock_a -min 0 $scan_a_inputs
set_output_delay {*}$clock_a -max $test_chain_budget $scan_a_outputs
set_output_delay {*}$clock_a -min 0 $scan_a_outputs
set_input_delay {*}$clock_b -max $test_chain_budget $scan_b_inputs
set_input_delay {*}$clock_b -min 0 $scan_b_inputs
set_output_delay {*}$clock_b -max $test_chain_budget $scan_b_outputs
set_output_delay {*}$clock_b -min 0 $scan_b_outputs
