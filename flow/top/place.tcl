source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/scan_stitch.tcl
source flow/common/reports.tcl
source flow/top/checks.tcl
set_thread_count $thread_count

read_stage pdn
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
# The tool's settings come last, since wire settings given after them replace the extraction
# rules that its estimates read. Those of placement take place_effort and place_area_per_period.
set tool_stage place
apply_tool_setup

# CONFIGURATION PIPES
# The way from the control column to tile t runs from the middle of the column down or up to its
# strip, along the strip and up or down the channel to the tile's configuration pins (for the
# tiles beside the column, straight along the column). Spot s of N lies s / (N + 1) of the way
# along, and a spot that falls in a channel, which holds no cells, takes the end of the strip.
# Request stage s takes spot s and response stage r spot N + 1 - r, but the last response stage
# takes spot 0, with the channel's request registers of the control column, so that the response
# multiplexer and the request decoder stay short. Regions of one strip or half column are moved
# apart from the start outwards.
set block [ord::get_db_block]
set column_left $core_margin_x
set column_right [expr {$tile_x(0) - $macro_halo}]
set column_x [expr {($column_left + $column_right) / 2.0}]
set start_y [expr {$die_height / 2.0}]
set strip_bottom(0) $core_margin_y
set strip_top(0) [expr {$tile_row_y(0) - $macro_halo}]
set strip_bottom(1) [expr {$tile_row_y(1) + $tile_height + $macro_halo}]
set strip_top(1) [expr {$die_height - $core_margin_y}]
set half [expr {$pipe_region_length / 2.0}]

proc pin_centre_y {inst pattern} {
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set total [expr {$total + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [ord::dbu_to_microns [expr {round($total / $count)}]]
}

# Each spot as {area distance channel spot}, the distance counted from the start of its area
set spots {}
for {set channel 0} {$channel < 8} {incr channel} {
  set row [expr {$channel / 4}]
  set column [expr {$channel % 4}]
  set strip_y [expr {($strip_bottom($row) + $strip_top($row)) / 2.0}]
  set pin_y [pin_centre_y [$block findInst u_tile$channel] cfg_*]
  if {$column == 0} {
    set legs [list [expr {abs($pin_y - $start_y)}] 0.0 0.0]
  } else {
    set legs [list [expr {abs($strip_y - $start_y)}] [expr {$tile_x($column) - $column_x}] \
                [expr {abs($pin_y - $strip_y)}]]
  }
  set length [tcl::mathop::+ {*}$legs]
  for {set spot 0} {$spot <= $pipe_stages} {incr spot} {
    set along [expr {$spot * $length / ($pipe_stages + 1)}]
    if {$along <= [lindex $legs 0]} {
      lappend spots [list column$row $along $channel $spot]
    } else {
      set end [expr {$tile_x($column) - $macro_halo - $half - $column_right}]
      lappend spots [list strip$row [expr {min($along - [lindex $legs 0], $end)}] $channel $spot]
    }
  }
}

set boxes {}
foreach area {column0 column1 strip0 strip1} {
  set row [string index $area end]
  set limit [expr {-$pipe_region_gap / 2.0}]
  foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $spots $area]] {
    lassign $entry area distance channel spot
    set near [expr {max($distance - $half, $limit + $pipe_region_gap)}]
    set limit [expr {$near + $pipe_region_length}]
    if {$area eq "column0"} {
      set box [list $column_left [snap_up [expr {$start_y - $limit}] $row_height $core_margin_y] \
                 $column_right [snap_up [expr {$start_y - $near}] $row_height $core_margin_y]]
    } elseif {$area eq "column1"} {
      set box [list $column_left [snap_up [expr {$start_y + $near}] $row_height $core_margin_y] \
                 $column_right [snap_up [expr {$start_y + $limit}] $row_height $core_margin_y]]
    } else {
      set box [list [snap_up [expr {$column_right + $near}] $site_width $core_margin_x] $strip_bottom($row) \
                 [snap_up [expr {$column_right + $limit}] $site_width $core_margin_x] $strip_top($row)]
    }
    lappend boxes $channel $spot $box
  }
}

set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_cfg_pipe(\d)\.g_hop\\?\[(\d)\\?\]\.(.*)$} $name -> channel stage rest]} {
    if {[regexp {^(rvalid_q|rdata_q|event_q|u_rdata_gate)} $rest]} {
      set stage [expr {$stage == $pipe_stages ? 0 : $pipe_stages + 1 - $stage}]
    }
    dict lappend members $channel,$stage $inst
  } elseif {[regexp {^u_cfg_master\.(?:g_port\\?\[(\d)\\?\]\.|cfg_(?:valid|write)\\?\[(\d)\\?\])} $name -> port flop]} {
    dict lappend members "$port$flop,0" $inst
  }
}
foreach {channel spot box} $boxes {
  set region [odb::dbRegion_create $block pipe${channel}_$spot]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  foreach inst [dict get $members $channel,$spot] {
    $region addInst $inst
  }
  puts [format "pipe region %s: %d cells in %s" [$region getName] [llength [dict get $members $channel,$spot]] $box]
}

# PHY CLOCK MULTIPLEXERS
# The clock multiplexer of the PHYs of column c (tiles c and c + 4) goes to that column's window
# in the gap between the rows.
for {set column 0} {$column < $tile_columns} {incr column} {
  lassign [phy_clock_window $column] left right
  set region [odb::dbRegion_create $block phy_clock$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $left [expr {$tile_row_y(0) + $tile_height + $macro_halo}] \
                                            $right [expr {$tile_row_y(1) - $macro_halo}]] {ord::microns_to_dbu $value}]
  set count 0
  foreach tile [list $column [expr {$column + $tile_columns}]] {
    foreach inst [$block getInsts] {
      if {[string match "u_phy_clk_mux$tile.*" [$inst getName]]} {
        $region addInst $inst
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no clock multiplexer cells of the PHYs of column $column"
  }
  puts "phy clock region $column: $count cells"
}

# FIRST GLOBAL PLACEMENT
global_placement -density $place_density {*}[tool_options global_placement]

# SCAN CHAINS
# Every scan flop joins the group of the clock mux that its clock comes from, and each group is
# cut into two chains by location, both ends of a chain at the left of its group's area.
stitch_scan_chains $scan_chains_per_group $scan_groups $scan_first_chain

# FINAL GLOBAL PLACEMENT
global_placement -skip_initial_place -timing_driven -density $place_density {*}[tool_options global_placement]
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

# PORT BUFFERS
# Sign-off asks for a buffer at every switching port.
buffer_ports
repair_design {*}[tool_options repair_design]

# DETAILED PLACEMENT AND SETUP REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect

# PLACEMENT CHECK
check_top_placement $build_dir/place

# TIMING
estimate_parasitics -placement
report_placed_timing $build_dir/place flow
save_stage place
write_verilog $build_dir/place/$design.v

# CHECKS
check_supplies
check_constrained $build_dir/place/unconstrained.rpt
