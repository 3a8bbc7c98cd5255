source flow/tile/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
set_thread_count $thread_count

# Placed timing by estimates, later stages with the tree propagated and, once routed, the
# extracted wires of the final stage. TILE_CORNER (SS, TT or FF) loads one corner alone.
set mode $::env(TILE_MODE)
set stage [expr {[info exists ::env(TILE_STAGE)] ? $::env(TILE_STAGE) : "place"}]
set name $mode
if {[info exists ::env(TILE_CORNER)]} {
  set tag $::env(TILE_CORNER)
  set timing_corners [list [string tolower $tag] $tag]
  set name ${mode}_[string tolower $tag]
}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_stage $stage sdc/lrc_tile_$mode.sdc

# The kit has one set of extraction rules, so the typical corner reads the slow corner's file
if {$stage eq "final"} {
  read_spef $build_dir/final/${design}_[expr {$tag eq "FF" ? "ff" : "ss"}].spef
} else {
  estimate_parasitics -placement
}
report_placed_timing $build_dir/$stage $name
report_corner_slack
report_check_types -min_delay -violators > $build_dir/$stage/$name.hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $build_dir/$stage/$name.hold.rpt
