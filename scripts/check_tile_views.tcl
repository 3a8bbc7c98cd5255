source flow/tile/config.tcl
source flow/common/read_design.tcl
source scripts/spef_check.tcl

proc input_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# LIBERTY VIEW
# Templates by name, and the arcs of each pin, each {related_pin timing_type table template values}
proc read_view {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set templates [dict create]
  set pins [dict create]
  set template ""
  set pin ""
  set related ""
  set type ""
  set table ""
  set values ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^lu_table_template\((\w+)\)} $line -> template]} {
      dict set templates $template {}
    } elseif {$template ne "" && [regexp {^(variable_\d) : (\w+);} $line -> key value]} {
      dict set templates $template $key $value
    } elseif {$template ne "" && [regexp {^(index_\d)\("([^"]*)"\);} $line -> key value]} {
      dict set templates $template $key [split $value ,]
    } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
      set template ""
    } elseif {$pin ne "" && [regexp {^related_pin : "([^"]+)";} $line -> related]} {
    } elseif {$pin ne "" && [regexp {^timing_type : (\w+);} $line -> type]} {
    } elseif {$pin ne "" && [regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table table_template]} {
      set values ""
    } elseif {$table ne ""} {
      append values $line
      if {[string match {*);} $line]} {
        regsub -all {values\(|\);|\\|"} $values "" flat
        set numbers [split [string map {{ } {}} $flat] ,]
        dict lappend pins $pin [list $related $type $table $table_template $numbers]
        set table ""
      }
    }
  }
  return [list $templates $pins]
}

# Linear interpolation, and extrapolation past either end, in one dimension
proc interpolate {axis values point} {
  set count [llength $axis]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set low 0
  while {$low < $count - 2 && $point > [lindex $axis $low+1]} {
    incr low
  }
  set x0 [lindex $axis $low]
  set x1 [lindex $axis $low+1]
  set y0 [lindex $values $low]
  set y1 [lindex $values $low+1]
  return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / double($x1 - $x0)}]
}

# Value of a table at the given variables (a dict such as {related_pin_transition 0})
proc table_value {templates template numbers variables} {
  if {$template eq "scalar"} {
    return [lindex $numbers 0]
  }
  set shape [dict get $templates $template]
  set axis1 [dict get $shape index_1]
  set point1 [dict get $variables [dict get $shape variable_1]]
  if {![dict exists $shape index_2]} {
    return [interpolate $axis1 $numbers $point1]
  }
  set axis2 [dict get $shape index_2]
  set point2 [dict get $variables [dict get $shape variable_2]]
  set width [llength $axis2]
  set column {}
  for {set row 0} {$row < [llength $axis1]} {incr row} {
    lappend column [interpolate $axis2 [lrange $numbers [expr {$row * $width}] [expr {($row + 1) * $width - 1}]] $point2]
  }
  return [interpolate $axis1 $column $point1]
}

# Worst value over rise and fall and over the view's arcs of one kind, or "none"
proc view_value {templates arcs clock types tables variables side} {
  set found "none"
  foreach arc $arcs {
    lassign $arc related type table template numbers
    if {$related ne $clock || $type ni $types || $table ni $tables} {
      continue
    }
    set value [table_value $templates $template $numbers $variables]
    if {$found eq "none" || ($side eq "max" ? $value > $found : $value < $found)} {
      set found $value
    }
  }
  return $found
}

# LAYOUT
# Worst path of one port against one clock, or "none": setup or hold margin of an input,
# latest or earliest arrival of an output, both in ps from the clock edge at its port.
proc layout_value {port clock period direction side} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -path_group $clock]
  } else {
    set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side -group_path_count 1 \
                 -path_group $clock]
  }
  if {[llength $paths] == 0} {
    return "none"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$direction eq "input"} {
    return [expr {$side eq "max" ? $period - $slack : -$slack}]
  }
  return [expr {$side eq "max" ? $period - $slack : $slack}]
}

