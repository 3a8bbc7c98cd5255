# Procedures of the stages that edit the routed top: the ECO and touch-up stages.

# ROUTED LAYOUT IN SIX SCENES
# Reads the libraries of SS and FF and a routed stage, and extracts its wires into
# FOLDER/routed.spef, which the scenes that define_mode_scenes makes then time. The global array
# libraries holds each corner's files.
proc read_routed_stage {stage folder} {
  set ::clock_tree_built 1
  foreach tag {SS FF} {
    set ::libraries($tag) {}
    foreach lib [concat $::liberty_files $::macro_liberty_files] {
      set file [string map [list _SS_ _${tag}_ _ss.lib _[string tolower $tag].lib] $lib]
      read_liberty $file
      lappend ::libraries($tag) $file
    }
  }
  read_db $::build_dir/$stage/$::design.odb
  setup_timing
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  apply_tool_setup
  extract_parasitics -ext_model_file $::extraction_rules {*}[extraction_options]
  write_spef $folder/routed.spef
  read_spef -name routed $folder/routed.spef
}

# Options of setup repair by sizing alone, from the file that TOP_EXTRACT_SETUP names
proc routed_sizing_options {} {
  set ::routed_sizing_options {}
  extraction_options
  return $::routed_sizing_options
}

# A scene for each of the given corners (SS, FF) of a mode, timed by the mode's own constraints
proc define_mode_scenes {mode tags} {
  set_mode $mode
  foreach tag $tags {
    define_scene ${mode}_$tag -mode $mode -liberty $::libraries($tag) -spef routed
  }
  read_sdc_strict sdc/sanidine_lrc_$mode.sdc
  set_propagated_clock [all_clocks]
}

# START AND END OF THE EDITS
# Fill comes out and global routing starts its incremental mode. Returns the cells present before
# the edits, by name and master: only new and resized cells move, and only their nets are laid
# again.
proc start_routed_edits {} {
  remove_fillers
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  return $before
}

# Fill, the detailed route of the nets laid again, and the stage's database
proc finish_routed_edits {stage} {
  filler_placement $::fill_cells
  check_top_placement $::build_dir/$stage
  global_connect
  detailed_route -output_drc $::build_dir/$stage/drc.rpt -verbose 1
  drt::check_drc -output_file $::build_dir/$stage/check_drc.rpt
  save_stage $stage
}

# LEGALIZATION OF NEW CELLS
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

# REROUTE
# The wires of every net on a new or resized cell, and of the other nets named (a dict of name and
# net), are taken up, and global routing lays them again. A named net is looked up again by its
# name, because a later buffer removal may have merged it into the net before that buffer, which
# is then named too.
proc reroute_changed_nets {before others stage} {
  set block [ord::get_db_block]
  set changed {}
  set merged 0
  foreach name [dict keys $others] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr merged
    } else {
      dict set changed $name $net
    }
  }
  set added 0
  set current {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $before $name]} {
      incr added
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $current $name]} {
      incr removed
    }
  }
  puts "$stage: $added cells added, $removed removed, [dict size $changed] nets to route again ($merged named nets merged away)"
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
