# Settings of the layout tool for the top, sourced by flow/top after each stage reads its design.
# The tool buffers nets into and over hardened blocks for sharper edges against switching
# neighbours, which no limit of the project asks for. At global route that took 8,600 buffers
# on 7,900 nets and the incremental route overflowed, so those cures are off.
set_signoff_parts -noise_cures 0

# Estimates read the extraction rules, so that the tree and the repairs see what extraction will
set_extraction_rules_file $::extraction_rules

# Placement: area is cheap at the top, whose strips are mostly empty, so repair may buy time
# with it
if {[info exists ::tool_stage] && $::tool_stage eq "place"} {
  set_effort $::place_effort
  set_opt_config -area_per_period $::place_area_per_period -close_reachable 1
}
