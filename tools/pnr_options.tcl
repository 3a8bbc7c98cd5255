# Options of the layout tool's own, by command, from the flow's settings. Its tree builder spends
# skew on timing unless -max_skew bounds it, and -no_gate_clones stops it from copying clock gates
# and multiplexers. -case_ports lets repair buffer inputs that case analysis holds.
set tree [list -max_slew $::clock_max_slew]
if {[info exists ::clock_max_skew]} {
  lappend tree -max_skew $::clock_max_skew
}
if {[info exists ::clock_gate_copies] && !$::clock_gate_copies} {
  lappend tree -no_gate_clones
}
set ::tool_options [dict create \
  clock_tree_synthesis $tree \
  global_placement [list -random_seed $::place_seed] \
  repair_design {-case_ports}]
