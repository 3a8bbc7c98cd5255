source [file join [file dirname [info script]] lrc_tile_common.sdc]

# CLOCKS
# Synthesis and layout see the clocks of every mode at once, with test_mode and scan_en free, so
# that the shift and capture paths are repaired for hold along with the functional ones.
create_clock -name core_clk -period 833 [get_ports clk]
create_clock -name scan_clk_a -period 5000 -waveform {0 2500} [get_ports scan_clk_a]
create_clock -name scan_clk_b -period 5000 -waveform {2500 5000} [get_ports scan_clk_b]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks {scan_clk_a scan_clk_b}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk scan_clk_a scan_clk_b}]

# The clock muxes pass either clk or the scan clocks, and clk is stopped whenever the scan clocks
# run, so no path goes between the two sets.
set_clock_groups -logically_exclusive -group core_clk -group {scan_clk_a scan_clk_b}

# STATIC INPUTS
# test_mode and scan_en change only while the clocks are stopped. They start on core_clk so that
# their ends count as constrained, half a test period bounds their buffer trees in place of the
# clock, and no hold is checked on them.
set_input_delay 0 -clock core_clk $static_inputs
set_max_delay 2500 -from $static_inputs
set_false_path -hold -from $static_inputs

# BOND PHY
set core [at_mean_arrival core_clk]
set clock_a [at_mean_arrival scan_clk_a]
set clock_b [at_mean_arrival scan_clk_b]
set_input_delay {*}$core -max $bond_budget $bond_inputs
set_input_delay {*}$core -min 0 $bond_inputs
set_input_delay {*}$clock_a -max $test_receive_budget -add_delay $bond_inputs
set_input_delay {*}$clock_a -min 0 -add_delay $bond_inputs
set_output_delay {*}$core -max $bond_budget $bond_outputs
set_output_delay {*}$core -min 0 $bond_outputs
set_output_delay {*}$clock_a -max $test_transmit_budget -add_delay $bond_outputs
set_output_delay {*}$clock_a -min 0 -add_delay $bond_outputs

# SPINE, CONFIGURATION AND RESET
set_input_delay {*}$core -max $spine_budget $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_input_delay {*}$clock_a -max $test_spine_budget -add_delay $spine_inputs
set_input_delay {*}$clock_a -min 0 -add_delay $spine_inputs
set_input_delay {*}$clock_b -max $test_spine_budget -add_delay $spine_inputs
set_input_delay {*}$clock_b -min 0 -add_delay $spine_inputs
set_output_delay {*}$core -max $spine_budget $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs
set_output_delay {*}$clock_a -max $test_spine_budget -add_delay $spine_outputs
set_output_delay {*}$clock_a -min 0 -add_delay $spine_outputs
set_output_delay {*}$clock_b -max $test_spine_budget -add_delay $spine_outputs
set_output_delay {*}$clock_b -min 0 -add_delay $spine_outputs

# SCAN CHAIN ENDS
set chain_inputs [concat $scan_a_inputs $scan_b_inputs]
set chain_outputs [concat $scan_a_outputs $scan_b_outputs]
set_input_delay {*}$core -max $spine_budget $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max $spine_budget $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs
set_input_delay {*}$clock_a -max $test_chain_budget -add_delay $scan_a_inputs
set_input_delay {*}$clock_a -min 0 -add_delay $scan_a_inputs
set_output_delay {*}$clock_a -max $test_chain_budget -add_delay $scan_a_outputs
set_output_delay {*}$clock_a -min 0 -add_delay $scan_a_outputs
set_input_delay {*}$clock_b -max $test_chain_budget -add_delay $scan_b_inputs
set_input_delay {*}$clock_b -min 0 -add_delay $scan_b_inputs
set_output_delay {*}$clock_b -max $test_chain_budget -add_delay $scan_b_outputs
set_output_delay {*}$clock_b -min 0 -add_delay $scan_b_outputs
