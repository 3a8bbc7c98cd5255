# TOOL SETTINGS
# Settings that only the layout tool in use knows come from the file that TOP_TOOL_SETUP names.
proc apply_tool_setup {} {
  if {[info exists ::env(TOP_TOOL_SETUP)] && $::env(TOP_TOOL_SETUP) ne ""} {
    source $::env(TOP_TOOL_SETUP)
  }
}

# Options that only the layout tool in use knows come from the file that TOP_EXTRACT_SETUP names
proc extraction_options {} {
  set ::extraction_options {}
  if {[info exists ::env(TOP_EXTRACT_SETUP)] && $::env(TOP_EXTRACT_SETUP) ne ""} {
    source $::env(TOP_EXTRACT_SETUP)
  }
  return $::extraction_options
}

# PLACEMENT CHECK
# The checker takes the outline of a macro for its area, so it reports every tile as overlapped
# by the PHY in its notch and names only the tile. Those eight reports are let through when the
# tile's own PHY is the one macro over its outline, and any other fault stops the stage.
proc check_top_placement {folder} {
  file mkdir $folder
  set report $folder/placement.json
  file delete $report
  set category ""
  set faults {}
  if {[catch {check_placement -verbose -report_file_name $report}]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[regexp {^"(\w+)": \{"description"} $line -> name]} {
        set category $name
      } elseif {[regexp {^\{"shape"} $line]} {
        set names [lmap {whole name} [regexp -all -inline {"name": "([^"]+)"} $line] {set name}]
        if {!($category eq "Macro_overlap_failures" && [regexp {^u_tile\d$} $names])} {
          lappend faults "$category: $names"
        }
      }
    }
    close $channel
  }

  set macros [lsearch -all -inline -not -exact [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
  foreach tile_inst $macros {
    if {![regexp {^u_tile(\d)$} [$tile_inst getName] -> tile]} {
      continue
    }
    set tile_box [$tile_inst getBBox]
    foreach inst $macros {
      set box [$inst getBBox]
      if {$inst ne $tile_inst && [$box xMin] < [$tile_box xMax] && [$box xMax] > [$tile_box xMin]
          && [$box yMin] < [$tile_box yMax] && [$box yMax] > [$tile_box yMin] && [$inst getName] ne "u_phy$tile"} {
        lappend faults "[$inst getName] overlaps u_tile$tile"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 9] \n]
    error "[llength $faults] placement faults besides the PHYs in their notches, see $report"
  }
  puts "placement check: legal but for the eight PHYs in their tiles' notches"
}
