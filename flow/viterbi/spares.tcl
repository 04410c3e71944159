set block [ord::get_db_block]
set spare_share 0.02                    ;# spares as a share of placed cells
set tie_loads 8                         ;# the Liberty fanout limit

# GROUP CONTENT
set gate_types {
  inv_1 inv_1 inv_2 buf_2 nand2_1 nand2_1 nor2_1 nor2_1
  a21oi_1 a22oi_1 o21ai_1 o21ai_1 xor2_1 xnor2_1 mux2_1 dlygate4sd3_1
}
set flop_type dfrbp_1

proc ::spare_master {name} {
  set master [[ord::get_db] findMaster "sg13g2_$name"]
  if {$master eq "NULL"} { utl::error FLW 901 "spare cell sg13g2_$name has no master" }
  return $master
}

# COUNT
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic_cells
}
set target [expr {int(ceil($spare_share * $logic_cells))}]

# CLOCK AND RESET
# Every register runs on the clock mux's output, one net before the tree. The
# reset is the net on most of the registers' RESET_B pins.
set clocks [dict create]
set resets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set clock_term [$inst findITerm CLK]
  if {$clock_term ne "NULL" && [$clock_term getNet] ne "NULL"} { dict incr clocks [[$clock_term getNet] getName] }
  set reset_term [$inst findITerm RESET_B]
  if {$reset_term ne "NULL" && [$reset_term getNet] ne "NULL"} { dict incr resets [[$reset_term getNet] getName] }
}
proc ::most_used {counts} {
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} { set best $name; set most $count }
  }
  return $best
}
set clock_net [$block findNet [::most_used $clocks]]
set reset_net [$block findNet [::most_used $resets]]
if {$clock_net eq "NULL" || $reset_net eq "NULL"} { utl::error FLW 902 "no clock or reset net found for spare flops" }

# GRID
# Groups sit on a regular grid over the core, skipping points inside an SRAM
# and its keep-out. The grid is refined until it holds enough groups.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_w [expr {[$core xMax] - $core_x0}]
set core_h [expr {[$core yMax] - $core_y0}]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {12 * $dbu}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set group_size [expr {[llength $gate_types] + 1}]
set groups_wanted [expr {max(4, int(ceil(double($target) / $group_size)))}]
set columns [expr {max(2, int(round(sqrt($groups_wanted * double($core_w) / $core_h))))}]
while {1} {
  set rows [expr {max(2, int(round($columns * double($core_h) / $core_w)))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x0 + int(($column + 0.5) * $core_w / $columns)}]
      set y [expr {$core_y0 + int(($row + 0.5) * $core_h / $rows)}]
      set free 1
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set free 0; break }
      }
      if {$free} { lappend points [list $x $y] }
    }
  }
  if {[llength $points] >= $groups_wanted} break
  incr columns
}

# A finer grid than needed is thinned evenly, so the share stays near target.
set free_points $points
set points {}
for {set i 0} {$i < $groups_wanted} {incr i} {
  lappend points [lindex $free_points [expr {int($i * double([llength $free_points]) / $groups_wanted)}]]
}

# PLACE GROUPS
# Tied inputs are shared out over tie cells of at most eight loads each, since
# signoff holds every net to the Liberty fanout limit.
set tie_master [::spare_master tielo]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set untouchable {}
set spare_count 0
set flop_count 0
set group 0
foreach point $points {
  lassign $point x y
  set members {}
  set tie_count 0
  set tie_net NULL
  set tie_used $tie_loads

  set index 0
  foreach type [concat $gate_types $flop_type] {
    set inst [odb::dbInst_create $block [::spare_master $type] "spare_${group}_${index}_$type"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        RESET_B { $iterm connect $reset_net }
        default {
          if {$tie_used == $tie_loads} {
            set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$tie_count"]
            set tie_net [odb::dbNet_create $block "spare_${group}_lo_$tie_count"]
            [$tie findITerm L_LO] connect $tie_net
            lappend untouchable $tie
            lappend members $tie
            incr tie_count
            set tie_used 0
          }
          $iterm connect $tie_net
          incr tie_used
        }
      }
    }
    # The ECO engine takes a cell as a spare from this property alone, never
    # from its name, and counts it free while its outputs stay open.
    odb::dbIntProperty_create $inst eco_spare 1
    lappend members $inst
    if {$type eq $flop_type} {
      incr flop_count
    } else {
      lappend untouchable $inst
    }
    incr index
    incr spare_count
  }

  # Members in a short stack of rows around the grid point; detailed
  # placement legalises them later.
  set offset 0
  set stack 0
  foreach inst $members {
    $inst setLocation [expr {$x + $offset}] [expr {$y + $stack * $row_h}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    if {$offset > 30 * $dbu} { set offset 0; incr stack }
  }
  incr group
}

# Gates and ties are dont_touch so that the repair steps keep them. Flops stay
# free, because the tree builder refuses a dont_touch sink (ODB-0370).
# Supplies first: global_connect skips dont_touch instances.
global_connect
foreach inst $untouchable { $inst setDoNotTouch 1 }
utl::info FLW 903 "spares: $spare_count cells ($flop_count flops) in $group groups for $logic_cells placed cells"
