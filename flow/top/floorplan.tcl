source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/scan_swap.tcl
set_thread_count $thread_count

read_netlist

# DIE
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# TILES AND PHYS
# Each PHY sits inside its tile's bounding box, in the notch, so the two overlap by design.
set block [ord::get_db_block]
set tiles {}
set phys {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master && [regexp {^u_tile([0-7])$} [$inst getName] -> tile]} {
    dict set tiles $tile [$inst getName]
  } elseif {$master eq $phy_master && [regexp {^u_phy([0-7])$} [$inst getName] -> tile]} {
    dict set phys $tile [$inst getName]
  }
}
if {[dict size $tiles] != 8 || [dict size $phys] != 8} {
  error "expected 8 tiles and 8 PHYs, found [dict size $tiles] and [dict size $phys]"
}

foreach tile [lsort -integer [dict keys $tiles]] {
  lassign [tile_place $tile] x y orientation
  place_macro -macro_name [dict get $tiles $tile] -location [list $x $y] -orientation $orientation -exact
  lassign [phy_place $tile] x y orientation
  place_macro -macro_name [dict get $phys $tile] -location [list $x $y] -orientation $orientation -exact -allow_overlap
}
foreach inst [concat [dict values $tiles] [dict values $phys]] {
  [$block findInst $inst] setPlacementStatus FIRM
  set box [[$block findInst $inst] getBBox]
  puts [format "macro %-8s %-3s at %9.3f %9.3f to %9.3f %9.3f" $inst [[$block findInst $inst] getOrient] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# KEEP-OUTS
# Each tile's bounding box and a halo around it, which covers its notch with the PHY, and the
# channels between the tiles of a row. The channels are kept hard and without rows (see the taps
# below), because the detailed placer ignores soft keep-outs and legalized the configuration
# registers of the far tiles into them, beside the tiles' left-edge pins. The gap between the
# rows keeps its rows: the PHYs' clock pins face it, and the clock tree reaches them along it.
set row_top(0) [expr {$tile_row_y(0) + $tile_height}]
set row_top(1) [expr {$tile_row_y(1) + $tile_height}]
foreach tile [lsort -integer [dict keys $tiles]] {
  lassign [tile_place $tile] x y
  create_blockage -region [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
                             [expr {$x + $tile_width + $macro_halo}] [expr {$y + $tile_height + $macro_halo}]]
}
for {set column 1} {$column < $tile_columns} {incr column} {
  set left [expr {$tile_x([expr {$column - 1}]) + $tile_width + $macro_halo}]
  set right [expr {$tile_x($column) - $macro_halo}]
  foreach row {0 1} {
    create_blockage -region [list $left [expr {$tile_row_y($row) - $macro_halo}] $right [expr {$row_top($row) + $macro_halo}]]
  }
}

# The gap has no rows from the control column to the first PHY clock window. With them, it took
# 900 cells of the column, and the wires from them overflowed the column's corner.
lassign [lmap value [list [expr {$tile_x(0) - $macro_halo}] [lindex [phy_clock_window 0] 0]] {
  ord::microns_to_dbu $value
}] gap_left gap_right
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set y [lindex $origin 1]
  if {$y < [ord::microns_to_dbu [expr {$row_top(0) + $macro_halo}]] || $y >= [ord::microns_to_dbu [expr {$tile_row_y(1) - $macro_halo}]]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set left [lindex $origin 0]
  set right [expr {$left + [$row getSiteCount] * $site_width}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  set cut_left [expr {$left + (($gap_left - $left) / $site_width) * $site_width}]
  set cut_right [expr {$left + (($gap_right - $left + $site_width - 1) / $site_width) * $site_width}]
  odb::dbRow_create $block ${name}_column $site $left $y $orientation HORIZONTAL \
    [expr {($cut_left - $left) / $site_width}] $site_width
  odb::dbRow_create $block ${name}_gap $site $cut_right $y $orientation HORIZONTAL \
    [expr {($right - $cut_right) / $site_width}] $site_width
}

# SCAN FLOPS
# The pattern takes the synchronizer stages (.stage_meta, .stage_out) and the Johnson counter
# (.johnson), which stay out of the chains. The swap also counts the PHYs, which are blocks, as
# flops without a scan twin, so its error stands only when a standard cell is left unswapped.
if {[catch {swap_scan_flops $scan_exclude_pattern} message]} {
  set unswapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]
        && ![string match -nocase $scan_exclude_pattern [$inst getName]]} {
      lappend unswapped [$inst getName]
    }
  }
  if {[llength $unswapped] > 0} {
    error $message
  }
  puts "scan swap: only the blocks are left as they were"
}

# The macros' Liberty is read only now, because the swap takes every cell with registers for a flop.
foreach lib $macro_liberty_files {
  read_liberty $lib
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

report_design_area
save_stage floorplan