if {[catch {
  set tag [string toupper [input_setting CHECK_CORNER]]
  set view [input_setting CHECK_VIEW]
  set spef [input_setting CHECK_SPEF]
  set tolerance [input_setting CHECK_TOLERANCE]
  set output [input_setting CHECK_OUTPUT]
  set_thread_count [input_setting CHECK_THREADS]

  # The session that wrote the view: its corner alone, no driving cell on the clock ports
  set timing_corners [list [string tolower $tag] $tag]
  set views_without_clock_drivers 1
  set ::clock_tree_built 1
  read_stage final
  read_spef_checked [string tolower $tag] $spef
  lassign [read_view $view] templates pins
  puts "view_check corner=[string tolower $tag] view=$view spef=$spef pins=[dict size $pins]"

  # The view leaves out the clock uncertainty, and its output arcs start from no load beyond
  # the pin. The static inputs, whose paths are bounded by a maximum delay, are left out.
  set_clock_uncertainty 0 [all_clocks]
  set_load 0 [all_outputs]
  set clock_ports [get_ports {clk scan_clk_a scan_clk_b}]
  set static_ports [get_ports {test_mode scan_en}]
  set static_names [lmap port $static_ports {get_full_name $port}]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$port ni $clock_ports && $name ni $static_names} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]

  set report [open $output/check_[string tolower $tag].rpt w]
  puts $report [format "%-28s %-10s %-6s %10s %10s %8s" port clock check layout view difference]
  set compared 0
  set failures 0
  set worst 0.0
  # Inputs first, with the derates, which the view's checks hold. Its arcs to the outputs are
  # left for the level above to derate, so the outputs are timed without them.
  foreach {direction ports} [list input $inputs output $outputs] {
  if {$direction eq "output"} {
    unset_timing_derate
  }
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set period [get_property $clock period]
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]

    # Each port starts or ends its paths at the clock's edge alone
    unset_input_delay $inputs
    unset_output_delay $outputs
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    foreach port $ports {
      set name [get_full_name $port]
      set arcs [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
      if {$direction eq "input"} {
        set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
        set variables [dict create related_pin_transition 0.0 constrained_pin_transition $slew]
        set checks [list setup max {setup_rising} {rise_constraint fall_constraint} max \
                         hold min {hold_rising} {rise_constraint fall_constraint} max]
      } else {
        set variables [dict create input_net_transition 0.0 total_output_net_capacitance 0.0]
        set checks [list latest max {rising_edge} {cell_rise cell_fall} max \
                         earliest min {rising_edge} {cell_rise cell_fall} min]
      }
      foreach {check side types tables pick} $checks {
        set layout [layout_value $port $clock_name $period $direction $side]
        set model [view_value $templates $arcs $clock_port $types $tables $variables $pick]
        if {$layout eq "none" && $model eq "none"} {
          continue
        }
        incr compared
        if {$layout eq "none" || $model eq "none"} {
          incr failures
          puts $report [format "%-28s %-10s %-6s %10s %10s %8s" $name $clock_name $check $layout $model missing]
          continue
        }
        set difference [expr {$model - $layout}]
        if {abs($difference) > abs($worst)} {
          set worst $difference
        }
        set flag [expr {abs($difference) > $tolerance ? "FAIL" : ""}]
        if {$flag ne ""} {
          incr failures
        }
        puts $report [format "%-28s %-10s %-6s %10.1f %10.1f %8.1f %s" $name $clock_name $check $layout $model $difference $flag]
      }
    }
  }
  }
  close $report

  set result [expr {$failures == 0 && $compared > 0 ? "pass" : "fail"}]
  puts [format "view_check corner=%s compared=%d failing=%d worst_difference_ps=%.1f tolerance_ps=%s result=%s" \
          [string tolower $tag] $compared $failures $worst $tolerance $result]
  if {$result ne "pass"} {
    exit 1
  }
} message]} {
  puts "view_check error: $message"
  exit 1
}
exit 0
