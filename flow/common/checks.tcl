# Every object query in the SDC must match something. The queries are wrapped while the
# file is read, since the timer only warns and goes on.
proc read_sdc_strict {file} {
  set ::sdc_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::sdc_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_plain_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::sdc_unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_plain_$query ::$query
  }
  if {$status} {
    error $message
  }
  if {[llength $::sdc_unmatched] > 0} {
    foreach query $::sdc_unmatched {
      puts "unmatched: $query"
    }
    error "[llength $::sdc_unmatched] queries in $file match nothing"
  }
}

# An input port that drives nothing is listed as an open end once its delay counts from a
# reference pin of the tree, though no path starts there. Such ports are named and let through.
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set block [ord::get_db_block]
  set open {}
  set unread {}
  foreach line $lines {
    set name [string trim $line]
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
      continue
    }
    set port [$block findBTerm $name]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    if {$net ne "NULL" && [$port getIoType] eq "INPUT" && [$net getITermCount] == 0} {
      lappend unread $name
    } elseif {$name ne ""} {
      lappend open $line
    }
  }
  if {[llength $unread] > 0} {
    puts "[llength $unread] input ports drive nothing: [lrange $unread 0 7]"
  }
  if {[llength $open] > 0} {
    puts [join $open \n]
    error "timing constraints leave endpoints open, see $report"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}
