# openroad takes no script arguments, so they come in ECO_BLOCK, ECO_START and
# ECO_RESULT (the patched database).
source [file join [file dirname [file normalize [info script]]] shapes.tcl]

# Shapes are apart when their edges are at least this many pitches of their
# layer apart across a common run.
set keepout_pitches 2

proc check { keepout_pitches } {
  set start [open_db $::env(ECO_START)]
  set result [open_db $::env(ECO_RESULT)]
  set tech [[$result getDb] getTech]
  set clocks [clock_net_names $start]

  # ROUTING LAYERS OF THE BLOCK
  # Pads on the pins' own layer sit where the cells put them, so only the
  # layers that the router may use are judged.
  lassign [lindex [block_lines $::env(ECO_BLOCK) route_layers] 0] bottom top
  set lowest [[$tech findLayer $bottom] getRoutingLevel]
  set highest [[$tech findLayer $top] getRoutingLevel]
  set pitch {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if { $level >= $lowest && $level <= $highest } {
      dict set pitch [$layer getName] [$layer getPitch]
    }
  }

  set clock_rects {}
  foreach name $clocks {
    foreach rect [metal [net_shapes [$result findNet $name]]] {
      if { [dict exists $pitch [lindex $rect 0]] } {
        lappend clock_rects [list $name {*}[lrange $rect 0 4]]
      }
    }
  }

  # PATCH WIRING
  # Metal of a signal net that its start wiring does not cover.
  set patch_rects {}
  foreach net [$result getNets] {
    set name [$net getName]
    if { $name in $clocks || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set before [$start findNet $name]
    set start_metal [expr {$before eq "NULL" ? {} : [metal [net_shapes $before]]}]
    foreach rect [metal [net_shapes $net]] {
      if { [dict exists $pitch [lindex $rect 0]] } {
        foreach piece [uncovered [lrange $rect 0 4] $start_metal] {
          lappend patch_rects [list $name {*}$piece]
        }
      }
    }
  }
  if { $patch_rects eq {} } {
    error "the result has no patch wiring to judge"
  }

  # SIDEWAYS GAPS
  set failures 0
  set nearest {}
  foreach patch $patch_rects {
    lassign $patch name layer x0 y0 x1 y1
    set limit [expr {$keepout_pitches * [dict get $pitch $layer]}]
    foreach clock $clock_rects {
      lassign $clock clock_name clock_layer cx0 cy0 cx1 cy1
      if { $clock_layer ne $layer } {
        continue
      }
      if { min($x1, $cx1) > max($x0, $cx0) } {
        set gap [expr {max($cy0 - $y1, $y0 - $cy1)}]
      } elseif { min($y1, $cy1) > max($y0, $cy0) } {
        set gap [expr {max($cx0 - $x1, $x0 - $cx1)}]
      } else {
        continue
      }
      set pitches [expr {double($gap) / [dict get $pitch $layer]}]
      if { $nearest eq {} || $pitches < [lindex $nearest 0] } {
        set nearest [list $pitches $name $layer $clock_name $gap]
      }
      if { $gap < $limit } {
        puts "NEAR $name $layer $x0 $y0 $x1 $y1 and $clock_name $cx0 $cy0 $cx1 $cy1: gap $gap < $limit"
        incr failures
      }
    }
  }
  puts "judged [llength $patch_rects] patch shapes against [llength $clock_rects] clock shapes of\
    [llength $clocks] clock nets"
  if { $nearest ne {} } {
    lassign $nearest pitches name layer clock_name gap
    puts "nearest: $name to $clock_name on $layer, $gap dbu ([format %.2f $pitches] pitches)"
  }
  return $failures
}

if { [catch { check $keepout_pitches } failures] } {
  puts "ERROR $failures"
  exit 1
}
exit [expr {$failures > 0}]
