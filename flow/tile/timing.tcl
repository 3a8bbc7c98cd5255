source flow/tile/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
set_thread_count $thread_count

set mode $::env(TILE_MODE)
read_stage place sdc/lrc_tile_$mode.sdc
estimate_parasitics -placement
report_placed_timing $build_dir/place $mode
