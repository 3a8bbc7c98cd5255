proc report_clock_slack {} {
  foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    puts [format "setup %-12s worst %8s ps, total %10.1f ps over %d ends" $name \
            [expr {[string is double $slack] ? [format %.1f $slack] : $slack}] $total [llength $paths]]
  }
}

proc report_placed_timing {folder name} {
  file mkdir $folder
  report_design_area
  report_wns -digits 1
  report_tns -digits 1
  report_clock_slack
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $folder/$name.setup.rpt
  report_checks -path_delay max -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/$name.electrical.rpt
  set flavours {}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
      dict incr flavours $tag
      incr cells
    }
  }
  dict for {tag count} $flavours {
    puts [format "cells of flavour %-2s %6d (%.1f %%)" $tag $count [expr {100.0 * $count / $cells}]]
  }
}

# Setup and hold of each loaded corner: worst slack over every path group, and the total and
# count of the ends that fail.
proc report_corner_slack {} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {side check} {max setup min hold} {
      set worst "none"
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      puts [format "%-5s %-6s worst %8s ps, total %10.1f ps over %d ends" $check $corner \
              [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] $total [llength $failing]]
    }
  }
}
