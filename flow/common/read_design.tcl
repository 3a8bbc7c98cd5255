source flow/common/checks.tcl

# Options of a command that only the layout tool in use knows, from the file that TOOL_OPTIONS
# names
proc tool_options {command} {
  set ::tool_options {}
  if {[info exists ::env(TOOL_OPTIONS)] && $::env(TOOL_OPTIONS) ne ""} {
    source $::env(TOOL_OPTIONS)
  }
  return [expr {[dict exists $::tool_options $command] ? [dict get $::tool_options $command] : {}}]
}

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef -library $lef
  }
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

proc read_netlist {} {
  read_libraries
  read_verilog $::netlist
  link_design $::design
  read_sdc_strict $::flow_sdc
  setup_timing
}

# Liberty of each corner in timing_corners (name and kit tag, such as {slow SS fast FF}): the
# slow list with the corner's tag in its file names. Without the variable, the slow list alone.
# Macros' views (macro_liberty_files, named *_ss.lib) follow the same corners.
proc read_timing_libraries {} {
  set macro_files [expr {[info exists ::macro_liberty_files] ? $::macro_liberty_files : {}}]
  if {![info exists ::timing_corners]} {
    foreach lib [concat $::liberty_files $macro_files] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}[dict keys $::timing_corners]
  dict for {corner tag} $::timing_corners {
    foreach lib $::liberty_files {
      read_liberty -corner $corner [string map [list _SS_ _${tag}_] $lib]
    }
    foreach lib $macro_files {
      read_liberty -corner $corner [string map [list _ss.lib _[string tolower $tag].lib] $lib]
    }
  }
}

proc read_stage {stage {sdc ""}} {
  read_timing_libraries
  read_db $::build_dir/$stage/$::design.odb
  read_sdc_strict [expr {$sdc eq "" ? $::flow_sdc : $sdc}]
  setup_timing
}

proc setup_timing {} {
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
  write_def $::build_dir/$stage/$::design.def
}

proc l_shape {width height inset} {
  set x_notch [expr {$width / 2.0}]
  set y_notch [expr {$height / 2.0}]
  return [list $inset $inset  [expr {$width - $inset}] $inset \
              [expr {$width - $inset}] [expr {$y_notch - $inset}] \
              [expr {$x_notch - $inset}] [expr {$y_notch - $inset}] \
              [expr {$x_notch - $inset}] [expr {$height - $inset}] \
              $inset [expr {$height - $inset}]]
}
