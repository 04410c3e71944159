# openroad takes no script arguments, so they come in ECO_BLOCK, ECO_START,
# ECO_CHANGES, ECO_RESULT (the patched database), ECO_WIRES, ECO_LAYOUT
# (unrouted, dropped, beside or hand), ECO_OUT and ECO_WORK.
source [file join [file dirname [file normalize [info script]]] shapes.tcl]

proc list_lines { kinds } {
  set channel [open $::env(ECO_CHANGES)]
  set lines {}
  foreach line [split [read $channel] \n] {
    if { [lindex $line 0] in $kinds } {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# A retied pin is left open, since no check reads the tie nets.
proc move_pins { block } {
  foreach line [list_lines {add_net reclaim disconnect connect retie}] {
    lassign $line kind _ first second
    if { $kind eq "add_net" } {
      odb::dbNet_create $block $first
      continue
    }
    if { $kind eq "reclaim" } {
      set inst [find_inst $block $first]
      if { $inst eq "NULL" } {
        error "no instance $first"
      }
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          $iterm disconnect
        }
      }
      continue
    }
    set slash [string last / $first]
    set inst [$block findInst [string range $first 0 $slash-1]]
    if { $inst eq "NULL" } {
      error "no instance for $first"
    }
    set iterm [$inst findITerm [string range $first $slash+1 end]]
    $inst setDoNotTouch 0
    $iterm disconnect
    if { $kind eq "connect" } {
      $iterm connect [find_net $block $second]
    }
  }
}

proc add_path { encoder net layer } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath $layer ROUTED
}

# Extracted as the start's SPEF was, into ECO_WORK/CORNER.spef.
proc extract_corners { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [block_path $::env(ECO_BLOCK) \
    [lindex [block_lines $::env(ECO_BLOCK) rcx_rules] 0 0]]
  foreach line [block_lines $::env(ECO_BLOCK) corner] {
    write_spef [file join $::env(ECO_WORK) [lindex $line 0].spef]
  }
}

proc make_layout { mode } {
  switch -- $mode {
    unrouted {
      # PINS MOVED, NO WIRING ADDED
      read_db $::env(ECO_START)
      move_pins [ord::get_db_block]
      write_db $::env(ECO_OUT)
    }
    dropped {
      # PINS MOVED ON A START THAT LOST A SEGMENT OF A GROWN NET
      read_db $::env(ECO_START)
      set block [ord::get_db_block]
      set added [lmap line [list_lines add_net] { lindex $line 2 }]
      set grown {}
      foreach line [list_lines connect] {
        if { [lindex $line 3] ni $added } {
          lappend grown [[find_net $block [lindex $line 3]] getName]
        }
      }
      if { $grown eq {} } {
        error "the change list grows no existing net"
      }
      set def [file join $::env(ECO_WORK) start.def]
      write_def $def
      set channel [open $def]
      set text [read $channel]
      close $channel

      # The first plain segment after the net's first path goes.
      set name [lindex $grown 0]
      set begin [string first "\n    - $name " $text]
      set end [string first ";" $text $begin]
      set routing [string range $text $begin $end]
      if { $begin < 0 || ![regexp -indices -line {^ *NEW M[0-9]+ \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)$} \
             $routing line] } {
        error "no plain segment of $name in the start DEF"
      }
      puts "dropped from $name:[string range $routing {*}$line]"
      lassign $line first last
      set text [string replace $text [expr {$begin + $first}] [expr {$begin + $last + 1}]]
      set spoiled [file join $::env(ECO_WORK) dropped.def]
      set channel [open $spoiled w]
      puts -nonewline $channel $text
      close $channel

      set db [odb::dbDatabase_create]
      foreach lef [lindex [block_lines $::env(ECO_BLOCK) lef] 0] {
        odb::read_lef $db [block_path $::env(ECO_BLOCK) $lef]
      }
      set block [[odb::read_def [$db getTech] $spoiled] getBlock]
      move_pins $block
      odb::write_db $db $::env(ECO_OUT)
    }
    beside {
      read_db $::env(ECO_RESULT)
      set block [ord::get_db_block]
      set tech [[ord::get_db] getTech]
      set added [lmap line [list_lines add_net] { lindex $line 2 }]
      if { $added eq {} } {
        error "the change list adds no net"
      }
      set net [find_net $block [lindex $added 0]]

      # A NEW NET RUNS ONE PITCH FROM THE LONGEST CLOCK SEGMENT
      lassign [lindex [block_lines $::env(ECO_BLOCK) route_layers] 0] bottom top
      set lowest [[$tech findLayer $bottom] getRoutingLevel]
      set highest [[$tech findLayer $top] getRoutingLevel]
      set longest {}
      set length 0
      foreach name [clock_net_names $block] {
        foreach rect [metal [net_shapes [$block findNet $name]]] {
          lassign $rect layer x0 y0 x1 y1
          set level [[$tech findLayer $layer] getRoutingLevel]
          if { [llength $rect] == 5 && $level >= $lowest && $level <= $highest
               && max($x1 - $x0, $y1 - $y0) > $length } {
            set longest $rect
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
          }
        }
      }
      if { $longest eq {} } {
        error "no clock segment on the routing layers"
      }

      lassign $longest layer x0 y0 x1 y1
      set pitch [[$tech findLayer $layer] getPitch]
      set encoder [odb::dbWireEncoder]
      add_path $encoder $net [$tech findLayer $layer]
      if { $x1 - $x0 > $y1 - $y0 } {
        set y [expr {($y0 + $y1) / 2 + $pitch}]
        $encoder addPoint [expr {$x0 + $pitch}] $y
        $encoder addPoint [expr {$x1 - $pitch}] $y
      } else {
        set x [expr {($x0 + $x1) / 2 + $pitch}]
        $encoder addPoint $x [expr {$y0 + $pitch}]
        $encoder addPoint $x [expr {$y1 - $pitch}]
      }
      $encoder end
      puts "added to [$net getName] on $layer beside $longest"
      write_db $::env(ECO_OUT)
      extract_corners
    }
    hand {
      # PINS MOVED AND ROUTED BY HAND
      # Each line of ECO_WIRES is a net, a layer, then points and via names.
      read_db $::env(ECO_START)
      set block [ord::get_db_block]
      set tech [[ord::get_db] getTech]
      move_pins $block
      set channel [open $::env(ECO_WIRES)]
      foreach line [split [read $channel] \n] {
        if { [string trim $line] eq "" || [string index $line 0] eq "#" } {
          continue
        }
        set items [lassign $line name layer]
        set net [find_net $block $name]
        if { $net eq "NULL" || [$tech findLayer $layer] eq "NULL" } {
          error "unknown net or layer in: $line"
        }
        set encoder [odb::dbWireEncoder]
        add_path $encoder $net [$tech findLayer $layer]
        while { $items ne {} } {
          set items [lassign $items item]
          if { [string is integer -strict $item] } {
            set items [lassign $items y]
            $encoder addPoint $item $y
          } elseif { [$tech findVia $item] ne "NULL" } {
            $encoder addTechVia [$tech findVia $item]
          } else {
            error "unknown via $item"
          }
        }
        $encoder end
      }
      close $channel
      write_db $::env(ECO_OUT)
      extract_corners
    }
    default {
      error "unknown ECO_LAYOUT $mode"
    }
  }
}

if { [catch { make_layout $::env(ECO_LAYOUT) } message] } {
  puts "ERROR $message"
  exit 1
}
