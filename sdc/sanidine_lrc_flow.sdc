source [file join [file dirname [info script]] sanidine_lrc_common.sdc]

# CLOCKS
# Synthesis and layout see the clocks of every mode at once, with test_mode and scan_en free, so
# that the shift and capture paths are repaired for hold along with the functional ones.
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
create_clock -name test_clk -period 1250 [get_ports test_clk]

# The Johnson counter on test_clk divides it by four. The phases are defined on the buffers and
# inverters after its two flops, so that the tree builder sees a plain clock source there.
# scan_ph2 and scan_ph3 come through the inverters and rise where the flops fall, on the third
# and fourth test_clk edge of each period.
create_generated_clock -name scan_ph0 -source [get_ports test_clk] -edges {1 5 9} [get_pins u_phase_gen.u_ph0_buf.u_cell/Y]
create_generated_clock -name scan_ph1 -source [get_ports test_clk] -edges {3 7 11} [get_pins u_phase_gen.u_ph1_buf.u_cell/Y]
create_generated_clock -name scan_ph2 -source [get_ports test_clk] -edges {5 9 13} [get_pins u_phase_gen.u_ph2_inv.u_cell/Y]
create_generated_clock -name scan_ph3 -source [get_ports test_clk] -edges {7 11 15} [get_pins u_phase_gen.u_ph3_inv.u_cell/Y]

set functional_clocks [get_clocks {core_clk apb_clk}]
set test_clocks [get_clocks {test_clk scan_ph0 scan_ph1 scan_ph2 scan_ph3}]
set_clock_uncertainty -setup 25 $functional_clocks
set_clock_uncertainty -setup 150 $test_clocks
set_clock_uncertainty -hold 8 [concat $functional_clocks $test_clocks]

# The clock muxes pass either the functional clocks or the scan phases, and the functional clocks
# are stopped whenever test_clk runs, so no path goes between the two sets.
set_clock_groups -logically_exclusive -group $functional_clocks -group $test_clocks

# APB AND CORE CROSSINGS
# apb_clk and core_clk are asynchronous. The request and acknowledge toggles, the released resets
# and the interrupt cross through two-flop synchronizers, and the address, data and response words
# are held until the synchronized toggle loads them. Each path is bounded by one period of the
# clock that takes it, with the tree latencies left out, and hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# STATIC INPUTS
# test_mode and scan_en change only while the clocks are stopped. They start on core_clk and on
# test_clk, which alone clocks the phase counter, so that their ends count as constrained. Half a
# test period bounds their buffer trees in place of the clocks, and no hold is checked on them.
set_input_delay 0 -clock core_clk $static_inputs
set_input_delay 0 -clock test_clk -add_delay $static_inputs
set_max_delay 2500 -from $static_inputs
set_false_path -hold -from $static_inputs

# RESETS
# The common part bounds both resets as in the modes. Here the ports also start on the clock of
# their synchronizer, so that the clear pins count as constrained.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]

# FABRIC AND APB
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
set_input_delay {*}$core -max $fabric_budget $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max $fabric_budget $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs
set_input_delay {*}$apb -max $apb_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TEST MODES
# The chain ends are timed on their phases alone, as the functional mode only bounds them.
foreach phase {0 1 2 3} {
  set on_phase [at_mean_arrival scan_ph$phase]
  set_input_delay {*}$on_phase -max $test_budget -add_delay $fabric_inputs_on($phase)
  set_input_delay {*}$on_phase -min 0 -add_delay $fabric_inputs_on($phase)
  set_output_delay {*}$on_phase -max $test_budget -add_delay $fabric_outputs_on($phase)
  set_output_delay {*}$on_phase -min 0 -add_delay $fabric_outputs_on($phase)
  set_input_delay {*}$on_phase -max $test_budget -add_delay $chain_inputs_on($phase)
  set_input_delay {*}$on_phase -min 0 -add_delay $chain_inputs_on($phase)
  set_output_delay {*}$on_phase -max $test_budget -add_delay $chain_outputs_on($phase)
  set_output_delay {*}$on_phase -min 0 -add_delay $chain_outputs_on($phase)
}
set phase_0 [at_mean_arrival scan_ph0]
set_input_delay {*}$phase_0 -max $test_budget -add_delay $apb_inputs
set_input_delay {*}$phase_0 -min 0 -add_delay $apb_inputs
set_output_delay {*}$phase_0 -max $test_budget -add_delay $apb_outputs
set_output_delay {*}$phase_0 -min 0 -add_delay $apb_outputs
