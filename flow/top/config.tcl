set design sanidine_lrc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/sanidine_lrc"}]
set thread_count 8

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Size of a macro as its LEF gives it
proc lef_size {file macro} {
  set channel [open $file]
  set inside 0
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "MACRO"} {
      set inside [expr {[lindex $words 1] eq $macro}]
    } elseif {$inside && [lindex $words 0] eq "SIZE"} {
      close $channel
      return [list [lindex $words 1] [lindex $words 3]]
    }
  }
  close $channel
  error "no SIZE of $macro in $file"
}

# Inner corner of a macro's notch, from its obstructions on one layer: the right edge of the leg
# that reaches the top and the top edge of the leg that reaches the right side
proc lef_notch {file macro layer} {
  lassign [lef_size $file $macro] width height
  set channel [open $file]
  set inside 0
  set current ""
  set notch_x ""
  set notch_y ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {set inside [expr {[lindex $words 1] eq $macro}]}
      LAYER {set current [lindex $words 1]}
      RECT {
        if {$inside && $current eq $layer} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          if {$y2 >= $height - 1e-6 && ($notch_x eq "" || $x2 > $notch_x)} {
            set notch_x $x2
          }
          if {$x2 >= $width - 1e-6 && ($notch_y eq "" || $y2 > $notch_y)} {
            set notch_y $y2
          }
        }
      }
    }
  }
  close $channel
  if {$notch_x eq "" || $notch_y eq ""} {
    error "no $layer obstruction of $macro in $file reaches its top and its right side"
  }
  return [list $notch_x $notch_y]
}

proc snap_up {value pitch {offset 0.0}} {
  set steps [expr {ceil(($value - $offset) / $pitch - 1e-6)}]
  return [expr {round(($offset + $steps * $pitch) * 1000.0) / 1000.0}]
}

# INPUTS
set netlist [setting TOP_NETLIST build/sanidine_lrc/synth/sanidine_lrc.v]
set flow_sdc [setting TOP_SDC sdc/sanidine_lrc_flow.sdc]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set tile_lef [setting TOP_TILE_LEF build/lrc_tile/views/lrc_tile.lef]
set phy_lef views/bond_phy/bond_phy.lef
set macro_lefs [list $tile_lef $phy_lef]
set kit_cell_lef [lindex $cell_lefs 0]
lappend cell_lefs {*}$macro_lefs
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $family]
  }
}

