# Plain flops and their scan twins. Every ASAP7 scan flop has QN only, so a flop with Q
# gets its twin plus an inverter on the old Q net.
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4
}

proc scan_twin {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
    return ""
  }
  set twins [dict create {*}$::scan_twins]
  if {![dict exists $twins $base]} {
    return ""
  }
  return [list [dict get $twins $base]$flavour [string match "*Qx4" $base] $flavour]
}

proc excluded_from_scan {name patterns} {
  foreach pattern $patterns {
    if {[string match -nocase $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Flops whose names match one of the patterns stay plain, and blocks (LEF class BLOCK) are
# left to their own views.
proc swap_scan_flops {exclude_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set inverted 0
  set excluded {}
  set unscannable {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set twin [scan_twin [$master getName]]
    if {[excluded_from_scan $name $exclude_patterns]} {
      lappend excluded $name
      continue
    }
    if {$twin eq ""} {
      if {![string match ICG* [$master getName]]} {
        lappend unscannable "$name ([$master getName])"
      }
      continue
    }
    lassign $twin twin_name has_q flavour
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
      error "scan swap: no master $twin_name"
    }

    # Keep the name: the old cell steps aside before its twin is made
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename ${name}__plain
    set scan_inst [odb::dbInst_create $block $twin_master $name]
    odb::dbInst_destroy $inst

    foreach pin {CLK D} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    if {$has_q} {
      set qn_net [odb::dbNet_create $block ${name}__qn]
      [$scan_inst findITerm QN] connect $qn_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx2$flavour] ${name}__q]
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect [dict get $nets Q]
      incr inverted
    } else {
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
    incr swapped
  }

  puts "scan swap: $swapped flops to scan flops ($inverted with an inverter for Q), [llength $excluded] excluded"
  foreach name $excluded {
    puts "  excluded: $name"
  }
  if {[llength $unscannable] > 0} {
    error "scan swap: [llength $unscannable] flops without a scan twin, first: [lindex $unscannable 0]"
  }
  return $swapped
}
