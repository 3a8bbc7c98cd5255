source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
source flow/top/checks.tcl
source flow/top/fabric.tcl
source flow/top/routed.tcl
set_thread_count $thread_count
file mkdir $build_dir/eco

# ROUTED LAYOUT AND ITS PARASITICS
read_routed_stage reroute $build_dir/eco

# Cells present before the edits keep their place
set block [ord::get_db_block]
set before [start_routed_edits]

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
define_mode_scenes func {SS}

# LONG CLOCK LEAVES
# A register placed far from the rest of its leaf takes its clock at the end of a long wire. The
# flow's extraction reads such wires lighter than sign-off does: on the top of a8760d7 four
# map-table pins read 66 to 71 ps here at SS and 87 ps in sign-off at TT (limit 60 ps), while
# the next pins, at 58 ps here, stayed within the limit. The pins over clock_slew_target get a
# clock buffer of their own, placed among them. That buffer makes them the latest registers of
# scan_ph0. A copy of the leaf's buffer on its input net, placed midway, made them later still
# and left four of them at 96.8 ps at TT in sign-off.
set clock_slew_target 50.0
set leaf_buffer [lindex $clock_buffers 0]
set slow_leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $clock_slew_target} {
    dict lappend slow_leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set microns [$block getDbUnitsPerMicron]
dict for {net pins} $slow_leaves {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    lappend xs [expr {double($x) / $microns}]
    lappend ys [expr {double($y) / $microns}]
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  puts [format "long clock leaf %s: %d pins over %.0f ps, buffer at %.1f %.1f" $net [llength $pins] \
    $clock_slew_target {*}$location]
  insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location $location -buffer_name leaf_split \
    -net_name leaf_split
}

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

# LATE PORT REGISTERS
# Wire takes a larger share of a clock path at FF than at SS, so a port register at the end of a
# long branch can lie within the skew target of the mean at SS and late at FF: on the top of
# a8760d7 sign-off read the read skid 0 valid flags 50.6 ps after the mean at FF (limit
# 41.65 ps), and they were also the last ends to miss hold. Their leaf hangs below a 400 um net
# of group 0's tree. Two moves up that tree were tried: one buffer up gained 5 ps at FF, and a
# second, onto the 400 um net itself, had the router lay that net again, which left a map-table
# clock gate at its far end with a 390 ps slew. A late register therefore moves, at the same
# place, to the nearest fit of the nets that carry its group's ungated clock: a net whose driver
# lies within port_late_reach of it, and whose arrival at both SS and FF lies nearest the mean.
# Such a net is local, so only short wires are laid again. With both functional scenes loaded, a
# pin's early arrival is that of FF and its late one that of SS, each derated like the mean. The
# target is well inside the skew limit because the valid flags also need hold from the fabric
# inputs, whose delays count from the mean: a flag 21 ps after the mean at FF missed hold by
# 32 ps in sign-off, since its setup room at SS allowed too few pads.
proc ungated_nets {net} {
  set nets {}
  set next [list $net]
  while {[llength $next] > 0} {
    set front {}
    foreach net $next {
      lappend nets $net
      foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend front [[$inst findITerm Y] getNet]
        }
      }
    }
    set next $front
  }
  return $nets
}

