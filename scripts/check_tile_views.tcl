# CHECK_LEVEL names the block, tile (the default) or top
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "tile"}]
if {$level ni {tile top}} {
  puts "view_check error: CHECK_LEVEL $level is neither tile nor top"
  exit 1
}
source flow/$level/config.tcl
source flow/common/read_design.tcl
source scripts/spef_check.tcl
if {$level eq "top"} {
  source flow/top/checks.tcl
}

# PORTS OF EACH LEVEL
# Clock ports, the static and reset inputs whose paths are bounded by a maximum delay, and the
# master clock of each generated clock. The top's scan phases are derived from test_clk, and
# its view gives their arcs against that port.
if {$level eq "tile"} {
  set clock_names {clk scan_clk_a scan_clk_b}
  set static_names {test_mode scan_en}
  set generated_clock_masters {}
} else {
  set clock_names {core_clk apb_clk test_clk}
  set static_names {test_mode scan_en core_rst_n apb_rst_n}
  set generated_clock_masters {scan_ph0 test_clk scan_ph1 test_clk scan_ph2 test_clk scan_ph3 test_clk}
}

proc input_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# LIBERTY VIEW
# Templates by name, the arcs of each pin, each {related_pin timing_type table template values},
# and the capacitance of each pin
proc read_view {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set templates [dict create]
  set pins [dict create]
  set capacitances [dict create]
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
    } elseif {[regexp {^bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && ![dict exists $capacitances $pin] && [regexp {^capacitance : ([-+.0-9eE]+);} $line -> value]} {
      dict set capacitances $pin $value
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
  return [list $templates $pins $capacitances]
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

# Worst value over rise and fall and over the view's arcs of one kind, or "none". The variables
# are given for each table.
proc view_value {templates arcs clock types tables variables side} {
  set found "none"
  foreach arc $arcs {
    lassign $arc related type table template numbers
    if {$related ne $clock || $type ni $types || $table ni $tables} {
      continue
    }
    set value [table_value $templates $template $numbers [dict get $variables $table]]
    if {$found eq "none" || ($side eq "max" ? $value > $found : $value < $found)} {
      set found $value
    }
  }
  return $found
}

# LAYOUT
# First rising edge of a clock in the units of its period; the waveform is given in seconds
proc first_rise {name} {
  set clock [get_clocks $name]
  return [expr {[lindex [$clock waveform] 0] / [$clock period] * [get_property $clock period]}]
}

# Worst path of one port against one clock, or "none": setup or hold margin of an input,
# latest or earliest arrival of an output, both in ps from the clock edge at its port. The
# port's delay is set on port_clock, and its registers are on register_clock, which is the
# same clock or one generated from it.
proc layout_value {port register_clock port_clock period direction side} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -path_group $register_clock]
  } else {
    set paths [find_timing_paths -from [get_clocks $register_clock] -to $port -path_delay $side -group_path_count 1 \
                 -path_group $port_clock]
  }
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$direction eq "input"} {
    # The driving cell's delay into the port's own net is taken off. The view puts that net's
    # capacitance on its pin and leaves the delay to the driver of the level above. With no
    # input delay, the arrival at the port is that delay after the first rising edge of the
    # port's clock (2500 ps on the tile's scan_clk_b).
    set drive [expr {[get_property [lindex [get_property $path points] 0] arrival] - [first_rise $port_clock]}]
    return [expr {$side eq "max" ? $period - $slack - $drive : $drive - $slack}]
  }
  return [expr {$side eq "max" ? $period - $slack : $slack}]
}

# Table variables of a port's arcs by table. An input's rise and fall constraints are read at
# its rising and falling slew as timed. An output's delays are read at the capacitance of its pin
# in the view, which the level above loads it with when nothing lies beyond the pin.
proc port_variables {direction port side capacitance} {
  if {$direction eq "input"} {
    set variables [dict create]
    foreach {table edge} {rise_constraint rise fall_constraint fall} {
      dict set variables $table [dict create related_pin_transition 0.0 \
                                   constrained_pin_transition [get_property $port slew_${side}_$edge]]
    }
    return $variables
  }
  set load [dict create input_net_transition 0.0 total_output_net_capacitance $capacitance]
  return [dict create cell_rise $load cell_fall $load]
}

