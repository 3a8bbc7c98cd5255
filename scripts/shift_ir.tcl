proc input_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

proc require_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty input $file"
  }
}

proc nominal_voltage {liberty} {
  set channel [open $liberty]
  if {[string match *.gz $liberty]} {
    zlib push gunzip $channel
  }
  set voltage ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([\d.]+)} $line -> voltage]} {
      break
    }
  }
  close $channel
  if {$voltage eq ""} {
    error "no nom_voltage in $liberty"
  }
  return $voltage
}

# Shift power: every register of the scan phases takes new random data on each edge (activity
# 0.5 a shift cycle), and so do the inputs. The phases themselves toggle as clocks. The functional
# clocks stand at 0 by the mode's constraints, so their registers and trees draw leakage alone.
proc set_shift_activity {phases} {
  set registers [all_registers -clock $phases -output_pins]
  if {[llength $registers] == 0} {
    error "no register runs on [lmap clock $phases {get_full_name $clock}]"
  }
  set reference [get_full_name [lindex $phases 0]]
  set_power_activity -input -activity 0.5 -clock $reference
  set_power_activity -pins $registers -activity 0.5 -clock $reference
  puts "shift_ir activity=0.5 per [get_property [lindex $phases 0] period] ps on [llength $registers] register outputs and the inputs"
}

# Worst drop of one net over the pins of the voltage file, in volts
proc worst_drop {net supply csv} {
  set channel [open $csv]
  gets $channel header
  set worst ""
  set where ""
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set where [lindex $fields 0]
    }
  }
  close $channel
  if {$worst eq ""} {
    error "$csv holds no pin of $net"
  }
  return [list $worst $where]
}

proc analyze_net {level net supply output options} {
  set csv $output/${level}_$net.voltage.csv
  file delete $csv
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
  analyze_power_grid -net $net -voltage_file $csv -error_file $output/${level}_$net.grid.rpt {*}$options
  require_file $csv
  lassign [worst_drop $net $supply $csv] drop where
  puts [format "shift_ir level=%s net=%s worst_drop_mv=%.2f drop_pct=%.3f at=%s" $level $net \
          [expr {1000.0 * $drop}] [expr {100.0 * $drop / $supply}] $where]
  return $drop
}

# Sources of one net from the pdn stage's list, as lines of x, y, size and volts
proc write_sources {toml net size volts file} {
  set channel [open $toml]
  set text [read $channel]
  close $channel
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    error "no sources.$net in $toml"
  }
  set points [regexp -all -inline {\["\w+", ([-\d.eE+]+), ([-\d.eE+]+)\]} $body]
  if {[llength $points] == 0} {
    error "sources.$net in $toml lists no point"
  }
  set channel [open $file w]
  foreach {match x y} $points {
    puts $channel "$x, $y, $size, $volts"
  }
  close $channel
  return [expr {[llength $points] / 3}]
}