set port_late_target 12.0
set port_late_reach 60.0
set port_late_wire 5.0
set group_of {}
foreach mux $group_muxes {
  foreach net [ungated_nets [[[$block findInst $mux] findITerm Y] getNet]] {
    dict set group_of [$net getName] $mux
  }
}
set fast {}
set slow {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![get_property [$pin instance] is_macro] && [string is double -strict $early] && abs($early) < 1e6
      && [string is double -strict $late] && abs($late) < 1e6} {
    dict set fast [get_full_name $pin] $early
    dict set slow [get_full_name $pin] $late
  }
}
set fast_mean [expr {[tcl::mathop::+ {*}[dict values $fast]] / [dict size $fast]}]
set slow_mean [expr {[tcl::mathop::+ {*}[dict values $slow]] / [dict size $slow]}]
set microns [$block getDbUnitsPerMicron]
set rewired {}
set gated_late 0
dict for {pin arrival} $fast {
  set fast_offset [expr {$arrival - $fast_mean}]
  if {![dict exists $ports [get_full_name [[get_pins $pin] instance]]] || $fast_offset <= $port_late_target} {
    continue
  }
  set slow_offset [expr {[dict get $slow $pin] - $slow_mean}]
  set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
  set iterm [$inst findITerm CLK]
  set leaf [$iterm getNet]
  if {![dict exists $group_of [$leaf getName]]} {
    incr gated_late
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_score [expr {max(abs($fast_offset), abs($slow_offset))}]
  dict for {name mux} $group_of {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$mux ne [dict get $group_of [$leaf getName]] || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    if {double(abs($x - $driver_x) + abs($y - $driver_y)) / $microns > $port_late_reach} {
      continue
    }
    set output [sta::find_pin [string map {\\ ""} [$driver getName]]/Y]
    set net_fast [expr {[get_property $output arrival_min_rise] + $port_late_wire - $fast_mean}]
    set net_slow [expr {[get_property $output arrival_max_rise] + $port_late_wire - $slow_mean}]
    set score [expr {max(abs($net_fast), abs($net_slow))}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
      set best_offsets [list $net_fast $net_slow]
    }
  }
  if {$best eq ""} {
    puts [format "late port register %s: %+.1f ps at FF, %+.1f at SS, no nearer fit within reach" $pin \
      $fast_offset $slow_offset]
    continue
  }
  puts [format "late port register %s: %+.1f ps at FF, %+.1f at SS, from %s to %s (about %+.1f and %+.1f)" \
    $pin $fast_offset $slow_offset [$leaf getName] [$best getName] {*}$best_offsets]
  $iterm disconnect
  $iterm connect $best
  dict set rewired [$leaf getName] $leaf
  dict set rewired [$best getName] $best
}
puts "late port registers behind clock gates, left in place: $gated_late"

# LATE CLOCK GATES OF PORT REGISTERS
# A gate's registers cannot move to an earlier net of the tree, and moving the gate would take
# its enable's setup, which is short at the skids (32 ps in sign-off on u_skid_wr0's main gate).
# A gate whose port registers come on average more than port_late_target after the mean is
# resized to ICGx3 instead. That gains little: the gate's own delay is nearly the same
# (u_skid_wr0.u_main_gate, whose registers came 30 ps late, 51.6 ps at FF as an ICGx3 and 50.8
# as an ICGx1), so the fabric entries behind it take pads in the touch-up stage.
set late_gate ICGx3_ASAP7_75t_R
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq $late_gate} {
    continue
  }
  set offsets {}
  foreach pin [clock_sinks [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $slow $pin] && [dict exists $ports [file dirname $pin]]} {
      lappend offsets [expr {[dict get $slow $pin] - $slow_mean}]
    }
  }
  if {[llength $offsets] == 0} {
    continue
  }
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$offset > $port_late_target} {
    puts [format "late clock gate %s: %d port registers %+.1f ps from the mean at SS, from %s to %s" \
      [$inst getName] [llength $offsets] $offset [[$inst getMaster] getName] $late_gate]
    $inst swapMaster [[ord::get_db] findMaster $late_gate]
  }
}

foreach mode {shift capture} {
  define_mode_scenes $mode {SS FF}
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
    pad_pin [$inst findITerm D] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] 1 skid_branch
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
set pad_pins [fabric_pad_pins]
puts "fabric pins to pad: [llength $pad_pins]"
foreach {cell step cost rounding rounds} $entry_pads {
  set master [[ord::get_db] findMaster $cell]
  for {set round 1} {$round <= $rounds} {incr round} {
    set counts {}
    foreach iterm $pad_pins {
      set pin [sta_pin $iterm]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      set need [expr {($fabric_hold_margin - $hold) / $step}]
      set count [expr {min(int($rounding eq "ceil" ? ceil($need) : floor($need)), int(floor($setup / $cost)))}]
      if {$hold < $fabric_hold_margin && $count > 0} {
        lappend counts $iterm $count
      }
    }
    puts "entry padding with $cell, round $round: [tcl::mathop::+ 0 {*}[dict values $counts]] cells on [dict size $counts] pins"
    if {[dict size $counts] == 0} {
      break
    }
    foreach {iterm count} $counts {
      pad_pin $iterm $master $count entry_pad
    }
    legalize_new_cells $before
  }
}

