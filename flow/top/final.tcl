source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
source flow/top/checks.tcl
set_thread_count $thread_count

set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
read_stage touchup
apply_tool_setup
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# DATABASE, DEF AND NETLIST
# Written before the extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final/$design.v

# PARASITICS
extract_parasitics -ext_model_file $extraction_rules {*}[extraction_options]
foreach {corner tag} $timing_corners {
  write_spef $build_dir/final/${design}_[string tolower $tag].spef
}
foreach {corner tag} $timing_corners {
  read_spef -corner $corner $build_dir/final/${design}_[string tolower $tag].spef
}

# TIMING
# Port budgets count from the mean clock arrival, which needs the extracted parasitics
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
report_clock_latency
report_corner_slack
report_placed_timing $build_dir/final flow
