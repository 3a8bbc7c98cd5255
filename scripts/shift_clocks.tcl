source scripts/flat_design.tcl

# Rising edge of each clock from the waveform table
proc clock_rise_edges {} {
  with_output_to_variable table {report_clock_properties}
  set edges {}
  foreach line [split $table \n] {
    if {[regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> name period rise fall]} {
      dict set edges $name [list $period $rise]
    }
  }
  return $edges
}

if {[catch {
  set output [input_setting CHECK_OUTPUT]
  set skew_limit [input_setting CHECK_SKEW_LIMIT]
  set offset_tolerance [input_setting CHECK_OFFSET_TOLERANCE]
  # sta takes its thread count on the command line instead
  if {[info commands set_thread_count] ne ""} {
    set_thread_count [input_setting CHECK_THREADS]
  }
  set corner [read_flat_design shift]
  file mkdir $output
  set failures {}

  # PHASES IN EDGE ORDER
  set edges [clock_rise_edges]
  set phases {}
  foreach clock [get_clocks -quiet scan_ph*] {
    set name [get_full_name $clock]
    if {![dict exists $edges $name]} {
      error "no waveform of $name in report_clock_properties"
    }
    lappend phases [list $name {*}[dict get $edges $name]]
  }
  set phases [lsort -real -index 2 $phases]
  if {[llength $phases] < 2} {
    error "the shift mode defines [llength $phases] scan phases"
  }
  set period [lindex $phases 0 1]
  foreach phase $phases {
    if {[lindex $phase 1] != $period} {
      error "the scan phases do not share one period"
    }
  }
  set nominal_offset [expr {$period / [llength $phases]}]
  set offset_limit [expr {$offset_tolerance * $nominal_offset}]

  # ARRIVALS AT THE REGISTERS
  # Each sink is taken midway between its early and late arrival, which cancels the derates. The
  # arrival holds the phase's edge and its source latency from test_clk. The PHYs are macros
  # with their own clock inside and are counted apart.
  set channel [open $output/arrivals_$corner.txt w]
  foreach phase $phases {
    lassign $phase name period rise
    set falling [all_registers -fall_clock $name -clock_pins -edge_triggered]
    if {[llength $falling] > 0} {
      lappend failures "$name reaches [llength $falling] registers on its falling edge, which are not measured"
    }
    set sinks {}
    set macros 0
    foreach pin [all_registers -rise_clock $name -clock_pins -edge_triggered] {
      if {[get_property [get_property $pin instance] ref_name] eq "bond_phy"} {
        incr macros
        continue
      }
      set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
      if {$clocks ne [list $name]} {
        lappend failures "[get_full_name $pin] is reached by $clocks"
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        lappend failures "[get_full_name $pin] has no arrival of $name"
        continue
      }
      lappend sinks [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
    if {[llength $sinks] == 0} {
      lappend failures "$name reaches no register"
      dict set mean $name ""
      continue
    }
    set sorted [lsort -real -index 1 $sinks]
    lassign [lindex $sorted 0] first_pin first
    lassign [lindex $sorted end] last_pin last
    set total 0.0
    set tile_sinks 0
    foreach sink $sinks {
      lassign $sink pin arrival
      set total [expr {$total + $arrival}]
      if {[string match u_tile* $pin]} {
        incr tile_sinks
      }
      puts $channel [format "%s %s %.2f" $name $pin $arrival]
    }
    dict set mean $name [expr {$total / [llength $sinks]}]
    set skew [expr {$last - $first}]
    set result [expr {$skew < $skew_limit ? "pass" : "fail"}]
    if {$result eq "fail"} {
      lappend failures [format "%s skew %.1f ps, limit under %s ps" $name $skew $skew_limit]
    }
    puts [format "shift_clocks corner=%s clock=%s sinks=%d top_sinks=%d tile_sinks=%d phy_pins=%d edge_ps=%.1f mean_latency_ps=%.1f min_latency_ps=%.1f max_latency_ps=%.1f skew_ps=%.1f limit_ps=%s result=%s" \
            $corner $name [llength $sinks] [expr {[llength $sinks] - $tile_sinks}] $tile_sinks $macros $rise \
            [expr {[dict get $mean $name] - $rise}] [expr {$first - $rise}] [expr {$last - $rise}] $skew $skew_limit $result]
    puts "shift_clocks corner=$corner clock=$name earliest=$first_pin latest=$last_pin"
  }
  close $channel

  # OFFSETS FROM THE PREVIOUS PHASE
  # The first phase follows the last one of the period before.
  set previous [lindex $phases end]
  foreach phase $phases {
    set name [lindex $phase 0]
    set before [lindex $previous 0]
    if {[dict get $mean $name] eq "" || [dict get $mean $before] eq ""} {
      lappend failures "no offset of $name from $before"
      set previous $phase
      continue
    }
    set wrap [expr {[lindex $phase 2] < [lindex $previous 2] ? $period : 0.0}]
    set offset [expr {[dict get $mean $name] + $wrap - [dict get $mean $before]}]
    set deviation [expr {$offset - $nominal_offset}]
    set result [expr {abs($deviation) <= $offset_limit ? "pass" : "fail"}]
    if {$result eq "fail"} {
      lappend failures [format "%s is %.1f ps after %s, %.1f ps from %.1f" $name $offset $before $deviation $nominal_offset]
    }
    puts [format "shift_clocks corner=%s clock=%s previous=%s offset_ps=%.1f nominal_ps=%.1f deviation_ps=%.1f limit_ps=%.1f result=%s" \
            $corner $name $before $offset $nominal_offset $deviation $offset_limit $result]
    set previous $phase
  }

  foreach failure [lrange $failures 0 19] {
    puts "shift_clocks fail: $failure"
  }
  if {[llength $failures] > 20} {
    puts "shift_clocks fail: [expr {[llength $failures] - 20}] more"
  }
  puts "shift_clocks corner=$corner result=[expr {[llength $failures] ? "fail" : "pass"}]"
  if {[llength $failures] > 0} {
    exit 1
  }
} message]} {
  puts "shift_clocks error: $message"
  exit 1
}
exit 0
