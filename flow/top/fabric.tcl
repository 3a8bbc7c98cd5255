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

proc data_pin {inst} {
  return [sta::find_pin [string map {\\ ""} [$inst getName]]/D]
}

# Every net from an entry flop's data pin back through cells of one input: to the port for a
# skid entry, to the multiplexer's output for a main entry. Timing nets.
proc fabric_entry_nets {} {
  set names {}
  foreach inst [concat [skid_entry_flops] [main_entry_flops]] {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      dict set names [string map {\\ ""} [$net getName]] 1
      set net [single_input $net]
    }
  }
  return [lmap name [dict keys $names] {sta::find_net $name}]
}

# Every net from the fabric and APB inputs to the registers that they reach. Their hold budgets
# differ from mode to mode, so the tree and route stages, which time the modes merged, leave
# these nets to the ECO stage.
proc input_cone_nets {} {
  set inputs [get_ports -filter "direction == input" {fab_* apb_p*}]
  return [get_nets -of_objects [get_fanout -from $inputs -flat]]
}

# COUNT BUFFERS IN FRONT OF A DATA PIN
# Made in the database, since inserting thousands of buffers one command at a time took the
# stage half an hour. The buffers sit on the flop until the placer legalizes them.
set pad_serial 0
proc pad_data_pin {inst master count prefix} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  set box [$inst getBBox]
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

# Take out the pad next to a data pin, if the pin's driver is one. Returns 1 if it did.
proc unpad_data_pin {inst prefix} {
  set iterm [$inst findITerm D]
  set pad [net_driver [$iterm getNet]]
  if {$pad eq "NULL" || ![string match ${prefix}_* [$pad getName]]} {
    return 0
  }
  set output [$iterm getNet]
  set input [[$pad findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  $iterm connect $input
  return 1
}
