source flow/top/config.tcl
source flow/common/read_design.tcl
source flow/common/reports.tcl
source flow/top/checks.tcl
source flow/top/fabric.tcl
source flow/top/routed.tcl
set_thread_count $thread_count
file mkdir $build_dir/touchup

# FABRIC PADS ON THE ROUTED WIRES
# The ECO stage sizes the fabric pads while their wires are still estimates. On its last three
# layouts sign-off read 64 to 97 entries up to 8.2 ps short of setup at SS, each with 24 ps or
# more of hold to spare at FF, and a few valid flags short of hold. This stage times the routed
# ECO layout on its own extracted wires, in the six mode and corner scenes, takes out or adds
# one pad where the other check can spare it, and repairs what is left. Only the changed nets
# are routed again.

# ROUTED LAYOUT AND ITS PARASITICS
read_routed_stage eco $build_dir/touchup

# SCENES
foreach mode {func shift capture} {
  define_mode_scenes $mode {SS FF}
}
set_mode func
report_corner_slack
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end -digits 1

# Cells present before the edits keep their place
set block [ord::get_db_block]
set before [start_routed_edits]

# ONE PAD OUT OR IN
# The margins are for the gap between these wires and the sign-off extraction. On the same
# layout, the flow's timing read the worst entry about 8 ps better at SS than sign-off did, and
# the entries' hold in shift at FF 10 to 20 ps worse (u_skid_wr2.skid_data[126]: 16.4 ps here,
# 37.0 in sign-off; u_skid_wr2.main_valid: under 16 ps here, 25.5 in sign-off), so a pad comes
# out while the pin keeps touchup_trim_margin of hold here. The pads' delays are in pad_delays
# (flow/top/fabric.tcl). An added pad is counted at 45 ps of setup, since its new wire comes on
# top: pads added at 30 ps left an entry 16 ps short.
set touchup_setup_margin 8
set touchup_hold_margin 8
set touchup_trim_margin 0
set added_pad_cost 45.0
set added_pad BUFx2_ASAP7_75t_R
set touched {}

# Makes the pad next to each fabric pin short of setup smaller, or takes it out, where the pin's
# hold can spare it, and returns the pins short of hold that could take a pad. A smaller pad is
# the slowest in pad_delays that brings setup to the margin and keeps touchup_hold_margin of
# hold: taking out a whole HB4xp67 left u_skid_wr0's entries 30 ps of setup and up to 1.9 ps
# short of hold in sign-off, where a BUFx2 keeps both. A pad whose master the ECO stage's setup
# repair changed to one that pad_delays does not give (BUFx2_ASAP7_75t_L) stays as it is. The
# nets that lose a pad are added to the global dict touched.
proc trim_fabric_pads {} {
  set taken_out 0
  set made_smaller 0
  set short {}
  foreach iterm [fabric_pad_pins] {
    set pin [sta_pin $iterm]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set pad [pin_pad $iterm entry_pad]
    if {$setup < $::touchup_setup_margin && $pad ne "NULL"} {
      set master [[$pad getMaster] getName]
      if {![dict exists $::pad_delays $master]} {
        puts "touch-up: entry pad [$pad getName] left in place, a $master, whose delays pad_delays does not give"
        continue
      }
      lassign [dict get $::pad_delays $master] slow fast
      set smaller ""
      set smaller_slow 0.0
      dict for {candidate delays} $::pad_delays {
        lassign $delays candidate_slow candidate_fast
        if {$candidate_slow < $slow && $candidate_slow > $smaller_slow
            && $setup + $slow - $candidate_slow >= $::touchup_setup_margin
            && $hold - $fast + $candidate_fast >= $::touchup_hold_margin} {
          set smaller $candidate
          set smaller_slow $candidate_slow
        }
      }
      if {$smaller ne ""} {
        $pad swapMaster [[ord::get_db] findMaster $smaller]
        incr made_smaller
      } elseif {$hold - $fast >= $::touchup_trim_margin} {
        set input [remove_buffer_cell $pad]
        dict set ::touched [$input getName] $input
        incr taken_out
      }
    } elseif {$hold < $::touchup_hold_margin && $setup - $::added_pad_cost >= $::touchup_setup_margin} {
      lappend short $iterm
    }
  }
  puts "touch-up: $made_smaller pads made smaller, $taken_out pads taken out"
  return $short
}

