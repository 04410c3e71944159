# Facts about a routed database for run_record_tests. openroad takes no
# script arguments, so the step comes in ECO_CHECK, the database in ECO_DB
# and the rest in ECO_NETS, ECO_NET, ECO_DONT_TOUCH, ECO_SPECIAL, ECO_OUT,
# ECO_BLOCK, ECO_COUNT and ECO_SEED.
set check $::env(ECO_CHECK)
if { $check ni {noise_loaded noise_given} } {
  read_db $::env(ECO_DB)
  set block [ord::get_db_block]
}

proc bare { name } {
  return [string map {\\ {}} $name]
}

# Names are given as write_verilog writes them, without escapes.
proc find_net { block name } {
  foreach net [$block getNets] {
    if { [bare [$net getName]] eq $name } {
      return $net
    }
  }
  return NULL
}

# CLOCK NETS
# Every net on the way back from a register or macro clock pin (LEF use
# CLOCK) to its source, through the cells that drive it.
proc clock_nets { block } {
  set found [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" } {
        lappend frontier [$iterm getNet]
      }
    }
  }
  while { [llength $frontier] } {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set name [bare [$net getName]]
    if { [dict exists $found $name] } {
      continue
    }
    dict set found $name 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] } {
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend frontier [$input getNet]
        }
      }
    }
  }
  return $found
}

