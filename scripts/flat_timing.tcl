source scripts/flat_design.tcl

proc slack_text {value} {
  return [expr {$value eq "none" ? "none" : [format %.1f $value]}]
}

# Worst slack, total negative slack and count of failing ends of one path group or of all
proc group_slack {side {group ""}} {
  set scope [expr {$group eq "" ? {} : [list -path_group $group]}]
  set worst "none"
  foreach path [find_timing_paths -path_delay $side {*}$scope -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing [find_timing_paths -path_delay $side {*}$scope -group_path_count 10000000 \
                 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $failing]]
}

# A path is a port path when it starts or ends at a port of the top. The chip's port budgets
# count from the mean clock arrival at the registers, which in this flat session takes in the
# tiles' registers too, so they are not the budgets that the top's own timing and its view
# give. Internal paths, register to register across the hierarchy, are the ones that judge how
# the tile and top budgets fit.
proc is_port_path {path} {
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_ports -quiet [get_full_name $point]] ne ""} {
      return 1
    }
  }
  return 0
}

# Worst slack, total negative slack and failing ends of port paths and of internal paths. The
# worst slack of a scope is read among the paths within the window's slack, or given as none.
proc scope_slack {side window} {
  set figures [dict create ports [list none 0.0 0] internal [list none 0.0 0]]
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 \
                  -endpoint_path_count 1 -slack_max $window] {
    set scope [expr {[is_port_path $path] ? "ports" : "internal"}]
    lassign [dict get $figures $scope] worst total count
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0.0} {
      set total [expr {$total + $slack}]
      incr count
    }
    dict set figures $scope [list $worst $total $count]
  }
  return $figures
}

if {[catch {
  set mode [input_setting CHECK_MODE]
  set output [input_setting CHECK_OUTPUT]
  # sta takes its thread count on the command line instead
  if {[info commands set_thread_count] ne ""} {
    set_thread_count [input_setting CHECK_THREADS]
  }
  set corner [read_flat_design $mode]
  file mkdir $output

  # SLACK BY CLOCK
  # Every slack printed is judged: one below the limit fails the session.
  set limit [input_setting CHECK_SLACK_LIMIT]
  if {![string is double -strict $limit]} {
    error "CHECK_SLACK_LIMIT is $limit, not a number of ps"
  }
  set failures {}
  foreach {side check} {max setup min hold} {
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      lassign [group_slack $side $name] worst total count
      puts [format "flat_timing mode=%s corner=%s check=%s clock=%s wns_ps=%s tns_ps=%.1f failing_ends=%d" \
              $mode $corner $check $name [slack_text $worst] $total $count]
      if {($worst ne "none" && $worst < $limit)} {
        lappend failures "$check:clock=$name"
      }
    }
    lassign [group_slack $side] worst total count
    puts [format "flat_timing mode=%s corner=%s check=%s clock=all wns_ps=%s tns_ps=%.1f failing_ends=%d" \
            $mode $corner $check [slack_text $worst] $total $count]
    if {$worst eq "none"} {
      lappend failures "$check:clock=all:no_paths"
    } elseif {$worst < $limit} {
      lappend failures "$check:clock=all"
    }
    set window 50.0
    dict for {scope figures} [scope_slack $side $window] {
      lassign $figures worst total count
      puts [format "flat_timing mode=%s corner=%s check=%s scope=%s wns_ps=%s tns_ps=%.1f failing_ends=%d window_ps=%.0f" \
              $mode $corner $check $scope [slack_text $worst] $total $count $window]
      if {($worst ne "none" && $worst < $limit)} {
        lappend failures "$check:scope=$scope"
      }
    }
  }
  puts [format "flat_timing mode=%s corner=%s limit_ps=%s result=%s%s" $mode $corner $limit \
          [expr {[llength $failures] ? "fail" : "pass"}] \
          [expr {[llength $failures] ? " failures=[join $failures ,]" : ""}]]

  # PATHS
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $output/${mode}_${corner}.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $output/${mode}_${corner}.hold.rpt
  report_parasitic_annotation > $output/${mode}_${corner}.annotation.rpt
} message]} {
  puts "flat_timing error: $message"
  exit 1
}
exit 0
