source [file join [file dirname [info script]] sanidine_lrc_common.sdc]

# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# MODE
# test_mode and scan_en change only while the clocks are stopped, so each is constant through a
# mode. Here the clock muxes pass core_clk and apb_clk and the scan flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# test_clk is stopped in the functional mode, as the test protocol requires, and the phase counter
# is held cleared while test_mode is low. Its outputs stand at 0, so the four phases and the tiles'
# scan clock pins stand still.
set_case_analysis 0 [get_ports test_clk]
set_case_analysis 0 [get_pins {u_phase_gen.u_ph0_buf.u_cell/A u_phase_gen.u_ph1_buf.u_cell/A}]
set_case_analysis 0 [get_pins {u_phase_gen.u_ph2_inv.u_cell/A u_phase_gen.u_ph3_inv.u_cell/A}]

# APB AND CORE CROSSINGS
# apb_clk and core_clk are asynchronous. The request and acknowledge toggles, the released resets
# and the interrupt cross through two-flop synchronizers, and the address, data and response words
# are held until the synchronized toggle loads them. Each path is bounded by one period of the
# clock that takes it, with the tree latencies left out, and hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# FABRIC
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
set_input_delay {*}$core -max $fabric_budget $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max $fabric_budget $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# APB
set_input_delay {*}$apb -max $apb_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN CHAIN ENDS
# With scan_en held at 0 no scan flop takes its scan input, and the tester neither drives scan_in
# nor samples scan_out in this mode. The chain ends are therefore quasi-static ports, bounded by
# one period of the scan phases, at which they do carry data, with the tree latencies left out,
# and hold is not checked.
set_max_delay 5000 -ignore_clock_latency -from $chain_inputs
set_max_delay 5000 -ignore_clock_latency -to $chain_outputs
set_false_path -hold -from $chain_inputs
set_false_path -hold -to $chain_outputs
