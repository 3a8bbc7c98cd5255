set design lrc_tile
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/lrc_tile"}]
set thread_count 8

# INPUTS
set netlist [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : "$build_dir/synth/lrc_tile.v"}]
set flow_sdc [expr {[info exists ::env(TILE_SDC)] ? $::env(TILE_SDC) : "sdc/lrc_tile_flow.sdc"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $family]
  }
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# FLOORPLAN
# The bounding box is W by H with the notch (the bond PHY's place at the top level) over
# x >= W/2 and y >= H/2. W is a multiple of two sites and H of two rows, so that the notch
# corner falls on the site and row grid as well. The size puts the first synthesis at 52 % of
# the core's L once placed: 8,327 um2 of cells, 9,334 um2 with its 13,815 flops as scan flops,
# and 9,740 um2 after placement repair.
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set die_width 190.512                   ;# 1764 x 0.108
set die_height 136.08                   ;# 252 x 0.54
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]
set core_margin 1.08                    ;# 4 rows, 20 sites
set utilization_target 52.0             ;# percent of the L, cells without taps, at the RTL freeze
set utilization_placed 55.7             ;# the rules added after the freeze, in the frozen outline
set utilization_tolerance 2.0

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25                     ;# rows alternate, so a row has a tap every 50 um and no cell is over 25 um from one

# PINS
set bond_lanes 136
set horizontal_notch_lanes 79           ;# lanes 0..78 on y = H/2, 79..135 on x = W/2
set phy_clearance 2.5                   ;# the PHY sits this far inside the notch edges
set phy_width [expr {$die_width - $notch_x - 2 * $phy_clearance}]
set phy_height [expr {$die_height - $notch_y - 2 * $phy_clearance}]
set pin_layer_vertical M5               ;# pins on horizontal edges
set pin_layer_horizontal M4             ;# pins on vertical edges
set pin_edge_clearance 1.0              ;# no pin within this of a corner of the L

# POWER GRID
# Strap pitch from the tile's share of the IR budget, 0.7 % of 0.7 V (4.9 mV a rail) at 1.25
# times the bond-test power. The tile is estimated at 95 mW at TT with every flop toggling
# (78 mW for the placed netlist at activity 0.5 with ideal clocks, and a fifth more for the
# clock tree), so 119 mW or 9.1 uA/um2 over the L, taken as 13.6 uA/um2 in the crossbar bands.
# With the M6 straps as the feed (they are the tile's supply pins), M1 and M2 rails in parallel
# (28 ohm/um) and M5 straps 0.12 um wide (3.9 ohm/um) at pitches P5 and P6, the worst drop is
#   rails 1.3e-5 P5^2 + M5 6.6e-6 P5 P6^2 + via stacks 7.4e-5 P5 + V5 2.0e-5 P5 P6  (volts)
# or 3.0 mV at 5.4 by 6.48 um. The static analysis of the placed tile at 121 mW read a 99th
# percentile of 3.4, 3.8, 4.7 and 5.1 mV at 5.4 by 5.4, 5.4 by 6.48, 6.48 by 6.48 and 5.4 by
# 8.64, so 5.4 by 6.48 is the sparsest grid that keeps the margin. The pins above 4.9 mV in
# that analysis sit at the unbuffered clock muxes and gates, which the clock tree relieves.
set supply_pin_layer M6
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 6.48
set m6_strap_offset 0.513

# ROUTING
set signal_layers M2-M6
set clock_layers M2-M6
set top_routing_layer M6

# SCAN
set scan_chains_per_group 8
set scan_mux_patterns {A {*u_clk_mux_a*} B {*u_clk_mux_b*}}
set scan_clock_ports {A scan_clk_a B scan_clk_b}
set scan_exclude_pattern {*_sync[./]*}          ;# flops inside the synchronizer wrappers (u_*_sync)

# PLACEMENT
set place_density 0.62
set place_seed 1

# CLOCK TREE
# The tree is built with the slow corner loaded, where edges are slowest, to a slew that keeps
# the clock pins under sign-off's 60 ps at the typical corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 60
set hold_margin 10

# ROUTE AND FILL
set congestion_iterations 100
# Decap first, largest first, and plain fillers for the gaps left, in each flavour so that a
# gap takes the implant of its neighbours. The taps stay as placed.
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules
