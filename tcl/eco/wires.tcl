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