# Checks of a port, each {check side timing_types tables pick}
proc port_checks {direction} {
  if {$direction eq "input"} {
    return [list setup max {setup_rising} {rise_constraint fall_constraint} max \
                 hold min {hold_rising} {rise_constraint fall_constraint} max]
  }
  return [list latest max {rising_edge} {cell_rise cell_fall} max \
               earliest min {rising_edge} {cell_rise cell_fall} min]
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
  if {$level eq "top"} {
    apply_tool_setup
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
  }
  read_spef_checked [string tolower $tag] $spef
  lassign [read_view $view] templates pins capacitances
  puts "view_check corner=[string tolower $tag] view=$view spef=$spef pins=[dict size $pins]"

  # The view leaves out the clock uncertainty, and its output arcs start from no load beyond
  # the pin. The static inputs, whose paths are bounded by a maximum delay, are left out.
  set_clock_uncertainty 0 [all_clocks]
  set_load 0 [all_outputs]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_names && $name ni $static_names} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]

  # Layout values first, by port, clock port and check. A port that clocks several clocks (the
  # top's test_clk and its phases) gets the worst over them, as its view does.
  set layout_values [dict create]
  set arc_variables [dict create]
  set clock_groups [dict create]
  # Inputs first, with the derates, which the view's checks hold. Its arcs to the outputs are
  # left for the level above to derate, so the outputs are timed without them.
  foreach {direction ports} [list input $inputs output $outputs] {
  if {$direction eq "output"} {
    unset_timing_derate
  }
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set port_clock [expr {[dict exists $generated_clock_masters $clock_name]
                          ? [get_clocks [dict get $generated_clock_masters $clock_name]] : $clock}]
    set port_clock_name [get_full_name $port_clock]
    set period [get_property $port_clock period]
    set clock_port [get_full_name [lindex [get_property $port_clock sources] 0]]
    if {$direction eq "input"} {
      dict lappend clock_groups $clock_port $clock_name
    }

    # Each port starts or ends its paths at the edge of its port's clock alone. A generated
    # clock's registers are timed against its master, so that the source latency from the
    # port is counted, as in the view.
    unset_input_delay $inputs
    unset_output_delay $outputs
    set_input_delay 0 -clock $port_clock $inputs
    set_output_delay 0 -clock $port_clock $outputs

    foreach port $ports {
      set name [get_full_name $port]
      set capacitance [expr {[dict exists $capacitances $name] ? [dict get $capacitances $name] : 0.0}]
      foreach {check side types tables pick} [port_checks $direction] {
        set key [list $name $clock_port $check]
        dict set arc_variables $key [port_variables $direction $port $side $capacitance]
        set layout [layout_value $port $clock_name $port_clock_name $period $direction $side]
        if {![dict exists $layout_values $key]} {
          dict set layout_values $key $layout
        } elseif {$layout ne "none"} {
          set found [dict get $layout_values $key]
          if {$found eq "none" || ($pick eq "max" ? $layout > $found : $layout < $found)} {
            dict set layout_values $key $layout
          }
        }
      }
    }
  }
  }

  # COMPARISON
  set report [open $output/check_[string tolower $tag].rpt w]
  puts $report [format "%-28s %-10s %-6s %10s %10s %8s" port clock check layout view difference]
  set compared 0
  set failures 0
  set worst 0.0
  foreach {direction ports} [list input $inputs output $outputs] {
  dict for {clock_port clocks} $clock_groups {
    set clock_name [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : $clock_port}]
    if {[llength $clocks] > 1 && $direction eq "input"} {
      puts "view_check port=$clock_port clocks=[join $clocks ,]"
    }
    foreach port $ports {
      set name [get_full_name $port]
      set arcs [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
      foreach {check side types tables pick} [port_checks $direction] {
        set variables [dict get $arc_variables [list $name $clock_port $check]]
        set layout [dict get $layout_values [list $name $clock_port $check]]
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
