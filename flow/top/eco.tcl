source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
source flow/top/checks.tcl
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

# SKID ENTRY BRANCHES
set eco_hold_margin 5
# A fabric bit loads the skid entry's flop directly and the main entry's flop through its
# multiplexer. Hold padding on the wire that they share costs the multiplexer's path its setup
# at SS, while the skid entry alone has some 100 ps in hand there. Each skid entry flop on a
# shared net gets a buffer of its own, and the shared nets back to the port are kept out of
# hold repair, so the skid entry is padded on its own branch and the main entry after its
# multiplexer.
proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The net at the input of a buffer that drives the given net, or NULL
proc buffer_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return NULL
    }
    return [[$inst findITerm A] getNet]
  }
  return NULL
}

set branch_buffer BUFx2_ASAP7_75t_R
set branches 0
set shared_nets {}
foreach inst [$block getInsts] {
  if {![string match {u_skid_wr*.skid_data*} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [llength [input_loads $net]] == 1} {
    set net [buffer_input $net]
  }
  if {$net eq "NULL"} {
    continue
  }
  if {$net eq [[$inst findITerm D] getNet]} {
    insert_buffer -buffer_cell $branch_buffer -load_pins [sta::find_pin [string map {\\ ""} [$inst getName]]/D] \
      -buffer_name skid_branch -net_name skid_branch
    incr branches
  }
  while {$net ne "NULL"} {
    dict set shared_nets [string map {\\ ""} [$net getName]] 1
    set net [buffer_input $net]
  }
}
set shared_nets [lmap name [dict keys $shared_nets] {sta::find_net $name}]
puts "skid branches: $branches new, [llength $shared_nets] shared nets kept out of hold repair"
set_dont_touch $shared_nets

# Hold repair pads a path from its start, which here is the shared net, and leaves the branch
# alone. The skid entry flops are therefore padded by hand, a buffer a round on their own branch,
# while they miss hold in some scene and keep the setup that the buffer takes at SS.
set skid_pad_buffer BUFx2_ASAP7_75t_R
set skid_pad_setup_cost 35.0
set skid_pad_rounds 6
set skid_pins [lmap inst [$block getInsts] {
  expr {[string match {u_skid_wr*.skid_data*} [$inst getName]]
        ? [sta::find_pin [string map {\\ ""} [$inst getName]]/D] : [continue]}
}]
for {set round 1} {$round <= $skid_pad_rounds} {incr round} {
  set padded {}
  foreach pin $skid_pins {
    if {[get_property $pin slack_min] < $eco_hold_margin && [get_property $pin slack_max] > $skid_pad_setup_cost} {
      lappend padded $pin
    }
  }
  puts "skid entry padding round $round: [llength $padded] flops"
  if {[llength $padded] == 0} {
    break
  }
  foreach pin $padded {
    insert_buffer -buffer_cell $skid_pad_buffer -load_pins $pin -buffer_name skid_pad -net_name skid_pad
  }
}

# HOLD REPAIR
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch $shared_nets
repair_timing -setup
report_corner_slack

# LEGALISATION
# Only new and resized cells move. The rest stay locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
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
