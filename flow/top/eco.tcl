source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
source flow/top/checks.tcl
source flow/top/fabric.tcl
set_thread_count $thread_count
file mkdir $build_dir/eco

# LIBRARIES OF EACH CORNER
set ::clock_tree_built 1
foreach tag {SS FF} {
  set libraries($tag) {}
  foreach lib [concat $liberty_files $macro_liberty_files] {
    set file [string map [list _SS_ _${tag}_ _ss.lib _[string tolower $tag].lib] $lib]
    read_liberty $file
    lappend libraries($tag) $file
  }
}
read_db $build_dir/reroute/$design.odb
setup_timing
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_tool_setup

# PARASITICS OF THE ROUTED LAYOUT
extract_parasitics -ext_model_file $extraction_rules {*}[extraction_options]
write_spef $build_dir/eco/routed.spef
read_spef -name routed $build_dir/eco/routed.spef

# Cells present before the edits keep their place
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Only new and resized cells move. The rest stay locked while the placer runs.
proc legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# EARLY PORT REGISTERS
# A port register whose clock arrives more than port_skew_target before the mean of the
# core clock's registers at SS gets a buffer in front of its clock pin. These are the skids'
# flags, which have no clock gate and so are reached before the gated data registers.
proc core_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    dict set arrivals [get_full_name $pin] [expr {($late + $early) / 2.0}]
  }
  return $arrivals
}

proc port_registers {} {
  set names {}
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    dict set names [get_full_name [$pin instance]] 1
  }
  return $names
}

# The arrivals are read with the functional mode's slow scene alone
set_mode func
define_scene func_SS -mode func -liberty $libraries(SS) -spef routed
read_sdc_strict sdc/sanidine_lrc_func.sdc
set_propagated_clock [all_clocks]

# EARLY CLOCK GROUPS
# The tree below each group's clock multiplexer is balanced on estimates, and after routing the
# groups lie apart by more than the tree's own skew. A group whose registers come more than
# group_skew_target before the mean at SS gets a buffer on the functional input of its
# multiplexer, so the shift and capture phases keep their trees.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output ""
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set output $pin
          }
        }
        set master [[$inst getMaster] getName]
        if {$output ne "" && ([string match BUF* $master] || [string match INV* $master] || [string match ICG* $master])} {
          lappend next [$output getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks [string map {\\ ""} [$inst getName]]/CLK
        }
      }
    }
    set nets $next
  }
  return $sinks
}

