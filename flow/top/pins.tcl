source flow/top/config.tcl
source flow/common/read_design.tcl
set_thread_count $thread_count

read_stage floorplan

proc channel_ports {stream channel} {
  set names [list fab_${stream}_valid\[$channel\] fab_${stream}_ready\[$channel\]]
  for {set bit [expr {224 * $channel}]} {$bit < 224 * ($channel + 1)} {incr bit} {
    lappend names fab_${stream}_data\[$bit\]
  }
  for {set bit [expr {16 * $channel}]} {$bit < 16 * ($channel + 1)} {incr bit} {
    lappend names fab_${stream}_cmd\[$bit\]
  }
  return [get_ports $names]
}

# FABRIC PORTS BESIDE THEIR TILES
# Channel c has its ports on the die edge next to its tile's fabric pins: the write stream
# under the tile's left half and the read stream under its right half, as in the tile.
for {set channel 0} {$channel < 8} {incr channel} {
  set edge [expr {$channel < 4 ? "bottom" : "top"}]
  set left $tile_x([expr {$channel % 4}])
  set middle [expr {$left + $tile_width / 2.0}]
  set right [expr {$left + $tile_width}]
  set_io_pin_constraint -region $edge:[expr {$left + $pin_edge_clearance}]-[expr {$middle - 0.5}] \
    -pin_names [channel_ports wr $channel]
  set_io_pin_constraint -region $edge:[expr {$middle + 0.5}]-[expr {$right - $pin_edge_clearance}] \
    -pin_names [channel_ports rd $channel]
}

# APB, CLOCKS, RESETS, TEST AND SCAN ON THE LEFT EDGE
set_io_pin_constraint -region left:* -pin_names [get_ports {apb_* irq core_clk core_rst_n apb_clk apb_rst_n
  test_clk test_mode scan_en scan_in* scan_out*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_edge_clearance -min_distance 2 -min_distance_in_tracks

save_stage pins
