namespace eval eco {

# GCELL GRID
# Capacity and usage are counted from the layout itself, not from global
# routing, so that they describe the wires that are really there. A track is
# lost at an edge when a shape crosses the boundary between the two gcells
# within one spacing of the track.
proc gcell_grid { block } {
  set grid [$block getGCellGrid]
  if { $grid ne "NULL" && [llength [$grid getGridX]] > 1 } {
    return [list [$grid getGridX] [$grid getGridY]]
  }
  # Without a stored grid, use global routing's default of 15 rows a gcell.
  set row [lindex [$block getRows] 0]
  set step [expr {15 * [[$row getSite] getHeight]}]
  set die [$block getDieArea]
  set xs {}
  for { set x [$die xMin] } { $x + $step <= [$die xMax] } { incr x $step } {
    lappend xs $x
  }
  set ys {}
  for { set y [$die yMin] } { $y + $step <= [$die yMax] } { incr y $step } {
    lappend ys $y
  }
  return [list $xs $ys]
}

proc routing_layers {} {
  set tech [[ord::get_db] getTech]
  lassign [info_get route_layers] bottom top
  set bottom [[$tech findLayer $bottom] getRoutingLevel]
  set top [[$tech findLayer $top] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    set level [$layer getRoutingLevel]
    if { $level >= $bottom && $level <= $top } {
      lappend layers $layer
    }
  }
  return $layers
}

# Track positions across the layer's direction, every pattern merged into
# one sorted list (ASAP7's M2 has seven patterns).
proc layer_tracks { block layer } {
  set grid [$block findTrackGrid $layer]
  if { $grid eq "NULL" } {
    fail "layer [$layer getName] has no tracks"
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  set positions {}
  for { set index 0 } { $index < $count } { incr index } {
    if { $horizontal } {
      lassign [$grid getGridPatternY $index] origin lines step
    } else {
      lassign [$grid getGridPatternX $index] origin lines step
    }
    for { set line 0 } { $line < $lines } { incr line } {
      lappend positions [expr {$origin + $line * $step}]
    }
  }
  return [lsort -integer -unique $positions]
}

# Index range of the tracks strictly between lo and hi: {FIRST LAST}.
proc tracks_between { tracks lo hi } {
  set first [expr {[lsearch -bisect -integer $tracks $lo] + 1}]
  set last [lsearch -bisect -integer $tracks [expr {$hi - 1}]]
  return [list $first $last]
}

# Adds the track indices blocked by one shape to the marks of each boundary
# that the shape crosses.
proc mark_shape { marks_name category boundaries horizontal tracks spacing x0 y0 x1 y1 } {
  upvar 1 $marks_name marks
  if { $horizontal } {
    set along_lo $x0
    set along_hi $x1
    set across_lo [expr {$y0 - $spacing}]
    set across_hi [expr {$y1 + $spacing}]
  } else {
    set along_lo $y0
    set along_hi $y1
    set across_lo [expr {$x0 - $spacing}]
    set across_hi [expr {$x1 + $spacing}]
  }
  lassign [tracks_between $tracks $across_lo $across_hi] first last
  if { $first > $last } {
    return
  }
  set index [lsearch -bisect -integer $boundaries $along_lo]
  if { $index < 0 || [lindex $boundaries $index] <= $along_lo } {
    incr index
  }
  set total [llength $boundaries]
  while { $index < $total && [lindex $boundaries $index] < $along_hi } {
    for { set track $first } { $track <= $last } { incr track } {
      set key $index,$track
      if { ![info exists marks($key)] || $marks($key) > $category } {
        set marks($key) $category
      }
    }
    incr index
  }
}

proc write_gcells { path } {
  set block [block]
  set tech [[ord::get_db] getTech]
  lassign [gcell_grid $block] xs ys
  set die [$block getDieArea]
  set text ""
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  append text "grid [lindex $xs 0] [lindex $ys 0] $step_x $step_y [llength $xs] [llength $ys]\n"

  # LAYERS AND RC
  set layers [routing_layers]
  foreach layer $layers {
    set direction [$layer getDirection]
    append text "layer [$layer getName] [$layer getRoutingLevel] $direction [$layer getPitch] [$layer getWidth]\n"
  }
  set scene [sta::cmd_scene]
  foreach corner [dict keys [info_get corners]] {
    foreach layer $layers {
      set resistance [expr {[est::layer_resistance $layer $scene] * 1e-6}]
      set capacitance [expr {[est::layer_capacitance $layer $scene] * 1e-6 * 1e15}]
      append text [format "rc %s %s %.6f %.6f\n" $corner [$layer getName] $resistance $capacitance]
    }
    foreach layer [$tech getLayers] {
      if { [$layer getType] ne "CUT" } {
        continue
      }
      set upper [$layer getUpperLayer]
      if { $upper eq "NULL" || [lsearch -exact $layers $upper] < 0 } {
        continue
      }
      set resistance [est::layer_resistance $layer $scene]
      append text [format "via_rc %s %s %.3f\n" $corner [$layer getName] $resistance]
    }
  }

  # SHAPES ON EACH LAYER
  # Categories rank macro (0) over power (1) over routed wires (2).
  foreach layer $layers {
    set name [$layer getName]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set boundaries($name) [lrange [expr {$horizontal ? $xs : $ys}] 1 end]
    set tracks($name) [layer_tracks $block $layer]
    set spacing($name) [$layer getSpacing]
    set is_horizontal($name) $horizontal
    array set marks_$name {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" } {
        continue
      }
      set name [$layer getName]
      if { ![info exists tracks($name)] } {
        continue
      }
      mark_shape marks_$name 0 $boundaries($name) $is_horizontal($name) $tracks($name) \
        $spacing($name) {*}[placed_box $inst $box]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if { $layer eq "NULL" } {
      continue
    }
    set name [$layer getName]
    if { ![info exists tracks($name)] } {
      continue
    }
    mark_shape marks_$name 0 $boundaries($name) $is_horizontal($name) $tracks($name) \
      $spacing($name) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      foreach shape [special_shapes $net] {
        lassign $shape kind name x0 y0 x1 y1
        if { $kind ne "sbox" || ![info exists tracks($name)] } {
          continue
        }
        mark_shape marks_$name 1 $boundaries($name) $is_horizontal($name) $tracks($name) \
          $spacing($name) $x0 $y0 $x1 $y1
      }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape kind name x0 y0 x1 y1
      if { $kind ne "seg" || ![info exists tracks($name)] } {
        continue
      }
      mark_shape marks_$name 2 $boundaries($name) $is_horizontal($name) $tracks($name) \
        $spacing($name) $x0 $y0 $x1 $y1
    }
  }

  # EDGES
  foreach layer $layers {
    set name [$layer getName]
    upvar 0 marks_$name marks
    if { $is_horizontal($name) } {
      set along_count [expr {[llength $xs] - 1}]
      set across $ys
      set across_end [$die yMax]
    } else {
      set along_count [expr {[llength $ys] - 1}]
      set across $xs
      set across_end [$die xMax]
    }
    for { set row 0 } { $row < [llength $across] } { incr row } {
      # Tracks whose position lies in this gcell row or column.
      set lo [lindex $across $row]
      set hi [expr {$row + 1 < [llength $across] ? [lindex $across [expr {$row + 1}]] : $across_end}]
      lassign [tracks_between $tracks($name) [expr {$lo - 1}] $hi] first last
      for { set along 0 } { $along < $along_count } { incr along } {
        set lost_macro 0
        set lost_power 0
        set usage 0
        for { set track $first } { $track <= $last } { incr track } {
          if { ![info exists marks($along,$track)] } {
            continue
          }
          switch -- $marks($along,$track) {
            0 { incr lost_macro }
            1 { incr lost_power }
            2 { incr usage }
          }
        }
        set nominal [expr {max(0, $last - $first + 1)}]
        set capacity [expr {$nominal - $lost_macro - $lost_power}]
        if { $is_horizontal($name) } {
          set ix $along
          set iy $row
        } else {
          set ix $row
          set iy $along
        }
        append text "edge $name $ix $iy $capacity $usage $lost_macro $lost_power\n"
      }
    }
  }
  write_records $path $text
}

}
