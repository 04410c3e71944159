# openroad takes no script arguments, so they come in ECO_START, ECO_RESULT
# (the patched database) and ECO_CHANGES.
source [file join [file dirname [file normalize [info script]]] shapes.tcl]

proc union_root { name } {
  upvar parent parent
  while { $parent($name) ne $name } {
    set name $parent($name)
  }
  return $name
}

# Pins of the net that its wire leaves outside the largest joined group.
proc open_pins { net } {
  array set parent {}
  set rects {}
  foreach shape [metal [net_shapes $net]] {
    set parent([llength $rects]) [llength $rects]
    lappend rects $shape
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins [pin_name $iterm] $shapes
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [$bterm getName] $shapes
  }

  # Touching rectangles and the pads of one via are joined, and a pin joins
  # every rectangle that touches one of its shapes.
  set count [llength $rects]
  for { set i 0 } { $i < $count } { incr i } {
    set a [lindex $rects $i]
    for { set j [expr {$i + 1}] } { $j < $count } { incr j } {
      set b [lindex $rects $j]
      if { [touch $a $b] || ([llength $a] == 6 && [lindex $a 5] eq [lindex $b 5]) } {
        set parent([union_root $i]) [union_root $j]
      }
    }
  }
  foreach {pin shapes} $pins {
    set parent($pin) $pin
    for { set i 0 } { $i < $count } { incr i } {
      foreach shape $shapes {
        if { [touch $shape [lindex $rects $i]] } {
          set parent([union_root $i]) [union_root $pin]
          break
        }
      }
    }
  }
  set groups {}
  foreach {pin shapes} $pins {
    dict lappend groups [union_root $pin] $pin
  }
  set largest {}
  dict for {root members} $groups {
    if { [llength $members] > [llength $largest] } {
      set largest $members
    }
  }
  set apart {}
  foreach {pin shapes} $pins {
    if { $pin ni $largest } {
      lappend apart $pin
    }
  }
  return $apart
}

proc check { } {
  set start [open_db $::env(ECO_START)]
  set result [open_db $::env(ECO_RESULT)]

  # NETS THE LIST GROWS
  # A pin ends on the net of its last connect, or off its start net after a
  # disconnect, a retie or the reclaim of its cell (outputs only).
  set added {}
  set gained {}
  set moved {}
  set channel [open $::env(ECO_CHANGES)]
  foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
      add_net { dict set added [lindex $line 2] 1 }
      connect {
        dict lappend gained [lindex $line 3] [lindex $line 2]
        dict set moved [lindex $line 2] [lindex $line 3]
      }
      disconnect - retie { dict set moved [lindex $line 2] {} }
      reclaim {
        set inst [find_inst $start [lindex $line 2]]
        if { $inst eq "NULL" } {
          error "reclaimed instance [lindex $line 2] is missing from the start"
        }
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
            dict set moved [string map {\\ {}} [pin_name $iterm]] {}
          }
        }
      }
    }
  }
  close $channel
  set grown {}
  foreach name [lsort [dict keys $gained]] {
    if { ![dict exists $added $name] } {
      lappend grown $name
    }
  }
  if { $grown eq {} } {
    error "the change list grows no existing net"
  }

  set failures 0
  foreach name $grown {
    set before [find_net $start $name]
    set after [find_net $result $name]
    if { $before eq "NULL" || $after eq "NULL" } {
      error "net $name is missing from the start or the result"
    }
    if { [$before getWire] eq "NULL" } {
      error "net $name has no wire at the start"
    }

    # START WIRING KEPT
    # Vias on pins that the net loses may go, with their pads.
    set lost_pins {}
    foreach iterm [$before getITerms] {
      set pin [string map {\\ {}} [pin_name $iterm]]
      if { [dict exists $moved $pin] && [dict get $moved $pin] ne $name } {
        foreach geometry [$iterm getGeometries] {
          lappend lost_pins [lindex $geometry 1]
        }
      }
    }
    set final [net_shapes $after]
    set final_metal [metal $final]
    set excused {}
    set kept 0
    set index -1
    foreach shape [net_shapes $before] {
      incr index
      if { [lindex $shape 0] eq "via" } {
        lassign $shape _ via x y
        foreach rect $lost_pins {
          if { [$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y && $y <= [$rect yMax] } {
            dict set excused $index 1
          }
        }
        if { [dict exists $excused $index] } {
          continue
        }
        if { $shape ni $final } {
          puts "MISSING $name $shape"
          incr failures
          continue
        }
      } elseif { [llength $shape] == 6 && [dict exists $excused [lindex $shape 5]] } {
        continue
      } elseif { [uncovered $shape $final_metal] ne {} } {
        puts "MISSING $name $shape"
        incr failures
        continue
      }
      incr kept
    }
    puts "KEPT $name: $kept start shapes found in the result, [dict size $excused] vias on lost pins excused"
  }

  # CONNECTED
  foreach name [lsort [concat $grown [dict keys $added]]] {
    set net [find_net $result $name]
    if { $net eq "NULL" } {
      error "net $name is missing from the result"
    }
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set apart [open_pins $net]
    if { $apart ne {} } {
      puts "OPEN $name: [llength $apart] of $pin_count pins apart from the rest: [join $apart { }]"
      incr failures
    } else {
      puts "CONNECTED $name: $pin_count pins"
    }
  }
  return $failures
}

if { [catch { check } failures] } {
  puts "ERROR $failures"
  exit 1
}
exit [expr {$failures > 0}]