if {[catch {
  set level [input_setting CHECK_LEVEL]
  set corner [string toupper [input_setting CHECK_CORNER TT]]
  set output [input_setting CHECK_OUTPUT]
  set_thread_count [input_setting CHECK_THREADS]
  file mkdir $output
  switch -- $level {
    tile {source flow/tile/config.tcl}
    top {source flow/top/config.tcl}
    default {error "CHECK_LEVEL is $level, not tile or top"}
  }
  source flow/common/checks.tcl

  # LIBRARIES
  set libraries [lmap lib $liberty_files {string map [list _SS_ _${corner}_] $lib}]
  set supply [nominal_voltage [lsearch -inline $libraries *SEQ_RVT*]]
  if {$level eq "top"} {
    set tile_liberty [string map [list _ss.lib _[string tolower $corner].lib] $tile_liberty]
    lappend libraries $tile_liberty views/bond_phy/bond_phy_[string tolower $corner].lib
  }
  foreach lib $libraries {
    require_file $lib
    read_liberty $lib
  }

  # DESIGN
  if {$level eq "tile"} {
    set database [input_setting CHECK_TILE_ODB]
    set spef [input_setting CHECK_TILE_SPEF]
    set sdc sdc/lrc_tile_shift.sdc
  } else {
    set database [input_setting CHECK_TOP_ODB]
    set spef [expr {[info exists ::env(CHECK_TOP_SPEF)] ? $::env(CHECK_TOP_SPEF) : ""}]
    set sdc sdc/sanidine_lrc_shift.sdc
  }
  require_file $database
  if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef -library $lef
    }
    read_def $database
  } else {
    read_db $database
  }
  read_sdc_strict $sdc
  source $platform_dir/setRC.tcl
  if {$spef ne ""} {
    require_file $spef
    read_spef $spef
    puts "shift_ir level=$level parasitics=$spef"
  } else {
    estimate_parasitics -placement
    puts "shift_ir level=$level parasitics=placement estimate"
  }

  # POWER
  set_shift_activity [get_clocks [expr {$level eq "tile" ? "scan_clk_*" : "scan_ph*"}]]
  with_output_to_variable report {report_power}
  set channel [open $output/${level}_power.rpt w]
  puts $channel $report
  close $channel
  if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> own_power]} {
    error "no total in the power report"
  }

  if {$level eq "tile"} {
    # A tile feeds each net over its M6 pins, which the top's M7 straps reach all along.
    set drops {}
    foreach net {VDD VSS} {
      dict set drops $net [analyze_net tile $net $supply $output {-source_type FULL}]
    }
    puts [format "shift_ir level=tile corner=%s supply_v=%.3f power_mw=%.2f" $corner $supply [expr {1000.0 * $own_power}]]
    set channel [open $output/tile.result w]
    puts $channel "corner $corner"
    puts $channel "supply_v $supply"
    puts $channel "power_w $own_power"
    dict for {net drop} $drops {
      puts $channel "drop_v.$net $drop"
    }
    close $channel
    exit 0
  }

  # TILE RESULT
  set tile_result [input_setting CHECK_TILE_RESULT]
  require_file $tile_result
  set channel [open $tile_result]
  set tile [dict create {*}[read $channel]]
  close $channel
  foreach key {corner supply_v power_w drop_v.VDD drop_v.VSS} {
    if {![dict exists $tile $key]} {
      error "$tile_result has no $key"
    }
  }
  if {[dict get $tile corner] ne $corner} {
    error "$tile_result is of corner [dict get $tile corner], not $corner"
  }

  # Each tile draws the power of its own shift analysis. Its Liberty view has none.
  set tiles [get_cells -quiet -filter "ref_name == $tile_master" *]
  if {[llength $tiles] != 8} {
    error "the top holds [llength $tiles] instances of $tile_master, not 8"
  }
  foreach cell $tiles {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [dict get $tile power_w]
  }
  set total_power [expr {$own_power + [llength $tiles] * [dict get $tile power_w]}]
  puts [format "shift_ir level=top corner=%s supply_v=%.3f power_mw=%.2f with_tiles_mw=%.2f" $corner $supply \
          [expr {1000.0 * $own_power}] [expr {1000.0 * $total_power}]]

  # TOP GRID
  # The mesh layers take the flow's resistances, as the pdn stage set them. Each bump feeds
  # its net at the listed points, each a square as wide as a mesh strap.
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set sources [input_setting CHECK_POWER_SOURCES]
  require_file $sources
  set limit [input_setting CHECK_IR_LIMIT]
  set failures {}
  foreach net {VDD VSS} {
    set vsrc $output/top_$net.vsrc
    set count [write_sources $sources $net $mesh_strap_width [expr {$net eq "VSS" ? 0.0 : $supply}] $vsrc]
    puts "shift_ir level=top net=$net sources=$count from $sources"
    set top_drop [analyze_net top $net $supply $output [list -vsrc $vsrc]]
    set tile_drop [dict get $tile drop_v.$net]
    set sum [expr {100.0 * ($top_drop + $tile_drop) / $supply}]
    set result [expr {$sum <= $limit ? "pass" : "fail"}]
    puts [format "shift_ir sum net=%s tile_mv=%.2f top_mv=%.2f total_mv=%.2f total_pct=%.3f limit_pct=%s result=%s" \
            $net [expr {1000.0 * $tile_drop}] [expr {1000.0 * $top_drop}] [expr {1000.0 * ($top_drop + $tile_drop)}] \
            $sum $limit $result]
    if {$result eq "fail"} {
      lappend failures $net
    }
  }
  puts "shift_ir result=[expr {[llength $failures] ? "fail" : "pass"}]"
  exit [expr {[llength $failures] ? 1 : 0}]
} message]} {
  puts "shift_ir error: $message"
  exit 1
}
