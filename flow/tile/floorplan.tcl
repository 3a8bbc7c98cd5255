source flow/tile/config.tcl
source flow/common/read_design.tcl
source flow/common/scan_swap.tcl
set_thread_count $thread_count

read_netlist

# L-SHAPED DIE
initialize_floorplan -site $site \
  -die_area [l_shape $die_width $die_height 0.0] \
  -core_area [l_shape $die_width $die_height $core_margin]
source $platform_dir/openRoad/make_tracks.tcl

# SCAN FLOPS
swap_scan_flops $scan_exclude_pattern

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

report_design_area
save_stage floorplan
