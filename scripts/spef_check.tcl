# Loads of a SPEF that no chain of resistors joins to a driver of their net, and the nets that
# hold them. Ports count as drivers or loads by their direction seen from inside the block.
proc spef_unjoined_loads {file} {
  set channel [open $file]
  fconfigure $channel -buffersize 1048576
  set unjoined 0
  set nets 0
  set section ""
  while {[gets $channel line] >= 0} {
    switch -- [lindex [split $line " "] 0] {
      "*D_NET" {
        set section conn
        array unset parent
        set drivers {}
        set loads {}
      }
      "*CAP" {
        set section cap
      }
      "*RES" {
        set section res
      }
      "*END" {
        if {[llength $drivers] > 0} {
          set root [spef_root parent [lindex $drivers 0]]
          set missed 0
          foreach load $loads {
            if {[spef_root parent $load] ne $root} {
              incr missed
            }
          }
          if {$missed > 0} {
            incr unjoined $missed
            incr nets
          }
        }
        set section ""
      }
      default {
        if {$section eq "res"} {
          lassign $line index from to
          if {$to ne ""} {
            set from_root [spef_root parent $from]
            set to_root [spef_root parent $to]
            if {$from_root ne $to_root} {
              set parent($from_root) $to_root
            }
          }
        } elseif {$section eq "conn"} {
          lassign $line kind node direction
          set driving [expr {$kind eq "*I" ? "O" : "I"}]
          if {$direction eq $driving} {
            lappend drivers $node
          } elseif {$direction in {I O}} {
            lappend loads $node
          }
        }
      }
    }
  }
  close $channel
  return [list $unjoined $nets]
}

proc spef_root {name node} {
  upvar 1 $name parent
  while {[info exists parent($node)]} {
    set node $parent($node)
  }
  return $node
}

# Reads one corner's SPEF for the timer and fails on any load that it leaves unjoined
proc read_spef_checked {corner file} {
  lassign [spef_unjoined_loads $file] loads nets
  puts "spef_check $file unjoined_loads=$loads nets=$nets"
  if {$loads > 0} {
    error "$file leaves $loads loads of $nets nets unjoined to their drivers"
  }
  read_spef -corner $corner $file
}
