source flow/top/config.tcl
source flow/common/checks.tcl

proc input_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Drivers with loads but without parasitics, by level. A tile must have none, and so must the
# top once its SPEF is given. A SPEF of another netlist leaves thousands.
proc check_annotation {tiles top_annotated} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set count(top) 0
  foreach tile $tiles {
    set count($tile) 0
  }
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set level [expr {[regexp {^(u_tile\d+)/} $name -> tile] ? $tile : "top"}]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set pins_with_loads 2
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set pins_with_loads 1
    } else {
      error "report_parasitic_annotation names $name, which is no pin or port"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] >= $pins_with_loads} {
      incr count($level)
    }
  }
  set failing {}
  foreach level [lsort -dictionary [array names count]] {
    puts "flat_design unannotated_loaded_drivers level=$level count=$count($level)"
    if {$count($level) > 0 && ($level ne "top" || $top_annotated)} {
      lappend failing $level
    }
  }
  if {[llength $failing] > 0} {
    error "drivers with loads but no parasitics in [join $failing {, }]"
  }
}

# The top with each tile as a module of its routed netlist and the PHYs by their Liberty, at one
# corner (SS or FF), timed on the given mode's constraints with the clocks propagated. The top's
# SPEF is optional. Without it the top's wires carry no load, which is told.
proc read_flat_design {mode} {
  set corner [string toupper [input_setting CHECK_CORNER]]
  if {$corner ni {SS FF}} {
    error "CHECK_CORNER is $corner, not SS or FF"
  }
  set top_netlist [input_setting CHECK_TOP_NETLIST]
  set tile_netlist [input_setting CHECK_TILE_NETLIST]
  set tile_spef [input_setting CHECK_TILE_SPEF]
  set top_spef [expr {[info exists ::env(CHECK_TOP_SPEF)] ? $::env(CHECK_TOP_SPEF) : ""}]
  set sdc sdc/sanidine_lrc_$mode.sdc
  set libraries [lmap lib $::liberty_files {string map [list _SS_ _${corner}_] $lib}]
  lappend libraries views/bond_phy/bond_phy_[string tolower $corner].lib
  set inputs [list $top_netlist $tile_netlist $tile_spef $sdc {*}$libraries]
  if {$top_spef ne ""} {
    lappend inputs $top_spef
  }
  foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
      error "missing or empty input $file"
    }
  }

  # Libraries and netlists
  foreach lib $libraries {
    read_liberty $lib
  }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design $::design
  set tiles [lsort -dictionary [lmap cell [get_cells -quiet u_tile*] {get_full_name $cell}]]
  if {[llength $tiles] != 8} {
    error "the top holds [llength $tiles] tile instances, not 8"
  }
  foreach tile $tiles {
    if {[llength [get_cells -quiet $tile/*]] == 0} {
      error "$tile is linked as a black box, not as the module of $tile_netlist"
    }
  }
  if {[llength [get_cells -quiet -filter "ref_name == bond_phy" u_phy*]] != 8} {
    error "the eight bond_phy instances are not linked to their Liberty cell"
  }

  # Parasitics
  foreach tile $tiles {
    if {![read_spef -path $tile $tile_spef]} {
      error "read_spef of $tile_spef on $tile failed"
    }
  }
  if {$top_spef eq ""} {
    puts "flat_design top_spef=absent, the top's own wires carry pin loads only"
  } elseif {![read_spef $top_spef]} {
    error "read_spef of $top_spef failed"
  } else {
    puts "flat_design top_spef=$top_spef"
  }
  puts "flat_design corner=[string tolower $corner] tile_spef=$tile_spef netlists=$top_netlist,$tile_netlist"
  check_annotation $tiles [expr {$top_spef ne ""}]

  # Constraints
  # The port budgets of the SDC count from the mean arrival of the tree, which the helper that it
  # sources measures only once it is told that the tree is built.
  set ::clock_tree_built 1
  read_sdc_strict $sdc
  set_propagated_clock [all_clocks]
  return [string tolower $corner]
}
