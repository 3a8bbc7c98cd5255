# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT GROUPS
set clock_ports [get_ports {clk scan_clk_a scan_clk_b}]
set static_inputs [get_ports {test_mode scan_en}]
set bond_inputs [get_ports bond_rx*]
set bond_outputs [get_ports bond_tx*]
set spine_inputs [get_ports {fab_wr_valid fab_wr_data* fab_wr_cmd* fab_rd_ready cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n}]
set spine_outputs [get_ports {fab_wr_ready fab_rd_valid fab_rd_data* fab_rd_cmd* cfg_rdata* cfg_rvalid cfg_event*}]

# Chains 0 to 7 belong to clock group A and chains 8 to 15 to group B.
set scan_a_inputs [get_ports [lmap chain {0 1 2 3 4 5 6 7} {format {scan_in[%d]} $chain}]]
set scan_a_outputs [get_ports [lmap chain {0 1 2 3 4 5 6 7} {format {scan_out[%d]} $chain}]]
set scan_b_inputs [get_ports [lmap chain {8 9 10 11 12 13 14 15} {format {scan_in[%d]} $chain}]]
set scan_b_outputs [get_ports [lmap chain {8 9 10 11 12 13 14 15} {format {scan_out[%d]} $chain}]]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $static_inputs $bond_inputs $spine_inputs $scan_a_inputs $scan_b_inputs]
set_load 3 $bond_outputs
set_load 5 [concat $spine_outputs $scan_a_outputs $scan_b_outputs]

# The timing views are written from a session that sets views_without_clock_drivers, because a
# driving cell on a clock port would be counted into every arc of the view.
if {![info exists views_without_clock_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_ports
}

# PORT BUDGETS
# Each is the share of a path that lies outside the tile, in ps from the launching edge.
set bond_budget 300                     ;# functional, from the specification

# The top's skid buffers, configuration master and reset synchronizer are registers that reach the
# tile through a 12 um channel or the spine strip. They take 40% of the period outside the tile,
# so the tile keeps the other 500 ps, less the uncertainty, for its first or last stage.
set spine_budget 333

# In the test modes the PHY registers on the tile's phase A. Receive data is launched and taken on
# A and leaves the PHY side 40% of the period. Transmit data leaves group B at 2.5 ns for the next
# A edge, and 40% of that 2.5 ns window is left to the PHY side.
set test_receive_budget 2000
set test_transmit_budget 1000

# At the top a spine register can run on any of the four phases, so it can be a quarter period
# (1.25 ns) from group A or group B, and the tile's registers of both groups meet these ports. The
# delay is set from both group clocks, 2.5 ns apart, at 1.75 ns: the tightest path into or out of
# either group then keeps 2.5 - 1.75 = 0.75 ns in the tile, 60% of that quarter period.
set test_spine_budget 1750

# Each chain end meets a top port on its own phase, which keeps 40% of the period.
set test_chain_budget 2000

# PORT BUDGET HELPER
source /opt/signoff/sdc.tcl
