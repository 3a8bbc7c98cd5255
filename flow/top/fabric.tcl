# FABRIC INPUT BRANCHES
# A fabric bit loads the write skid's entry flop directly and its main entry flop through a
# multiplexer. Hold padding on the wire that they share takes the main entry's setup room at SS,
# and padding under the merged constraints of the flow is sized for no mode in particular. These
# nets therefore stay out of hold repair until the ECO stage pads each branch on its own.
proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The net at the input of a cell with one input that drives the given net, or NULL
proc single_input {net} {
  set inst [net_driver $net]
  if {$inst eq "NULL"} {
    return NULL
  }
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc skid_entry_flops {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match {u_skid_wr*.skid_data*} [$inst getName]] ? $inst : [continue]}
  }]
}

proc main_entry_flops {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match {u_skid_wr*.main_data_n*} [$inst getName]] ? $inst : [continue]}
  }]
}

# The skids' valid flags, which the fabric's valid and ready inputs reach through their logic
proc valid_flops {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match {u_skid_*.main_valid*} [$inst getName]] || [string match {u_skid_*.skid_valid*} [$inst getName]]
          ? $inst : [continue]}
  }]
}

# The pins to pad: each entry flop's data pin and each valid flag's. Padding only the flag's
# branch from its port, in front of the gate that feeds the flag, was tried: that branch has about
# 90 ps of setup room at SS, so the pads stopped well short of its hold need at FF.
proc fabric_pad_pins {} {
  return [lmap inst [concat [skid_entry_flops] [main_entry_flops] [valid_flops]] {$inst findITerm D}]
}

proc sta_pin {iterm} {
  return [sta::find_pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Every net from a padded pin back through cells of one input: to the port for a skid entry, to
# the multiplexer's output for a main entry, to the flag's logic for a valid flag. Timing nets.
proc fabric_entry_nets {pins} {
  set names {}
  foreach iterm $pins {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      dict set names [string map {\\ ""} [$net getName]] 1
      set net [single_input $net]
    }
  }
  return [lmap name [dict keys $names] {sta::find_net $name}]
}

# Every net from a fabric input port forward through buffers, to the first cell of logic. Hold
# buffers there delay every load of the port, among them the skids' clock gate enables. Timing
# nets.
proc fabric_port_nets {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match fab_* [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [dict exists $names [$net getName]]} {
          continue
        }
        dict set names [$net getName] 1
        foreach iterm [input_loads $net] {
          set inst [$iterm getInst]
          if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lmap name [dict keys $names] {
    set net [sta::find_net [string map {\\ ""} $name]]
    expr {$net eq "" ? [continue] : $net}
  }]
}

# Every signal net on a pin of a tile or PHY. Timing nets.
proc macro_nets {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set names [string map {\\ ""} [$net getName]] 1
      }
    }
  }
  return [lmap name [dict keys $names] {
    set net [sta::find_net $name]
    expr {$net eq "" ? [continue] : $net}
  }]
}

# Every net from the fabric and APB inputs to the registers that they reach. Their hold budgets
# differ from mode to mode, so the tree and route stages, which time the modes merged, leave
# these nets to the ECO stage.
proc input_cone_nets {} {
  set inputs [get_ports -filter "direction == input" {fab_* apb_p*}]
  return [get_nets -of_objects [get_fanout -from $inputs -flat]]
}

# COUNT BUFFERS IN FRONT OF A PIN
# Made in the database, since inserting thousands of buffers one command at a time took the
# stage half an hour. The buffers sit on the pin's cell until the placer legalizes them.
set pad_serial 0
proc pad_pin {iterm master count prefix} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  $iterm disconnect
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set cell [odb::dbInst_create $block $master ${prefix}_$::pad_serial]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_net_$::pad_serial]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    set net $output
    incr ::pad_serial
  }
  $iterm connect $net
}

# Delays of a placed pad at SS and FF in ps, by master. Repair may resize a BUFx2 pad.
set pad_delays {
  HB4xp67_ASAP7_75t_R {110.0 45.0}
  BUFx2_ASAP7_75t_R   {30.0 12.0}
  BUFx3_ASAP7_75t_R   {29.0 11.5}
  BUFx4_ASAP7_75t_R   {28.0 11.0}
}

# The pad next to a pin, or NULL
proc pin_pad {iterm prefix} {
  set pad [net_driver [$iterm getNet]]
  return [expr {$pad ne "NULL" && [string match ${prefix}_* [$pad getName]] ? $pad : "NULL"}]
}

# Take out a buffer: its loads move to its input net, which is returned
proc remove_buffer_cell {buffer} {
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  set loads [input_loads $output]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  return $input
}

# Take out the pad next to a pin, if there is one. Returns 1 if it did.
proc unpad_pin {iterm prefix} {
  set pad [pin_pad $iterm $prefix]
  if {$pad eq "NULL"} {
    return 0
  }
  remove_buffer_cell $pad
  return 1
}
