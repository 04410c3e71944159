# SRAM PLACEMENT
# fakeram7 has every signal pin on its left edge. The SRAMs stand in columns
# along the core's left and right edges, mirrored on the left, so that the
# pins of the inner columns face the logic and those of the outer columns face
# a channel that routes out over the inner column on M5 and above. The macro
# placer's own result for the full block, a row of eight SRAMs along one edge
# with soft blockages around each, took 9,900 um2 of a 19,500 um2 core.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set channel [expr {int(5 * $dbu)}]     ;# between an outer and an inner column
set spacing [expr {int(3 * $dbu)}]     ;# between SRAMs in a column

# The platform's grid runs a pair of M5 straps every 5.4 um from the core's
# left edge (centres 0.3 and 0.492 um in). A pin edge within a strap's width
# of them lost its M4 pins' access (DRT-0255 on the reduced block), so each
# pin edge is put midway between two pairs, 3.1 um past a pair's start.
set strap_pitch [expr {int(5.4 * $dbu)}]
set pin_offset [expr {(int(3.096 * $dbu) / $site_w) * $site_w}]

# Left side: the pin edge is the right one, moved right onto the next free
# position. Right side: the left one, moved left.
proc ::pin_edge_snap {x direction} {
  upvar 1 core core strap_pitch pitch pin_offset offset
  set phase [expr {($x - [$core xMin] - $offset) % $pitch}]
  if {$phase == 0} { return $x }
  return [expr {$direction > 0 ? $x + $pitch - $phase : $x - $phase}]
}

# Each SRAM row goes where its M4 pins sit on M4 tracks. Off the tracks, the
# upper SRAM of the reduced block had pins with no access (DRT-0255).
proc ::pin_track_snap {inst y} {
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set tracks [[ord::get_db_block] findTrackGrid [$box getTechLayer]]
    set grid [$tracks getGridY]
    set origin [lindex $grid 0]
    set step [expr {[lindex $grid 1] - $origin}]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set phase [expr {($y + $centre - $origin) % $step}]
    return [expr {$phase == 0 ? $y : $y + $step - $phase}]
  }
  return $y
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

set column 0
set y [$core yMin]
set left [$core xMin]
set right [$core xMax]
set column_width 0
foreach inst $macros {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set y [::pin_track_snap $inst $y]
  if {$y + $h > [$core yMax]} {
    # Column full: the next column goes on the other side, one step inward
    # once both sides hold a column.
    if {$column % 2 == 0} {
      set left [expr {$left + $column_width + $channel}]
    } else {
      set right [expr {$right - $column_width - $channel}]
    }
    incr column
    set y [::pin_track_snap $inst [$core yMin]]
    set column_width 0
  }
  if {$column % 2 == 0} {
    set x [expr {[::pin_edge_snap [expr {$left + $w}] 1] - $w}]
    $inst setOrient MY
  } else {
    set x [::pin_edge_snap [expr {$right - $w}] -1]
    $inst setOrient R0
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  if {$column % 2 == 0} {
    set column_width [expr {max($column_width, $x + $w - $left)}]
  } else {
    set column_width [expr {max($column_width, $right - $x)}]
  }
  set y [expr {$y + $h + $spacing}]
}
utl::info FLW 930 "[llength $macros] SRAMs placed in [expr {$column + 1}] columns"
