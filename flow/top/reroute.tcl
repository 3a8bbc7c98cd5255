source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/top/checks.tcl
set_thread_count $thread_count

set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
read_stage route
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
# The tool's settings come last, since wire settings given after them replace the extraction
# rules that its estimates read
apply_tool_setup
file mkdir $build_dir/reroute

# REROUTE OF THE MARKED NETS
# The router can end with shorts among signal nets, which stop the extraction. Each round
# takes the wires of every signal net that a marker names off and routes them again.
proc marked_nets {report} {
  set names {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {whole name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni {VDD VSS}} {
          lappend names $name
        }
      }
    }
  }
  close $channel
  return [lsort -unique $names]
}

set block [ord::get_db_block]
set report $build_dir/route/check_drc.rpt
set reroute_rounds 2
for {set round 1} {$round <= $reroute_rounds} {incr round} {
  set names [marked_nets $report]
  if {[llength $names] == 0} {
    break
  }
  puts "reroute round $round: [llength $names] nets"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reroute/drc.rpt -verbose 1
  set report $build_dir/reroute/check_drc_$round.rpt
  drt::check_drc -output_file $report
}
file copy -force $report $build_dir/reroute/check_drc.rpt
save_stage reroute