# CONNECTIVITY OF A NET'S WIRING
# Shapes on one layer that touch are joined, a via joins its two routing
# layers, and every pin must touch the one piece that results.
proc touches { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc find_root { parents_name node } {
  upvar $parents_name parents
  while { $parents($node) != $node } {
    set parents($node) $parents($parents($node))
    set node $parents($node)
  }
  return $node
}

proc routed_problem { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return "no wire"
  }
  # pieces: {layers box}, decoded path by path. Opcodes are those of
  # dbWireDecoder: 0 path, 1 junction, 2 short, 3 vwire, 4 point, 5 point
  # with extension, 6 via, 7 tech via, 12 end. Patch rectangles (8) are
  # left out, since the decoder gives their offsets only through reference
  # arguments that Tcl cannot pass, and a router's patch joins nothing.
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer {}
  set last {}
  set points [dict create]
  while { 1 } {
    set op [$decoder next]
    if { $op == 12 } {
      break
    }
    switch $op {
      0 {
        set layer [$decoder getLayer]
        set last {}
      }
      1 - 2 - 3 {
        set layer [$decoder getLayer]
        set last [dict get $points [$decoder getJunctionValue]]
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        dict set points [$decoder getJunctionId] $point
        if { [llength $last] } {
          set half [expr {[$layer getWidth] / 2}]
          lassign $last x0 y0
          lassign $point x1 y1
          set box [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                     [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
          lappend pieces [list [list [$layer getName]] $box]
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        set bbox [$via getBBox]
        lassign $last x y
        set box [list [expr {$x + [$bbox xMin]}] [expr {$y + [$bbox yMin]}] \
                   [expr {$x + [$bbox xMax]}] [expr {$y + [$bbox yMax]}]]
        lappend pieces [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $box]
        dict set points [$decoder getJunctionId] $last
        set layer [$decoder getLayer]
      }
    }
  }
  if { ![llength $pieces] } {
    return "no shapes"
  }
  set wires [llength $pieces]
  set pins {}
  foreach iterm [$net getITerms] {
    set pin "[bare [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pieces [list [list [$layer getName]] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      lappend pins [expr {[llength $pieces] - 1}] $pin
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pieces [list [list [[$box getTechLayer] getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        lappend pins [expr {[llength $pieces] - 1}] [bare [$bterm getName]]
      }
    }
  }
  set count [llength $pieces]
  for { set i 0 } { $i < $count } { incr i } {
    set parents($i) $i
  }
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $pieces $i] layers_i box_i
    for { set j [expr {$i + 1}] } { $j < $count } { incr j } {
      lassign [lindex $pieces $j] layers_j box_j
      set shared 0
      foreach layer $layers_i {
        if { $layer in $layers_j } {
          set shared 1
        }
      }
      if { $shared && [touches $box_i $box_j] } {
        set parents([find_root parents $i]) [find_root parents $j]
      }
    }
  }
  # every wire piece and every pin (one of its shapes) in one piece
  set root [find_root parents 0]
  for { set i 0 } { $i < $wires } { incr i } {
    if { [find_root parents $i] != $root } {
      return "wiring in more than one piece"
    }
  }
  set reached [dict create]
  set named [dict create]
  foreach {index pin} $pins {
    dict set named $pin 1
    if { [find_root parents $index] == $root } {
      dict set reached $pin 1
    }
  }
  foreach pin [dict keys $named] {
    if { ![dict exists $reached $pin] } {
      return "pin $pin not reached"
    }
  }
  return ""
}

proc pin_count { net } {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

switch $check {
  classify {
    # net NAME KIND PINS ROUTED FLAGS
    set clocks [clock_nets $block]
    set lines {}
    foreach net [$block getNets] {
      set name [bare [$net getName]]
      set kind signal
      if { [$net getSigType] in {POWER GROUND} } {
        set kind supply
      } elseif { [dict exists $clocks $name] || [$net getSigType] eq "CLOCK" } {
        set kind clock
      }
      set flags {}
      if { [$net isSpecial] } {
        lappend flags special
      }
      if { [$net isDoNotTouch] } {
        lappend flags dont_touch
      }
      set routed [expr {[$net getWire] ne "NULL" ? "routed" : "unrouted"}]
      lappend lines "net $name $kind [pin_count $net] $routed [expr {[llength $flags] ? [join $flags ,] : "-"}]"
    }
    foreach line [lsort $lines] {
      puts $line
    }
  }
  routed {
    foreach name $::env(ECO_NETS) {
      set net [find_net $block $name]
      if { $net eq "NULL" } {
        puts "open $name no such net"
        continue
      }
      set problem [routed_problem $net]
      if { $problem eq "" } {
        puts "routed $name"
      } else {
        puts "open $name $problem"
      }
    }
  }
  logic {
    # the pins of every net, so that two databases compare by text
    set lines {}
    foreach net [$block getNets] {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[bare [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] {
        lappend pins [bare [$bterm getName]]
      }
      lappend lines "[bare [$net getName]] [lsort $pins]"
    }
    foreach line [lsort $lines] {
      puts $line
    }
  }
  rule {
    # the net's non-default rule against each routing layer's own spacing
    set net [find_net $block $::env(ECO_NET)]
    set rule [$net getNonDefaultRule]
    if { $rule eq "NULL" } {
      puts "rule none"
    } else {
      puts "rule [$rule getName]"
      foreach layer [[[ord::get_db] getTech] getLayers] {
        if { [$layer getType] ne "ROUTING" } {
          continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if { $layer_rule ne "NULL" } {
          puts "layer [$layer getName] [$layer_rule getSpacing] [$layer getSpacing]"
        }
      }
    }
  }
  mark {
    [find_net $block $::env(ECO_DONT_TOUCH)] setDoNotTouch 1
    [find_net $block $::env(ECO_SPECIAL)] setSpecial
    write_db $::env(ECO_OUT)
  }
  unwire {
    odb::dbWire_destroy [[find_net $block $::env(ECO_NET)] getWire]
    write_db $::env(ECO_OUT)
  }
  shift_pin {
    # moves the instance of the net's first instance pin by two microns, so
    # the wire no longer reaches it
    set iterm [lindex [[find_net $block $::env(ECO_NET)] getITerms] 0]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
    write_db $::env(ECO_OUT)
  }
  noise_loaded {
    lappend auto_path [file join $::env(ECO_ROOT) tcl]
    package require eco
    eco::open_block $::env(ECO_BLOCK) -odb $::env(ECO_DB)
    eco::noise_list -block $::env(ECO_BLOCK) -count $::env(ECO_COUNT) -seed $::env(ECO_SEED) -out $::env(ECO_OUT)
  }
  noise_given {
    lappend auto_path [file join $::env(ECO_ROOT) tcl]
    package require eco
    eco::noise_list -block $::env(ECO_BLOCK) -odb $::env(ECO_DB) -count $::env(ECO_COUNT) \
      -seed $::env(ECO_SEED) -out $::env(ECO_OUT)
  }
  default {
    puts stderr "unknown check $check"
    exit 1
  }
}
