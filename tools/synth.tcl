set top [lindex $argv 0]
set out [lindex $argv 1]
file mkdir $out

# LIBRARIES
set_thread_count $env(SYNTH_THREADS)
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# SOURCES
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_SOURCES)

# DESIGN RULES
# Registers keep their names, polarity and twins, so that both equivalence checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The unit report keeps every module, so its netlist is for counting only.
if {$env(SYNTH_UNITS)} {
  set_keep_hierarchy -all
}

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages -removed $out/removed.txt

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
