source flow/top/config.tcl
source flow/common/read_design.tcl
set_thread_count $thread_count

read_stage pins
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH UNDER THE BUMPS
# A VDD and a VSS strap pass 1.5 um either side of every bump centre (25 + 50i, 25 + 50j), so a
# bump of either net has a strap of its own under its pad. pdngen counts offsets from the core's
# corner to a strap's centre.
proc mesh_offset {core_start} {
  set centre [expr {fmod($::bump_offset - $::mesh_pair_offset, $::mesh_strap_pitch)}]
  return [expr {round(($centre - $core_start) * 1000.0) / 1000.0}]
}
set mesh_spacing [expr {2 * $mesh_pair_offset - $mesh_strap_width}]
set m7_spacing [expr {$m7_strap_pitch / 2.0 - $m7_strap_width}]

# CORE GRID
# Rails and the M5 and M6 straps serve the top's own rows in the strips and the column. The M7
# straps cross the tiles and the mesh covers the whole die. pdngen leaves out
# every layer that a macro uses within its outline.
define_pdn_grid -name top_grid -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top_grid -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top_grid -layer M7 -width $m7_strap_width -spacing $m7_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top_grid -layer M8 -width $mesh_strap_width -spacing $mesh_spacing \
  -pitch $mesh_strap_pitch -offset [mesh_offset $core_margin_y]
add_pdn_stripe -grid top_grid -layer M9 -width $mesh_strap_width -spacing $mesh_spacing \
  -pitch $mesh_strap_pitch -offset [mesh_offset $core_margin_x]
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACROS
# The tiles' supply pins are M6 straps, reached from the M7 straps above them. The PHYs' are
# M7 straps, reached from the M8 mesh. The core grid keeps out of the clearance between a PHY
# and its notch edges, where straps cut at both edges left slivers whose vias broke the V6
# spacing.
# The core grid also keeps clear of the band under each tile's fabric edge, which is the
# tile's own bottom in both rows. Without the halo, an M6 VDD strap 0.18 um below the lower
# tiles drew the M5 straps up to the fabric pins. A pin above such a strap could only turn on
# M4 in that gap, where the router left spacing faults and a short. The halo ends a row short
# of the placement halo, clear of the rail on the edge of the nearest row.
set tile_pin_halo [expr {$macro_halo - $row_height}]
define_pdn_grid -macro -name tile_grid -cells $tile_master -voltage_domains CORE -halo [list 0 $tile_pin_halo 0 0]
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
define_pdn_grid -macro -name phy_grid -cells $phy_master -voltage_domains CORE -halo $phy_clearance
add_pdn_connect -grid phy_grid -layers {M7 M8}

pdngen

# BUMP COLUMNS
# VDD and VSS bumps alternate along every bump column (VDD where column + row is even, counted
# from the die's lower left), so no continuous strap can lie under all the bumps of one column. The pair of M9 straps that pdngen draws beside a column (VDD 1.5 um to
# its left, VSS to its right) is replaced by one strap on the column itself, cut halfway between
# bumps, each piece on its bump's net and joined to that net's M8 straps below it. Every bump
# centre then lies on a strap of its own net.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set half_width [ord::microns_to_dbu [expr {$mesh_strap_width / 2.0}]]
set bump_gap [ord::microns_to_dbu 1.0]
set strap_via ""
set columns {}
for {set column 0} {$bump_offset + $column * $bump_pitch < $die_width} {incr column} {
  lappend columns [ord::microns_to_dbu [expr {$bump_offset + $column * $bump_pitch}]]
}
set rows {}
for {set row 0} {$bump_offset + $row * $bump_pitch < $die_height} {incr row} {
  lappend rows [ord::microns_to_dbu [expr {$bump_offset + $row * $bump_pitch}]]
}
set pair_offset [ord::microns_to_dbu $mesh_pair_offset]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set side [expr {$net_name eq "VDD" ? -1 : 1}]
  set beside {}
  foreach x $columns {
    lappend beside [expr {$x + $side * $pair_offset}]
  }
  set removed 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
          set strap_via $via
          if {[$sbox xCenter] in $beside} {
            odb::dbSBox_destroy $sbox
          }
        }
      } elseif {[$sbox getTechLayer] eq $m9 && [$sbox xCenter] in $beside} {
        set strap_bottom [$sbox yMin]
        set strap_top [$sbox yMax]
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m9 && ([$box xMin] + [$box xMax]) / 2 in $beside} {
        odb::dbBPin_destroy $bpin
        break
      }
    }
  }
  if {$removed != [llength $columns]} {
    error "bump columns: found $removed $net_name M9 straps beside [llength $columns] columns"
  }
}

