source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/top/checks.tcl
set_thread_count $thread_count

# One corner a session, named by TOP_CORNER (SS, TT or FF): with several loaded, every view
# would get the slow corner's clock-to-output.
set tag $::env(TOP_CORNER)
set timing_corners [list [string tolower $tag] $tag]

# The driving cell of the clock ports would be counted into every arc of the model
set views_without_clock_drivers 1
set ::clock_tree_built 1
read_stage final
apply_tool_setup
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# The final stage's extraction, whose wires are the same at every corner
read_spef $build_dir/final/${design}_[expr {$tag eq "FF" ? "ff" : "ss"}].spef

# TIMING MODEL
file mkdir $build_dir/views
write_timing_model -library_name ${design}_[string tolower $tag] -cell_name $design \
  $build_dir/views/${design}_[string tolower $tag].lib

# ABSTRACT
if {$tag eq "TT"} {
  write_abstract_lef $build_dir/views/${design}.lef
}