set group_skew_target 10.0
set group_delay_buffer [lindex $clock_buffers 0]
set group_delay_rounds 2
set group_muxes [lsort [lmap mux [$block getInsts] {
  expr {[string match {u_grp*_clk_mux.u_ao22} [$mux getName]] ? [$mux getName] : [continue]}
}]]
for {set round 1} {$round <= $group_delay_rounds} {incr round} {
  set arrivals [core_clock_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set delayed 0
  foreach mux $group_muxes {
    set times {}
    foreach pin [clock_sinks [[[$block findInst $mux] findITerm Y] getNet]] {
      if {[dict exists $arrivals $pin]} {
        lappend times [dict get $arrivals $pin]
      }
    }
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    puts [format "group delay round %d: %s %d registers, %+.1f ps from the mean %.1f ps" \
      $round $mux [llength $times] $offset $mean]
    if {$offset < -$group_skew_target} {
      insert_buffer -buffer_cell $group_delay_buffer -load_pins [get_pins $mux/B1] -buffer_name group_delay \
        -net_name group_delay
      incr delayed
    }
  }
  if {$delayed == 0} {
    break
  }
}

# The port budgets follow the tree, so they are read again
read_sdc_strict sdc/sanidine_lrc_func.sdc
set_propagated_clock [all_clocks]

# Port registers still early after that get their own buffer
set port_skew_target 35.0
set port_delay_buffer BUFx2_ASAP7_75t_L
set port_delay_rounds 2
set ports [port_registers]
for {set round 1} {$round <= $port_delay_rounds} {incr round} {
  set arrivals [core_clock_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set early {}
  dict for {pin arrival} $arrivals {
    set inst [get_full_name [[get_pins $pin] instance]]
    if {[dict exists $ports $inst] && $mean - $arrival > $port_skew_target} {
      lappend early $pin
    }
  }
  puts [format "port delay round %d: mean arrival %.1f ps, %d port registers early" $round $mean [llength $early]]
  if {[llength $early] == 0} {
    break
  }
  if {[llength $early] > 200} {
    error "[llength $early] early port registers: the arrivals are not those of one scene"
  }
  foreach pin $early {
    insert_buffer -buffer_cell $port_delay_buffer -load_pins [get_pins $pin] -buffer_name port_delay \
      -net_name port_delay
  }
}

# SCAN PHASE BALANCE
# The four phase trees are built apart and come out of routing unequal. On the routed top of
# 9ba7d0a the shift-clocks check found scan_ph0 143.8 ps off its nominal offset after scan_ph3 at
# SS (limit 125 ps), with scan_ph3 the earliest phase. The root of scan_ph3 therefore gets two
# clock buffers. A third on group 0's test input, tried for the skew within scan_ph0, made that
# skew worse at FF (107.9 ps), so it is not used.
set phase_root [get_pins u_phase_gen.u_ph3_inv.u_cell/Y]
for {set buffer 0} {$buffer < 2} {incr buffer} {
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -buffer_name phase_delay -net_name phase_delay \
    -load_pins [get_pins -of_objects [get_nets -of_objects $phase_root] -filter "direction == input"]
}

# MODES
# Each mode is timed by its own constraints at both corners. With the modes merged, hold
# repair padded the fabric inputs against the scan phases and took their functional setup room.
define_scene func_FF -mode func -liberty $libraries(FF) -spef routed
foreach mode {shift capture} {
  set_mode $mode
  foreach tag {SS FF} {
    define_scene ${mode}_$tag -mode $mode -liberty $libraries($tag) -spef routed
  }
  read_sdc_strict sdc/sanidine_lrc_$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func
report_corner_slack

# FABRIC ENTRY BRANCHES
# Each skid entry flop on a net that it shares with the main entry's multiplexer gets a buffer of
# its own, so that the two entries can be padded apart. Hold repair pads a path from its start,
# which is the shared net, so the entry flops are padded here instead, on their own branches, and
# their nets are kept out of hold repair.
set branches 0
foreach inst [skid_entry_flops] {
  if {[llength [input_loads [[$inst findITerm D] getNet]]] > 1} {
    pad_data_pin $inst [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] 1 skid_branch
    incr branches
  }
}
puts "skid branches: $branches new"

# A round gives each flop as many pads as its hold miss needs at the slow corner's delay of one,
# and no more than its setup room at SS allows, and the placer then finds them room, so that the
# next round times their real wires. The fast corner's smaller delay can leave a miss short, which
# the next round makes up. Most of the delay comes from hold buffers (HB4xp67), which the flow
# keeps out of repair with the other weak cells. They take about a third as many cells as plain
# buffers, which leaves the channels beside the skids room to legalize. Their weak output makes
# their delay follow their wire, about 67 ps at SS unloaded and up to 125 ps once placed.
set fabric_hold_margin 8
set entry_pads {
  HB4xp67_ASAP7_75t_R 67.0 130.0 floor 1
  BUFx2_ASAP7_75t_R   28.0  40.0 ceil  3
}
set entry_flops [concat [skid_entry_flops] [main_entry_flops]]
foreach {cell step cost rounding rounds} $entry_pads {
  set master [[ord::get_db] findMaster $cell]
  for {set round 1} {$round <= $rounds} {incr round} {
    set counts {}
    foreach inst $entry_flops {
      set pin [data_pin $inst]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      set need [expr {($fabric_hold_margin - $hold) / $step}]
      set count [expr {min(int($rounding eq "ceil" ? ceil($need) : floor($need)), int(floor($setup / $cost)))}]
      if {$hold < $fabric_hold_margin && $count > 0} {
        lappend counts $inst $count
      }
    }
    puts "entry padding with $cell, round $round: [tcl::mathop::+ 0 {*}[dict values $counts]] cells on [dict size $counts] flops"
    if {[dict size $counts] == 0} {
      break
    }
    foreach {inst count} $counts {
      pad_data_pin $inst $master $count entry_pad
    }
    legalize_new_cells $before
  }
}

# A pad whose placed wire took more setup than its round allowed for comes out again, the one
# next to the flop first.
for {set round 1} {$round <= 3} {incr round} {
  set removed 0
  foreach inst $entry_flops {
    if {[get_property [data_pin $inst] slack_max] < 0 && [unpad_data_pin $inst entry_pad]} {
      incr removed
    }
  }
  puts "entry pads taken out, round $round: $removed"
  if {$removed == 0} {
    break
  }
}
report_corner_slack

# HOLD REPAIR
# The margin is for the gap between these wires and the sign-off extraction, which read a scan
# hop between map-table registers 15 ps worse at FF. With 12 ps that hop met hold in sign-off.
set eco_hold_margin 12
set entry_nets [fabric_entry_nets]
set_dont_touch $entry_nets
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup
unset_dont_touch $entry_nets
report_corner_slack

# LEGALISATION
legalize_new_cells $before
check_top_placement $build_dir/eco

# REROUTE OF THE CHANGED NETS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets to route again"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# FILL AND DETAILED ROUTE
filler_placement $fill_cells
check_top_placement $build_dir/eco
global_connect
detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
drt::check_drc -output_file $build_dir/eco/check_drc.rpt
save_stage eco

check_supplies