# A pad whose placed wire took more setup than its round allowed for comes out again, the one
# next to the pin first, if the pin's hold at FF can spare the pad's delay there. This stage
# times the pads' new wires by estimate. On the top of a8760d7 sign-off read 64 entries up to
# 6.3 ps short of setup at SS, all with 24 ps or more of hold at FF, and in the next layout an
# entry that this stage had left with 8 ps or more was 6.8 ps short in sign-off; the setup margin
# covers that gap.
set fabric_setup_margin 16
set trim_rounds 3
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set removed 0
  foreach iterm $pad_pins {
    set pin [sta_pin $iterm]
    set pad [pin_pad $iterm entry_pad]
    if {$pad eq "NULL" || [get_property $pin slack_max] >= $fabric_setup_margin
        || [get_property $pin slack_min] - [lindex [dict get $pad_delays [[$pad getMaster] getName]] 1] < $fabric_hold_margin} {
      continue
    }
    if {[unpad_pin $iterm entry_pad]} {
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
# The setup margin is for the wires of the new buffers, which are estimates here: hold repair
# put six buffers on fab_rd_ready[2] into u_skid_rd2.ready_q, which missed setup by 39 ps in
# sign-off once routed.
set eco_hold_margin 12
set eco_setup_margin 20
set entry_nets [fabric_entry_nets $pad_pins]
set_dont_touch $entry_nets
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
repair_timing -setup
unset_dont_touch $entry_nets
report_corner_slack

# PORT HOLD BUFFERS OFF THE CLOCK GATES
# Repair fixes the valid flags' hold with buffers on the fabric port's own net, which every load
# of the port then sees: on fab_wr_valid[3] two of them cost the skid's clock gate enable, whose
# gate takes its clock early, 50 ps of setup (3.8 to 10.2 ps short in sign-off). Where a port's
# buffered net reaches a clock gate's enable, its hold buffers come out and each other load of
# that net gets the same buffers in front of it.
proc reaches_clock_gate {iterm} {
  foreach pin [get_fanout -from [sta_pin $iterm] -endpoints_only -flat] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

set branch_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match fab_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set chain {}
  set fanout $net
  while {[llength [input_loads $fanout]] == 1} {
    set inst [[lindex [input_loads $fanout] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend chain $inst
    }
    set fanout [[$inst findITerm Y] getNet]
  }
  set loads [input_loads $fanout]
  set gated [lmap iterm $loads {expr {[reaches_clock_gate $iterm] ? $iterm : [continue]}}]
  if {[llength $chain] == 0 || [llength $gated] == 0} {
    continue
  }
  set masters [lmap inst $chain {[$inst getMaster] getName}]
  foreach inst $chain {
    set input [remove_buffer_cell $inst]
    dict set rewired [$input getName] $input
  }
  foreach iterm $loads {
    if {$iterm in $gated} {
      continue
    }
    foreach master $masters {
      pad_pin $iterm [[ord::get_db] findMaster $master] 1 hold_branch
      incr branch_buffers
    }
  }
  puts "[$bterm getName]: [llength $chain] hold buffers off [llength $gated] clock gate loads, onto [expr {[llength $loads] - [llength $gated]}] other loads"
}
puts "hold buffers put on branches: $branch_buffers"
report_corner_slack

# HOLD BUFFERS AT A TILE'S OR PHY'S OUTPUT
# Repair places a hold buffer near the pin that needs it, so the tile's or PHY's own output
# drove the wire up to it: u_tile4's bond_tx[84] reached hold35243 in the notch at 323 ps in
# sign-off (limit 320). A new hold buffer driven by a tile or PHY moves to that output pin, and
# the buffer drives the wire instead.
set moved_to_macro 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
    continue
  }
  set source ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set source $iterm
    }
  }
  if {$source eq ""} {
    continue
  }
  set box [$source getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  incr moved_to_macro
}
puts "hold buffers moved to a tile's or PHY's output: $moved_to_macro"

# LEGALISATION
legalize_new_cells $before
check_top_placement $build_dir/eco

# REROUTE OF THE CHANGED NETS
reroute_changed_nets $before $rewired eco

# FILL AND DETAILED ROUTE
finish_routed_edits eco

check_supplies
