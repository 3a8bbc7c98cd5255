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

# FIRST GLOBAL PLACEMENT
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
# Every scan flop joins the group of the clock mux that its clock comes from, and each group is
# cut into two chains by location, both ends of a chain at the left of its group's area.
set block [ord::get_db_block]
set members [dict create]
foreach group $scan_groups {
  dict set members $group {}
}
set orphans {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set group [clock_group [[$inst findITerm CLK] getNet]]
  if {$group eq ""} {
    lappend orphans [$inst getName]
    continue
  }
  dict lappend members $group $inst
}
if {[llength $orphans] > 0} {
  error "scan stitch: [llength $orphans] scan flops reach no group's clock mux, first: [lindex $orphans 0]"
}

set scan_enable [$block findNet scan_en]
set chain $scan_first_chain
foreach group $scan_groups {
  foreach order [order_chains [dict get $members $group] $scan_chains_per_group] {
    set previous [$block findNet scan_in\[$chain\]]
    foreach inst $order {
      foreach pin {SI SE} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm scan_out\[$chain\]]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
      $port disconnect
      remove_dead_drivers $old_net
    }
    $port connect $previous
    puts [format "scan stitch: chain %3d, group %s, %d flops" $chain $group [llength $order]]
    incr chain
  }
}

# FINAL GLOBAL PLACEMENT
global_placement -skip_initial_place -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

repair_design -case_ports

# DETAILED PLACEMENT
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