# M8 straps of each net, by the centre line
foreach net_name {VDD VSS} {
  set m8_straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m8} {
        lappend m8_straps($net_name) [list [$sbox yCenter] [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}

foreach x $columns {
  set column [lsearch -exact $columns $x]
  foreach y $rows {
    set row [lsearch -exact $rows $y]
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set bottom [expr {$row == 0 ? $strap_bottom : $y - [ord::microns_to_dbu [expr {$bump_pitch / 2.0}]] + $bump_gap / 2}]
    set top [expr {$row == [llength $rows] - 1 ? $strap_top : $y + [ord::microns_to_dbu [expr {$bump_pitch / 2.0}]] - $bump_gap / 2}]
    odb::dbSBox_create $swire $m9 [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $top STRIPE
    set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $bpin $m9 [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $top
    $bpin setPlacementStatus FIRM
    set vias 0
    foreach strap $m8_straps($net_name) {
      lassign $strap centre left right
      if {$centre - $half_width >= $bottom && $centre + $half_width <= $top && $left <= $x - $half_width
          && $right >= $x + $half_width} {
        odb::dbSBox_create $swire $strap_via $x $centre STRIPE
        incr vias
      }
    }
    if {$vias == 0} {
      error "bump columns: the $net_name strap under the bump at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) meets no M8 strap"
    }
  }
}
puts "bump columns: [llength $columns] columns of [llength $rows] bumps on straps of their own nets"

# SOURCE LISTS
# The sign-off configuration feeds each net at points on its M9 wires: power_sources.toml has one
# point at each bump centre, and power_sources_pads.toml one at every via from M8 to M9 of the
# bump's net under its pad, which is closer to how a bump feeds the grid.
file mkdir $build_dir/pdn
set pad_half [ord::microns_to_dbu [expr {$bump_pad_size / 2.0}]]
foreach net_name {VDD VSS} {
  set strap_vias($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] eq $strap_via} {
        lappend strap_vias($net_name) [list [$sbox xCenter] [$sbox yCenter]]
      }
    }
  }
}
foreach {file pads} {power_sources.toml 0 power_sources_pads.toml 1} {
  set channel [open $build_dir/pdn/$file w]
  puts $channel "# Supply sources of the top, written by the power-grid stage of the layout flow"
  puts $channel "\[power\]"
  foreach net_name {VDD VSS} {
    set points {}
    foreach x $columns {
      set column [lsearch -exact $columns $x]
      foreach y $rows {
        set row [lsearch -exact $rows $y]
        if {(($column + $row) % 2 == 0) != ($net_name eq "VDD")} {
          continue
        }
        if {!$pads} {
          lappend points [list $x $y]
          continue
        }
        foreach via $strap_vias($net_name) {
          lassign $via via_x via_y
          if {abs($via_x - $x) <= $pad_half && abs($via_y - $y) <= $pad_half} {
            lappend points $via
          }
        }
      }
    }
    set entries [lmap point $points {
      format {["%s", %g, %g]} $supply_pin_layer {*}[lmap value $point {ord::dbu_to_microns $value}]
    }]
    puts $channel "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
  }
  close $channel
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