# Pads for the pins short of hold, as many as hold needs at FF and setup can spare
proc pad_short_pins {pins} {
  set fast [lindex [dict get $::pad_delays $::added_pad] 1]
  set master [[ord::get_db] findMaster $::added_pad]
  set total 0
  foreach iterm $pins {
    set pin [sta_pin $iterm]
    set need [expr {int(ceil(($::touchup_hold_margin - [get_property $pin slack_min]) / $fast))}]
    set room [expr {int(floor(([get_property $pin slack_max] - $::touchup_setup_margin) / $::added_pad_cost))}]
    set count [expr {max(1, min($need, $room))}]
    pad_pin $iterm $master $count touchup_pad
    incr total $count
  }
  puts "touch-up: $total pads added on [llength $pins] pins"
}

pad_short_pins [trim_fabric_pads]

# HOLD BUFFERS THAT TAKE SETUP
# Hold repair in the ECO stage also timed its new wires by estimate, and left ends short of setup
# here: u_skid_rd2.ready_q carried eight hold buffers on fab_rd_ready[2] and missed setup by
# 22 ps in sign-off with 40 ps of hold to spare at FF. On each end short of setup, the hold buffer
# of one load nearest the end on its worst path comes out, if the hold through it can spare a
# BUFx2's delay at FF.
set hold_buffers_out 0
set buffers_out {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $touchup_setup_margin] {
  set buffer ""
  foreach point [get_property $path points] {
    set cell [[get_property $point pin] instance]
    if {[string match hold* [get_full_name $cell]] && [string match BUF* [get_property $cell ref_name]]} {
      set buffer $cell
    }
  }
  if {$buffer eq "" || [dict exists $buffers_out [get_full_name $buffer]]} {
    continue
  }
  set inst [sta::sta_to_db_inst $buffer]
  if {[llength [input_loads [[$inst findITerm Y] getNet]]] != 1
      || [get_property [get_pins [get_full_name $buffer]/Y] slack_min] - [lindex [dict get $pad_delays BUFx2_ASAP7_75t_R] 1]
         < $touchup_trim_margin} {
    continue
  }
  dict set buffers_out [get_full_name $buffer] $inst
}

# The paths found above name these buffers, so they come out only once all are chosen
dict for {name inst} $buffers_out {
  set input [remove_buffer_cell $inst]
  dict set touched [$input getName] $input
  incr hold_buffers_out
}
puts "touch-up: $hold_buffers_out hold buffers taken out"

# REGISTERS BEHIND A SPLIT CLOCK LEAF
# The registers that the ECO stage put behind a clock buffer of their own read worse hold in
# sign-off than here: the map-table scan hop into g_channel[4].g_entry[9].value[0] missed by
# 4.2 ps there with 8 ps or more here. Their data and scan inputs get a pad where hold here is
# under split_hold_margin and setup can spare the pad.
set split_hold_margin 20
set split_pads 0
foreach buffer [$block getInsts] {
  if {![string match leaf_split* [$buffer getName]]} {
    continue
  }
  foreach load [input_loads [[$buffer findITerm Y] getNet]] {
    foreach name {D SI} {
      set iterm [[$load getInst] findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta_pin $iterm]
      if {[get_property $pin slack_min] < $split_hold_margin
          && [get_property $pin slack_max] - $added_pad_cost >= $touchup_setup_margin} {
        pad_pin $iterm [[ord::get_db] findMaster $added_pad] 1 touchup_pad
        incr split_pads
      }
    }
  }
}
puts "touch-up: $split_pads pads on registers behind a split clock leaf"
report_corner_slack