# Until the tile flow writes its views the tile is a black box for timing.
set macro_liberty_files [list views/bond_phy/bond_phy_ss.lib]
set tile_liberty [setting TOP_TILE_LIB build/lrc_tile/views/lrc_tile_ss.lib]
if {[file exists $tile_liberty]} {
  lappend macro_liberty_files $tile_liberty
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# MACROS
set tile_master lrc_tile
set phy_master bond_phy
lassign [lef_size $tile_lef $tile_master] tile_width tile_height
lassign [lef_size $phy_lef $phy_master] phy_width phy_height
set tile_columns 4
set phy_clearance 2.5                   ;# from the PHY to both notch edges

# GRIDS
# A tile's pins lie on the M4 and M5 tracks (offset 0.012, pitch 0.048) of its own origin, so
# every tile origin is a multiple of 0.048 and a mirrored one puts its top edge 0.024 off that
# grid. Tiles in R0 also start on a multiple of the row height, which makes 2.16 um in y. The
# PHYs follow their tiles (see phy_place).
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set macro_grid_x 0.432                  ;# sites and M5 tracks
set macro_grid_y 2.16                   ;# rows and M4 tracks
set track_pitch 0.048

# REGIONS
# Cell areas of the kit, the scan flop and a 2:1 AND-OR mux
lassign [lef_size $kit_cell_lef SDFHx1_ASAP7_75t_R] width height
set flop_area [expr {$width * $height}]
lassign [lef_size $kit_cell_lef AO22x1_ASAP7_75t_R] width height
set mux_area [expr {$width * $height}]

# Spine strips: 16 skid buffers of 482 flops each, a mux on every bit of the main entry, half of
# them in each strip. The strip also carries the configuration, scan and clock wires of the
# three far tiles of its row (the tile's left-edge pins, 117 of them), on the M4 and M6 tracks
# with 60 % of them free for it. The strip takes the larger of the two heights.
set skid_flops 7712
set skid_muxes [expr {$skid_flops / 2}]
set region_utilization 0.55
set tile_side_wires 117
set wire_tracks_per_um [expr {0.6 * (1.0 / 0.048 + 1.0 / 0.064)}]
set strip_cell_area [expr {($skid_flops * $flop_area + $skid_muxes * $mux_area) / 2.0}]
set channel_nominal 11.0                ;# snapped up to the macro grid, at most 12 um
set tile_row_length [expr {$tile_columns * $tile_width + ($tile_columns - 1) * $channel_nominal}]
set strip_cell_height [expr {$strip_cell_area / $region_utilization / $tile_row_length}]
set strip_wire_height [expr {($tile_columns - 1) * $tile_side_wires / $wire_tracks_per_um}]
set strip_height [snap_up [expr {max($strip_cell_height, $strip_wire_height)}] $row_height]

# Control column: the 1,745 flops outside the spine (1,024 in the map table) and 330 um2 of
# gates, as the first synthesis gave them. Its wires to the far tiles of either row run up or
# down the column on the M3, M5 and M7 tracks before they turn into the strips.
set control_flops 1745
set control_gate_area 330.0
set column_cell_area [expr {$control_flops * $flop_area + $control_gate_area}]
set vertical_tracks_per_um [expr {0.6 * (1.0 / 0.036 + 1.0 / 0.048 + 1.0 / 0.064)}]
set column_wire_width [expr {($tile_columns - 1) * $tile_side_wires / $vertical_tracks_per_um}]

# Channels and margins
set row_gap_nominal 10.8                ;# between the rows, at most 12 um
set core_margin_x 0.432
set core_margin_y 0.54
set macro_halo 1.08                     ;# keep-out around every macro for pin access

# Rows beside a macro need 14 um of length to get a tap. Row pieces shorter than that are
# dropped, which empties the channels between the tiles. The gap between the tile rows keeps its
# rows.
set row_min_width 14.0

# DIE
# Lower strip, lower tile row (R0), the gap, upper tile row (MX), upper strip. The column is
# as high as the die.
set tile_row_y(0) [snap_up [expr {$core_margin_y + $strip_height}] $macro_grid_y]
set mirrored_top [snap_up [expr {$tile_row_y(0) + 2 * $tile_height + $row_gap_nominal - 0.024}] $track_pitch]
set tile_row_y(1) [expr {round(($mirrored_top + 0.024 - $tile_height) * 1000.0) / 1000.0}]
set row_gap [expr {round(($tile_row_y(1) - $tile_row_y(0) - $tile_height) * 1000.0) / 1000.0}]
set die_height [snap_up [expr {$tile_row_y(1) + $tile_height + $strip_height + $core_margin_y}] $row_height]
set column_height [expr {$die_height - 2 * $core_margin_y}]
set column_cell_width [expr {$column_cell_area / $region_utilization / $column_height}]
# At 15.3 um the column overflowed beside the gap (131%), with shorts that rerouting did not
# clear, so it has a floor of 20 um.
set column_min_width 20.0
set column_width [expr {max($column_cell_width, $column_wire_width, $row_min_width + 1.0, $column_min_width)}]

set tile_x(0) [snap_up [expr {$core_margin_x + $column_width + $macro_halo}] $macro_grid_x]
for {set column 1} {$column < $tile_columns} {incr column} {
  set tile_x($column) [snap_up [expr {$tile_x([expr {$column - 1}]) + $tile_width + $channel_nominal}] $macro_grid_x]
}
set channel_width [expr {round(($tile_x(1) - $tile_x(0) - $tile_width) * 1000.0) / 1000.0}]
set die_width [snap_up [expr {$tile_x(3) + $tile_width + $macro_halo + $core_margin_x}] $macro_grid_x]

# Tile t is in row t / 4 and column t % 4. Its notch is the corner of its bounding box that its
# M1 obstructions leave free, top right in R0 and bottom right after the mirror (MX). The PHY sits
# in the notch exactly phy_clearance from both notch edges: its pins are drawn to meet the tile's
# bond pins at that offset, so it is not snapped to any grid.
lassign [lef_notch $tile_lef $tile_master M1] notch_x notch_y
if {$phy_width + 2 * $phy_clearance > $tile_width - $notch_x + 1e-6
    || $phy_height + 2 * $phy_clearance > $tile_height - $notch_y + 1e-6} {
  error "the $phy_master ($phy_width x $phy_height) does not fit the notch of the $tile_master with $phy_clearance um"
}
set phy_offset_x [expr {$notch_x + $phy_clearance}]
set phy_offset_y(R0) [expr {$notch_y + $phy_clearance}]
set phy_offset_y(MX) [expr {$tile_height - $notch_y - $phy_clearance - $phy_height}]

# The PHY's clock pin is its corner at the inner notch corner, on the edge that faces the gap
# between the rows. The PHY clock multiplexers of a column go to a window of the gap centred on
# that corner.
set phy_clock_window_width 16.2

proc phy_clock_window {column} {
  set centre [expr {$::tile_x($column) + $::phy_offset_x}]
  set half [expr {$::phy_clock_window_width / 2.0}]
  return [list [snap_up [expr {$centre - $half}] $::site_width $::core_margin_x] \
               [snap_up [expr {$centre + $half}] $::site_width $::core_margin_x]]
}

proc tile_place {tile} {
  set row [expr {$tile / 4}]
  set column [expr {$tile % 4}]
  return [list $::tile_x($column) $::tile_row_y($row) [expr {$row ? "MX" : "R0"}]]
}

proc phy_place {tile} {
  lassign [tile_place $tile] x y orientation
  set phy_x [expr {round(($x + $::phy_offset_x) * 1000.0) / 1000.0}]
  set phy_y [expr {round(($y + $::phy_offset_y($orientation)) * 1000.0) / 1000.0}]
  return [list $phy_x $phy_y $orientation]
}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
# Fabric pins of channel c go on the die edge below (c < 4) or above its tile, within the
# tile's span; APB, clocks, resets, test and scan pins on the left edge.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_edge_clearance 2.0

# POWER GRID
# The top's share of the static drop is 1.7 % of 0.7 V (11.9 mV a rail) from the bumps to the
# tiles' M6 pins, at the bond-test power of eight 70 mW tiles and the top's own cells, 0.61 W in
# all. M8 and M9 have 0.34 and 0.36 ohm a square, so each net takes a quarter of both layers: a
# 1.6 um VDD strap and a 1.6 um VSS strap every 6.25 um. The M7 straps cross the tiles' M6 pins
# every 5.4 um. With each bump taken as a 16 um pad over the straps of its net, a static
# analysis of the placed top read 7.6 mV (1.1 %).
set supply_pin_layer M9
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad_size 16.0
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
# Each M6 strap keeps 0.19 um from every horizontal edge of a tile, its notch and its PHY. A
# strap cut by a PHY's edge left slivers whose vias broke the V6 spacing.
set m6_strap_offset 0.22
set m7_strap_width 0.544
set m7_strap_pitch 10.8
# Every tile edge lies at least 0.48 um from an M7 strap. A strap that ended on a tile's edge
# got stacked vias on the end of the tile's M6 pin there, which broke the V6 spacing.
set m7_strap_offset 3.08
set mesh_strap_width 1.6                ;# M8 and M9
set mesh_strap_pitch 6.25               ;# one VDD and one VSS strap, 8 pairs a bump pitch
set mesh_pair_offset 1.5                ;# VDD centre this far left of (M9) or below (M8) a bump, VSS as far right or above
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
set m8_resistance 8.4e-3                ;# kohm per um of a 0.04 um wire, from the extraction rules
set m9_resistance 8.9e-3                ;# the platform gives M8 and M9 none

# ROUTING
set signal_layers M2-M7
set clock_layers M2-M7
set top_routing_layer M7

# SCAN
# Top chains 128 + 2g and 129 + 2g belong to clock group g, and the APB flops join group 0. The
# groups' clock muxes are found by name, so no clock port is needed to tell them apart.
set scan_first_chain 128
set scan_chains_per_group 2
set scan_groups {0 1 2 3}
set scan_mux_patterns {0 u_grp0_clk_mux* 1 u_grp1_clk_mux* 2 u_grp2_clk_mux* 3 u_grp3_clk_mux* 0 u_apb_clk_mux*}
set scan_clock_ports {}
set scan_exclude_pattern {*.[sj][to][ah][gn][es]*}   ;# .stage_* and .johns*

# PLACEMENT
set place_density 0.55
set place_seed 1
set place_effort high
set place_area_per_period 20

# Configuration pipes
# Each channel's pipe has two stages each way. They and the channel's request registers in the
# control column go to regions along the way from the column to the tile, each region this long
# along its strip or the column.
set pipe_stages 2
set pipe_region_length 6.0
set pipe_region_gap 2.0

# CLOCK TREES
# As in the tile: built at the slow corner to a slew that keeps the clock pins under sign-off's
# 60 ps at the typical one. The tiles' own insertion delays come from their views, and the
# tree starts their clock pins that much earlier.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 60
set clock_max_skew 30
# Clock gates and multiplexers are not copied (flow/top/clock.tcl)
set clock_gate_copies 0
set hold_margin 10

# ROUTE AND FILL
set congestion_iterations 100
set fill_cells {}
foreach tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules
