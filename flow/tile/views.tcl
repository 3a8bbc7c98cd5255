source flow/tile/config.tcl
source flow/common/read_design.tcl
source scripts/spef_check.tcl
set_thread_count $thread_count

# One corner a session, named by TILE_CORNER (SS, TT or FF): with several loaded, every view
# would get the slow corner's clock-to-output.
set tag $::env(TILE_CORNER)
set timing_corners [list [string tolower $tag] $tag]

# The driving cell of the clock ports would be counted into every arc of the model
set views_without_clock_drivers 1
set ::clock_tree_built 1
read_stage final
read_spef_checked [lindex $timing_corners 0] $::env(TILE_VIEW_SPEF)

# TIMING MODEL
file mkdir $build_dir/views
write_timing_model -library_name ${design}_[string tolower $tag] -cell_name $design \
  $build_dir/views/${design}_[string tolower $tag].lib

# ABSTRACT
# The tool's abstract gives the pins, and its obstructions cover the notch, where the top
# places the PHY. scripts/tile_abstract.py replaces them by obstructions over the L.
if {$tag eq "TT"} {
  write_abstract_lef $build_dir/views/${design}_pins.lef
}
