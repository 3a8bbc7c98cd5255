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

# Takes out the pad next to each fabric pin short of setup where the pin's hold can spare it, and
# returns the pins short of hold that could take a pad. The nets that lose a pad are added to
# the global dict touched.
proc trim_fabric_pads {} {
  set taken_out 0
  set short {}
  foreach iterm [fabric_pad_pins] {
    set pin [sta_pin $iterm]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set pad [pin_pad $iterm entry_pad]
    if {$setup < $::touchup_setup_margin && $pad ne "NULL"} {
      if {![dict exists $::pad_delays [[$pad getMaster] getName]]} {
        error "entry pad [$pad getName] is a [[$pad getMaster] getName], whose delays this stage does not know"
      }
      lassign [dict get $::pad_delays [[$pad getMaster] getName]] slow fast
      if {$hold - $fast >= $::touchup_trim_margin} {
        set input [remove_buffer_cell $pad]
        dict set ::touched [$input getName] $input
        incr taken_out
      }
    } elseif {$hold < $::touchup_hold_margin && $setup - $::added_pad_cost >= $::touchup_setup_margin} {
      lappend short $iterm
    }
  }
  puts "touch-up: $taken_out pads taken out"
  return $short
}

set added [trim_fabric_pads]
foreach iterm $added {
  pad_pin $iterm [[ord::get_db] findMaster $added_pad] 1 touchup_pad
}
puts "touch-up: [llength $added] pads added"

# HOLD BUFFERS THAT TAKE SETUP
# Hold repair in the ECO stage also timed its new wires by estimate, and left ends short of setup
# here: u_skid_rd2.ready_q carried eight hold buffers on fab_rd_ready[2] and missed setup by
# 22 ps in sign-off with 40 ps of hold to spare at FF. On each end short of setup, the hold buffer
# of one load nearest the end on its worst path comes out, if the hold through it can spare a
# BUFx2's delay at FF.
set hold_buffers_out 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $touchup_setup_margin] {
  set buffer ""
  foreach point [get_property $path points] {
    set cell [[get_property $point pin] instance]
    if {[string match hold* [get_full_name $cell]] && [string match BUF* [get_property $cell ref_name]]} {
      set buffer $cell
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst $buffer]
  if {[llength [input_loads [[$inst findITerm Y] getNet]]] != 1
      || [get_property [get_pins [get_full_name $buffer]/Y] slack_min] - [lindex [dict get $pad_delays BUFx2_ASAP7_75t_R] 1]
         < $touchup_trim_margin} {
    continue
  }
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
set kept [concat [fabric_entry_nets [fabric_pad_pins]] [macro_nets]]
set_dont_touch $kept
repair_timing -hold -hold_margin $touchup_hold_margin -setup_margin $touchup_setup_margin
unset_dont_touch $kept
report_corner_slack

# That repair may pad a fabric input's shared net again (u_skid_wr3.main_valid: 10.2 ps short of
# setup in sign-off with a new hold buffer at its port), so the pads are trimmed once more.
trim_fabric_pads
report_corner_slack

# LEGALISATION AND ROUTING
legalize_new_cells $before
check_top_placement $build_dir/touchup
reroute_changed_nets $before $touched touchup
finish_routed_edits touchup

check_supplies
