# The wiring checks read the database with odb alone, so that a fault in the
# eco package cannot hide itself.

# A net's wire as {LAYER X0 Y0 X1 Y1} rectangles for segments, {via NAME X Y}
# records, and after each via its pads on routing layers as
# {LAYER X0 Y0 X1 Y1 INDEX}, INDEX being the position of the via record.
proc net_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { ![$shape isVia] } {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      set index [llength $shapes]
      lappend shapes [list via [$via getName] $x $y]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if { [$layer getType] eq "ROUTING" } {
          lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $index]
        }
      }
    }
  }
  return $shapes
}

proc metal { shapes } {
  set rects {}
  foreach shape $shapes {
    if { [lindex $shape 0] ne "via" } {
      lappend rects $shape
    }
  }
  return $rects
}

proc touch { a b } {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Parts of RECT that the rectangles of its layer in RECTS leave bare, as
# cells of the grid that their edges make.
proc uncovered { rect rects } {
  lassign $rect layer x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  set cover {}
  foreach other $rects {
    lassign $other other_layer ox0 oy0 ox1 oy1
    if { $other_layer ne $layer || $ox1 <= $x0 || $ox0 >= $x1 || $oy1 <= $y0 || $oy0 >= $y1 } {
      continue
    }
    lappend cover $other
    lappend xs [expr {max($ox0, $x0)}] [expr {min($ox1, $x1)}]
    lappend ys [expr {max($oy0, $y0)}] [expr {min($oy1, $y1)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set bare {}
  for { set i 1 } { $i < [llength $xs] } { incr i } {
    set cx [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for { set j 1 } { $j < [llength $ys] } { incr j } {
      set cy [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      set inside 0
      foreach other $cover {
        lassign $other _ ox0 oy0 ox1 oy1
        if { $ox0 <= $cx && $cx <= $ox1 && $oy0 <= $cy && $cy <= $oy1 } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        lappend bare [list $layer [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
      }
    }
  }
  return $bare
}

proc open_db { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc clock_net_names { block } {
  set names {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      lappend names [$net getName]
    }
  }
  if { $names eq {} } {
    error "the start database has no clock net"
  }
  return [lsort $names]
}

# Values of one key in a block description, one list a line.
proc block_lines { block_file key } {
  set channel [open $block_file]
  set lines {}
  foreach line [split [read $channel] \n] {
    if { [lindex $line 0] eq $key } {
      lappend lines [lrange $line 1 end]
    }
  }
  close $channel
  return $lines
}

proc block_path { block_file path } {
  file join [file dirname [file normalize $block_file]] $path
}

# Change lists name nets without the database's escapes.
proc find_net { block name } {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    return $net
  }
  foreach net [$block getNets] {
    if { [string map {\\ {}} [$net getName]] eq $name } {
      return $net
    }
  }
  return NULL
}

proc find_inst { block name } {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    return $inst
  }
  foreach inst [$block getInsts] {
    if { [string map {\\ {}} [$inst getName]] eq $name } {
      return $inst
    }
  }
  return NULL
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
