source [file join [file dirname [info script]] sanidine_lrc_common.sdc]

# CLOCKS
create_clock -name test_clk -period 1250 [get_ports test_clk]

# The Johnson counter on test_clk divides it by four. The phases are defined on the buffers and
# inverters after its two flops, so that the tree builder sees a plain clock source there.
# scan_ph2 and scan_ph3 come through the inverters and rise where the flops fall, on the third
# and fourth test_clk edge of each period.
create_generated_clock -name scan_ph0 -source [get_ports test_clk] -edges {1 5 9} [get_pins u_phase_gen.u_ph0_buf.u_cell/Y]
create_generated_clock -name scan_ph1 -source [get_ports test_clk] -edges {3 7 11} [get_pins u_phase_gen.u_ph1_buf.u_cell/Y]
create_generated_clock -name scan_ph2 -source [get_ports test_clk] -edges {5 9 13} [get_pins u_phase_gen.u_ph2_inv.u_cell/Y]
create_generated_clock -name scan_ph3 -source [get_ports test_clk] -edges {7 11 15} [get_pins u_phase_gen.u_ph3_inv.u_cell/Y]
set test_clocks [get_clocks {test_clk scan_ph0 scan_ph1 scan_ph2 scan_ph3}]
set_clock_uncertainty -setup 150 $test_clocks
set_clock_uncertainty -hold 8 $test_clocks

# MODE
# test_mode and scan_en change only while the clocks are stopped, so each is constant through a
# mode. Here the clock muxes pass the scan phases and the scan flops take their functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core_clk and apb_clk are stopped in the test modes, as the test protocol requires.
set_case_analysis 0 [get_ports {core_clk apb_clk}]

# FABRIC, APB AND SCAN CHAIN ENDS
foreach phase {0 1 2 3} {
  set on_phase [at_mean_arrival scan_ph$phase]
  set_input_delay {*}$on_phase -max $test_budget $fabric_inputs_on($phase)
  set_input_delay {*}$on_phase -min 0 $fabric_inputs_on($phase)
  set_output_delay {*}$on_phase -max $test_budget $fabric_outputs_on($phase)
  set_output_delay {*}$on_phase -min 0 $fabric_outputs_on($phase)
  set_input_delay {*}$on_phase -max $test_budget $chain_inputs_on($phase)
  set_input_delay {*}$on_phase -min 0 $chain_inputs_on($phase)
  set_output_delay {*}$on_phase -max $test_budget $chain_outputs_on($phase)
  set_output_delay {*}$on_phase -min 0 $chain_outputs_on($phase)
}

# The APB flops join scan_ph0 in the test modes.
set phase_0 [at_mean_arrival scan_ph0]
set_input_delay {*}$phase_0 -max $test_budget $apb_inputs
set_input_delay {*}$phase_0 -min 0 $apb_inputs
set_output_delay {*}$phase_0 -max $test_budget $apb_outputs
set_output_delay {*}$phase_0 -min 0 $apb_outputs
