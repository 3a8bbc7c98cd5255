# Clock group of every scan flop, found by tracing its clock pin back through buffers,
# inverters and clock gates to a clock mux. The mux is known by its instance name or, where
# synthesis has renamed it, by the scan clock port that reaches one of its inputs.
proc is_clock_buffer {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)[^_]*_ASAP7} $master_name]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none ""]
}

proc port_behind_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "cell"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_clock_buffer [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc mux_group {inst} {
  set name [$inst getName]
  foreach {group pattern} $::scan_mux_patterns {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set port [port_behind_buffers [$iterm getNet]]
    foreach {group clock_port} $::scan_clock_ports {
      if {$port eq $clock_port && $group ni $groups} {
        lappend groups $group
      }
    }
  }
  if {[llength $groups] == 1} {
    return [lindex $groups 0]
  }
  return ""
}

proc clock_group {net} {
  global clock_group_of_net
  set visited {}
  while {1} {
    set net_name [$net getName]
    if {[info exists clock_group_of_net($net_name)]} {
      set group $clock_group_of_net($net_name)
      break
    }
    lappend visited $net_name
    lassign [driver_of $net] kind driver
    if {$kind ne "cell"} {
      set group ""
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_clock_buffer $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set group [mux_group $inst]
      break
    }
    if {$net eq "NULL"} {
      set group ""
      break
    }
  }
  foreach net_name $visited {
    set clock_group_of_net($net_name) $group
  }
  return $group
}

proc remove_dead_drivers {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    lassign [driver_of $net] kind driver
    if {$kind ne "cell"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![is_clock_buffer $master_name] && ![string match TIE* $master_name]} {
      return
    }
    set input_net "NULL"
    if {[is_clock_buffer $master_name]} {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains of one group: the group's flops are cut into horizontal bands of equal count, bottom
# to top, and each band is walked rightwards along its lower half and back along its upper
# half, so that both ends of a chain lie at the left edge beside its ports.
proc order_chains {flops chain_count} {
  set located {}
  foreach inst $flops {
    lassign [flop_location $inst] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 2 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $located $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $outward $inward] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# Every scan flop joins the group of the clock mux that its clock comes from, and each group is
# cut into chains_per_group chains, numbered from first_chain in the order of the groups.
proc stitch_scan_chains {chains_per_group {groups {A B}} {first_chain 0}} {
  set block [ord::get_db_block]

  set members [dict create]
  foreach group $groups {
    dict set members $group {}
  }
  set orphans {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set group [clock_group [[$inst findITerm CLK] getNet]]
    if {$group eq "" || ![dict exists $members $group]} {
      lappend orphans [$inst getName]
      continue
    }
    dict lappend members $group $inst
  }
  if {[llength $orphans] > 0} {
    error "scan stitch: [llength $orphans] scan flops reach no clock mux of the groups $groups, first: [lindex $orphans 0]"
  }

  set scan_enable [$block findNet scan_en]
  set chain $first_chain
  foreach group $groups {
    set flops [dict get $members $group]
    if {[llength $flops] < $chains_per_group} {
      error "scan stitch: group $group has only [llength $flops] scan flops"
    }
    foreach order [order_chains $flops $chains_per_group] {
      set previous [$block findNet scan_in\[$chain\]]
      if {$previous eq "NULL"} {
        error "scan stitch: no net on scan_in\[$chain\]"
      }
      foreach inst $order {
        foreach pin {SI SE} {
          set iterm [$inst findITerm $pin]
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
        }
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [[$inst findITerm QN] getNet]
      }

      set port [$block findBTerm scan_out\[$chain\]]
      set old_net [$port getNet]
      if {$old_net ne "NULL"} {
        $port disconnect
        remove_dead_drivers $old_net
      }
      $port connect $previous
      puts [format "scan stitch: chain %2d, group %s, %d flops" $chain $group [llength $order]]
      incr chain
    }
  }
}
