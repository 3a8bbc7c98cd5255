# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT GROUPS
set clock_ports [get_ports {core_clk apb_clk test_clk}]
set reset_ports [get_ports {core_rst_n apb_rst_n}]
set static_inputs [get_ports {test_mode scan_en}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set fabric_inputs [get_ports {fab_wr_valid* fab_wr_data* fab_wr_cmd* fab_rd_ready*}]
set fabric_outputs [get_ports {fab_wr_ready* fab_rd_valid* fab_rd_data* fab_rd_cmd*}]
set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]

# Bit names of part of a packed port
proc port_bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# In the test modes the spine registers of channels 2g and 2g + 1 run on scan_ph(g).
foreach phase {0 1 2 3} {
  set inputs {}
  set outputs {}
  foreach channel [list [expr {2 * $phase}] [expr {2 * $phase + 1}]] {
    lappend inputs "fab_wr_valid\[$channel\]" "fab_rd_ready\[$channel\]"
    lappend inputs {*}[port_bits fab_wr_data [expr {224 * $channel}] 224]
    lappend inputs {*}[port_bits fab_wr_cmd [expr {16 * $channel}] 16]
    lappend outputs "fab_wr_ready\[$channel\]" "fab_rd_valid\[$channel\]"
    lappend outputs {*}[port_bits fab_rd_data [expr {224 * $channel}] 224]
    lappend outputs {*}[port_bits fab_rd_cmd [expr {16 * $channel}] 16]
  }
  set fabric_inputs_on($phase) [get_ports $inputs]
  set fabric_outputs_on($phase) [get_ports $outputs]
}

# Tile t in row r = t / 4 and column c = t % 4 shifts chains 16t to 16t + 7 on scan_ph(p) and
# 16t + 8 to 16t + 15 on scan_ph(p + 2), with p = (r + c) % 2. The top's chains 128 + 2g and
# 129 + 2g shift on scan_ph(g).
foreach phase {0 1 2 3} {
  set chain_bits($phase) [list [expr {128 + 2 * $phase}] [expr {129 + 2 * $phase}]]
}
for {set tile 0} {$tile < 8} {incr tile} {
  set phase [expr {($tile / 4 + $tile % 4) % 2}]
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend chain_bits($phase) [expr {16 * $tile + $chain}]
    lappend chain_bits([expr {$phase + 2}]) [expr {16 * $tile + $chain + 8}]
  }
}
foreach phase {0 1 2 3} {
  set chain_inputs_on($phase) [get_ports [lmap bit $chain_bits($phase) {format {scan_in[%d]} $bit}]]
  set chain_outputs_on($phase) [get_ports [lmap bit $chain_bits($phase) {format {scan_out[%d]} $bit}]]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $reset_ports $static_inputs $apb_inputs $fabric_inputs $chain_inputs]
set_load 5 [concat $apb_outputs $fabric_outputs $chain_outputs]

# The timing views are written from a session that sets views_without_clock_drivers, because a
# driving cell on a clock port would be counted into every arc of the view.
if {![info exists views_without_clock_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_ports
}

# ASYNCHRONOUS RESETS
# core_rst_n and apb_rst_n are asynchronous and reach only the clear pins of their reset
# synchronizers. Each path is bounded by one period of the synchronizer's functional clock with
# the tree latencies left out, and removal is not checked, since the second stage takes up the release.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from $reset_ports

# PORT BUDGETS
# Each is the share of a path that lies outside the die, in ps from the launching edge.
set fabric_budget 415                   ;# functional, from the specification
set apb_budget 2250                     ;# functional, from the specification

# The tester takes 40% of the 5 ns phase period at every port in the test modes.
set test_budget 2000

# PORT BUDGET HELPER
source /opt/signoff/sdc.tcl