# HOLD REPAIR ON THE ROUTED WIRES
# Other ends short of hold here, such as the map-table scan hops into the registers that the ECO
# stage gave a clock buffer of their own, are repaired with the same margins. The fabric's pad
# nets are left alone, and so are the nets on a tile's or PHY's pins, whose hold met in sign-off
# (9.4 ps): repair put three hold buffers at a tile's pin on a 147 um net to its PHY, and the last
# one drove the PHY's pin at 335 ps (limit 320 ps).
proc kept_nets {} {
  return [concat [fabric_entry_nets [fabric_pad_pins]] [fabric_port_nets] [macro_nets]]
}

set kept [kept_nets]
set_dont_touch $kept
repair_timing -hold -hold_margin $touchup_hold_margin -setup_margin $touchup_setup_margin
unset_dont_touch $kept
report_corner_slack

# The pads are trimmed once more on the repaired layout, and the pins then short of hold get a
# pad where setup can spare it: the last trim left u_skid_wr0.main_data_n[229] 15.5 ps short of
# hold here with 76 ps of setup.
pad_short_pins [trim_fabric_pads]
report_corner_slack

# SETUP BY SIZING
# The valid flags' setup at SS and hold at FF leave them no room for a pad either way
# (u_skid_wr6.skid_valid: 11.6 ps short of setup, 11.8 ps of hold in sign-off). Larger cells on
# their paths gain more at SS than they lose at FF. The kept nets take no buffers; the trim has
# merged some of them, so they are found again.
set kept [kept_nets]
set_dont_touch $kept
repair_timing -setup -setup_margin $touchup_setup_margin -skip_buffering -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning {*}[routed_sizing_options]
unset_dont_touch $kept
report_corner_slack

# PADS GROWN IN PLACE
# An entry short of grow_hold_target has its pad swapped for the next slower one of pad_ladder
# while setup keeps grow_setup_margin. The swap adds no wire: sign-off read
# u_skid_wr0's entries up to 7.0 ps short of hold with BUFx2 pads and 30 ps or more of setup at
# SS, where an HB2xp67 adds about 5 ps at FF for 11 ps at SS. On those entries sign-off read
# setup 0.4 to 7.8 ps better than the final stage's extraction, so 4 ps of setup is kept here.
# Hold is aimed at 12 ps because this stage reads the entries before their new wires are laid,
# and some of them better than the final extraction does.
set grow_setup_margin 4
set grow_hold_target 12
set pad_ladder {BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc grow_fabric_pads {hold_target setup_margin} {
  set grown 0
  foreach iterm [fabric_pad_pins] {
    set pin [sta_pin $iterm]
    if {[get_property $pin slack_min] >= $hold_target} {
      continue
    }
    set pad [pin_pad $iterm entry_pad]
    if {$pad eq "NULL"} {
      set pad [pin_pad $iterm touchup_pad]
    }
    if {$pad eq "NULL"} {
      continue
    }
    set step [lsearch $::pad_ladder [[$pad getMaster] getName]]
    while {$step >= 0 && $step + 1 < [llength $::pad_ladder] && [get_property $pin slack_min] < $hold_target} {
      set previous [[$pad getMaster] getName]
      incr step
      $pad swapMaster [[ord::get_db] findMaster [lindex $::pad_ladder $step]]
      if {[get_property $pin slack_max] < $setup_margin} {
        $pad swapMaster [[ord::get_db] findMaster $previous]
        break
      }
      incr grown
    }
  }
  return $grown
}

puts "touch-up: [grow_fabric_pads $grow_hold_target $grow_setup_margin] pad sizes grown"
report_corner_slack

# LEGALISATION AND ROUTING
legalize_new_cells $before
check_top_placement $build_dir/touchup
reroute_changed_nets $before $touched touchup
finish_routed_edits touchup

check_supplies
