source flow/tile/config.tcl
source flow/common/read_design.tcl
set_thread_count $thread_count

read_stage floorplan

proc snap_to_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# BOND LANES ON THE NOTCH EDGES
# Lane j holds bond_tx[2j], bond_tx[2j+1], bond_rx[2j], bond_rx[2j+1] in that order. Lanes
# run from the outer corner (W, H/2) to the inner corner (W/2, H/2), then up to (W/2, H).
# They are spread over the stretch that the PHY's sides face, so that every bond wire
# crosses the clearance straight. The pin shapes lie inside the die, against the edge.
set pin_length 0.24
set horizontal_start [expr {$notch_x + $phy_clearance + $phy_width}]
set horizontal_step [expr {$phy_width / $horizontal_notch_lanes}]
set vertical_start [expr {$notch_y + $phy_clearance}]
set vertical_step [expr {$phy_height / ($bond_lanes - $horizontal_notch_lanes)}]

for {set lane 0} {$lane < $bond_lanes} {incr lane} {
  set bits [list bond_tx\[[expr {2 * $lane}]\] bond_tx\[[expr {2 * $lane + 1}]\] \
                 bond_rx\[[expr {2 * $lane}]\] bond_rx\[[expr {2 * $lane + 1}]\]]
  for {set bit 0} {$bit < 4} {incr bit} {
    if {$lane < $horizontal_notch_lanes} {
      set along [expr {$horizontal_start - ($lane + ($bit + 0.5) / 4.0) * $horizontal_step}]
      set x [snap_to_track $along 0.012 0.048]
      place_pin -pin_name [lindex $bits $bit] -layer $pin_layer_vertical \
        -location [list $x [expr {$notch_y - $pin_length / 2.0}]] -pin_size [list 0.024 $pin_length]
    } else {
      set slot [expr {$lane - $horizontal_notch_lanes + ($bit + 0.5) / 4.0}]
      set y [snap_to_track [expr {$vertical_start + $slot * $vertical_step}] 0.012 0.048]
      place_pin -pin_name [lindex $bits $bit] -layer $pin_layer_horizontal \
        -location [list [expr {$notch_x - $pin_length / 2.0}] $y] -pin_size [list $pin_length 0.024]
    }
  }
}

# SCAN PORTS ON THE LEFT EDGE
# Chains k and k+8 serve the same horizontal band of the tile, bottom to top, and enter
# and leave beside each other at the band's height.
set band_height [expr {$die_height / $scan_chains_per_group}]
for {set band 0} {$band < $scan_chains_per_group} {incr band} {
  set base [expr {$band * $band_height + $band_height / 2.0}]
  set chains [list $band [expr {$band + $scan_chains_per_group}]]
  set offset -0.48
  foreach chain $chains {
    foreach port {scan_in scan_out} {
      set y [snap_to_track [expr {$base + $offset}] 0.012 0.048]
      place_pin -pin_name $port\[$chain\] -layer $pin_layer_horizontal \
        -location [list [expr {$pin_length / 2.0}] $y] -pin_size [list $pin_length 0.024]
      set offset [expr {$offset + 0.24}]
    }
  }
}

# FABRIC PORTS ON THE BOTTOM EDGE
# The write stream takes the left half and the read stream the right half.
set bottom_middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region bottom:[expr {$pin_edge_clearance}]-[expr {$bottom_middle - 0.5}] \
  -pin_names [get_ports {fab_wr_*}]
set_io_pin_constraint -region bottom:[expr {$bottom_middle + 0.5}]-[expr {$die_width - $pin_edge_clearance}] \
  -pin_names [get_ports {fab_rd_*}]

# CLOCKS, RESET, TEST AND CONFIGURATION ON THE LEFT EDGE
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {clk rst_n scan_clk_a scan_clk_b test_mode scan_en cfg_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_edge_clearance -min_distance 2 -min_distance_in_tracks

save_stage pins
