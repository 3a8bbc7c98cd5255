source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
source flow/top/checks.tcl
set_thread_count $thread_count

# Placed timing by estimates, later stages with the trees propagated and, once routed, the
# extracted wires of the final stage. TOP_CORNER (SS, TT or FF) loads one corner alone.
set mode $::env(TOP_MODE)
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "place"}]
set name $mode
if {[info exists ::env(TOP_CORNER)]} {
  set tag $::env(TOP_CORNER)
  set timing_corners [list [string tolower $tag] $tag]
  set name ${mode}_[string tolower $tag]
}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_stage $stage sdc/sanidine_lrc_$mode.sdc
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
apply_tool_setup

if {$stage eq "final"} {
  read_spef $build_dir/final/${design}_[expr {$tag eq "FF" ? "ff" : "ss"}].spef
} else {
  estimate_parasitics -placement
}
# Port budgets count from the mean clock arrival, which needs the parasitics
if {$stage ne "place"} {
  read_sdc_strict sdc/sanidine_lrc_$mode.sdc
  set_propagated_clock [all_clocks]
}
report_placed_timing $build_dir/$stage $name
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
  > $build_dir/$stage/$name.ends.rpt
if {$stage ne "place"} {
  report_corner_slack
  report_check_types -min_delay -violators > $build_dir/$stage/$name.hold.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $build_dir/$stage/$name.hold.rpt
}
