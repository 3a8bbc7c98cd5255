source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
set_thread_count $thread_count

# Placed timing of one mode (TOP_MODE) at the slow corner, by estimates
set mode $::env(TOP_MODE)
foreach lib $macro_liberty_files {
  read_liberty $lib
}
read_stage place sdc/sanidine_lrc_$mode.sdc
estimate_parasitics -placement
report_placed_timing $build_dir/place $mode
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
  > $build_dir/place/$mode.ends.rpt
