namespace eval eco {

# WIRE SHAPES
# Each shape is {seg LAYER X0 Y0 X1 Y1} or {via NAME X Y}, in the order the
# wire encodes them.
proc wire_shapes { net } {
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
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list seg [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Metal of a wire as drawn, {box LAYER X0 Y0 X1 Y1} or {via NAME X Y}.
# The path iterator behind wire_shapes drops the router's patch rectangles and
# draws wrong-way jogs at the preferred width, so a wire rebuilt from it is
# narrower than the real one in places. This follows the wire's own encoding,
# as the database's shape iterator does.
proc wire_geometry { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer NULL
  set half 0
  set has_width 0
  set count 0
  set px 0
  set py 0
  set pext 0
  set has_pext 0
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
         || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE } {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set has_width 0
      set count 0
      set has_pext 0
      set pext 0
      if { [$decoder peek] == $odb::dbWireDecoder_RULE } {
        $decoder next
        set rule [$decoder getRule]
        set half [expr {[$rule getWidth] / 2}]
        set has_width 1
      }
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      if { $opcode == $odb::dbWireDecoder_POINT } {
        lassign [$decoder getPoint] x y
        set ext 0
        set has_ext 0
      } else {
        lassign [$decoder getPoint_ext] x y ext
        set has_ext 1
      }
      incr count
      if { $count == 1 } {
        lassign [list $x $y $ext $has_ext] px py pext has_pext
        continue
      }
      if { $x == $px && $y == $py } {
        # A repeated point with an extension starts a new segment, and one
        # after an extension cancels it.
        if { $has_ext } {
          set pext $ext
          set has_pext 1
        } elseif { $has_pext } {
          set pext 0
          set has_pext 0
        } else {
          lappend shapes [list box [$layer getName] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]]
        }
        continue
      }
      set width $half
      set direction [$layer getDirection]
      if { !$has_width } {
        if { ($y == $py && $direction eq "VERTICAL") || ($x == $px && $direction eq "HORIZONTAL") } {
          set width [expr {[$layer getWrongWayWidth] / 2}]
        }
      }
      set start_ext [expr {$has_pext ? $pext : $half}]
      set end_ext [expr {$has_ext ? $ext : $half}]
      if { $y == $py } {
        if { $x > $px } {
          set box [list [expr {$px - $start_ext}] [expr {$y - $width}] [expr {$x + $end_ext}] [expr {$y + $width}]]
        } else {
          set box [list [expr {$x - $end_ext}] [expr {$y - $width}] [expr {$px + $start_ext}] [expr {$y + $width}]]
        }
      } else {
        if { $y > $py } {
          set box [list [expr {$x - $width}] [expr {$py - $start_ext}] [expr {$x + $width}] [expr {$y + $end_ext}]]
        } else {
          set box [list [expr {$x - $width}] [expr {$y - $end_ext}] [expr {$x + $width}] [expr {$py + $start_ext}]]
        }
      }
      lappend shapes [list box [$layer getName] {*}$box]
      lassign [list $x $y $ext $has_ext] px py pext has_pext
    } elseif { $opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA } {
      if { $opcode == $odb::dbWireDecoder_VIA } {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lappend shapes [list via [$via getName] $px $py]
      set layer [$decoder getLayer]
      if { !$has_width } {
        set half [expr {[$layer getWidth] / 2}]
      }
      set pext 0
      set has_pext 0
    } elseif { $opcode == $odb::dbWireDecoder_RECT } {
      set id [$decoder getJunctionId]
      lassign [lmap index [list $id [expr {$id + 1}] [expr {$id + 2}] [expr {$id + 3}]] { $wire getData $index }] \
        x0 y0 x1 y1
      lappend shapes [list box [$layer getName] [expr {$px + $x0}] [expr {$py + $y0}] \
        [expr {$px + $x1}] [expr {$py + $y1}]]
    }
  }
  return $shapes
}

# Special wiring as {sbox LAYER X0 Y0 X1 Y1 SHAPE} or {svia NAME X Y}.
proc special_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        lappend shapes [list svia [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list sbox [[$box getTechLayer] getName] [$box xMin] \
          [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

# Routed length along segment centre lines.
proc wire_length { net } {
  set length 0
  foreach shape [wire_shapes $net] {
    lassign $shape kind layer x0 y0 x1 y1
    if { $kind eq "seg" } {
      set dx [expr {$x1 - $x0}]
      set dy [expr {$y1 - $y0}]
      incr length [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  return $length
}

}
