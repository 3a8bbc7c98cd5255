source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/scan_stitch.tcl
source flow/common/reports.tcl
set_thread_count $thread_count

foreach lib $macro_liberty_files {
  read_liberty $lib
}
read_stage pdn
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers

# Area is cheap at the top, whose strips are mostly empty, so repair may buy time with it.
set_effort $place_effort
set_opt_config -area_per_period $place_area_per_period -close_reachable 1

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

# LONG WIRES
# The chain ends of the far tiles cross most of the die within the functional mode's port
# budget, so they are kept to M6 and M7, where a wire is about 40 % faster.
set chain_nets {}
for {set tile 0} {$tile < 8} {incr tile} {
  if {$tile % $tile_columns != 0} {
    lappend chain_nets {*}[get_nets -of_objects [get_pins [list u_tile$tile/scan_in* u_tile$tile/scan_out*]]]
  }
}
set_net_routing -layers $long_wire_layers $chain_nets

# FIRST GLOBAL PLACEMENT
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
# Every scan flop joins the group of the clock mux that its clock comes from, and each group is
# cut into two chains by location, both ends of a chain at the left of its group's area.
stitch_scan_chains $scan_chains_per_group $scan_groups $scan_first_chain

# FINAL GLOBAL PLACEMENT
global_placement -skip_initial_place -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

# PORT BUFFERS
# Sign-off asks for a buffer at every switching port.
buffer_ports
repair_design -case_ports

# DETAILED PLACEMENT AND SETUP REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect

# PLACEMENT CHECK
# The checker takes the outline of a macro for its area, so it reports every tile as overlapped
# by the PHY in its notch and names only the tile. Those eight reports are let through when the
# tile's own PHY is the one macro over its outline, and any other fault stops the stage.
file mkdir $build_dir/place
set placement_report $build_dir/place/placement.json
file delete $placement_report
set category ""
set faults {}
if {[catch {check_placement -verbose -report_file_name $placement_report}]} {
  set channel [open $placement_report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^"(\w+)": \{"description"} $line -> name]} {
      set category $name
    } elseif {[regexp {^\{"shape"} $line]} {
      set names [lmap {whole name} [regexp -all -inline {"name": "([^"]+)"} $line] {set name}]
      if {!($category eq "Macro_overlap_failures" && [regexp {^u_tile\d$} $names])} {
        lappend faults "$category: $names"
      }
    }
  }
  close $channel
}

set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
foreach tile_inst $macros {
  if {![regexp {^u_tile(\d)$} [$tile_inst getName] -> tile]} {
    continue
  }
  set tile_box [$tile_inst getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {$inst ne $tile_inst && [$box xMin] < [$tile_box xMax] && [$box xMax] > [$tile_box xMin]
        && [$box yMin] < [$tile_box yMax] && [$box yMax] > [$tile_box yMin] && [$inst getName] ne "u_phy$tile"} {
      lappend faults "[$inst getName] overlaps u_tile$tile"
    }
  }
}
if {[llength $faults] > 0} {
  puts [join [lrange $faults 0 9] \n]
  error "[llength $faults] placement faults besides the PHYs in their notches, see $placement_report"
}
puts "placement check: legal but for the eight PHYs in their tiles' notches"

# TIMING
estimate_parasitics -placement
report_placed_timing $build_dir/place flow
save_stage place
write_verilog $build_dir/place/$design.v

# CHECKS
check_supplies
check_constrained $build_dir/place/unconstrained.rpt
