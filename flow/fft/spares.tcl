# Spare cells for metal-only changes, added after global placement.
#
# Every spare carries the integer property eco_spare = 1. The ECO engine takes
# a cell as a spare from that property alone, never from its name, and counts
# it free while its outputs stay open. Spare gates are dont_touch so that the
# repair steps keep them. Spare flops are left free of dont_touch, because the
# tree builder refuses to hang a dont_touch sink (ODB-0370), and they join
# their domain's clock and reset nets here so that the tree includes them.

set block [ord::get_db_block]
set db [ord::get_db]
set vt $::env(PRIMARY_VT_TAG)
set spare_share 0.02                    ;# spares as a share of placed cells

# GROUP CONTENT
set gate_types {
  INVx1 INVx1 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1
  AOI21x1 AOI22x1 OAI21x1 OAI22x1 XOR2x1 XNOR2x1 HB1xp67
}

proc ::spare_master {name} {
  set master [[ord::get_db] findMaster "${name}_ASAP7_75t_$::env(PRIMARY_VT_TAG)"]
  if {$master eq "NULL"} { utl::error FLW 901 "spare cell $name has no master" }
  return $master
}

proc ::spare_mark {inst} {
  odb::dbIntProperty_create $inst eco_spare 1
}

# COUNT
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic_cells
}
set target [expr {int(ceil($spare_share * $logic_cells))}]

# CLOCK DOMAINS
# Registers are grouped by the net on their clock pin. Before the tree each
# domain is one net: clk_io from its port, the core clock from the mux.
set domain_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
  dict lappend domain_flops [[$clock_term getNet] getName] $inst
}
set domains {}
dict for {net flops} $domain_flops {
  if {[llength $flops] >= 16} { lappend domains $net }
}
if {![llength $domains]} { utl::error FLW 902 "no clock domain found for spare flops" }

# Each domain's reset is the net on most of its asynchronous reset pins.
set domain_reset [dict create]
dict for {net flops} $domain_flops {
  if {$net ni $domains} continue
  set counts [dict create]
  foreach inst $flops {
    set reset_term [$inst findITerm RESETN]
    if {$reset_term eq "NULL" || [$reset_term getNet] eq "NULL"} continue
    dict incr counts [[$reset_term getNet] getName]
  }
  set best ""
  set most 0
  dict for {reset count} $counts {
    if {$count > $most} { set best $reset; set most $count }
  }
  dict set domain_reset $net $best
}

# GRID
# Groups sit on a regular grid over the core, skipping points inside a macro
# and its halo. The grid is refined until it holds enough groups.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_w [expr {[$core xMax] - $core_x0}]
set core_h [expr {[$core yMax] - $core_y0}]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {10 * $dbu}]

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
      if {$free} { lappend points [list $x $y $column $row] }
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
set cell_w [expr {$core_w / $columns}]
set cell_h [expr {$core_h / $rows}]

# Flops in each grid cell, by domain, choose the spare flops' domains.
set local_flops [dict create]
dict for {net flops} $domain_flops {
  if {$net ni $domains} continue
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $cell_w)))}]
    set row [expr {min($rows - 1, max(0, int(($y - $core_y0) / $cell_h)))}]
    dict incr local_flops "$column,$row,$net"
  }
}
set main_domain ""
foreach net $domains {
  if {$main_domain eq "" || [llength [dict get $domain_flops $net]] > [llength [dict get $domain_flops $main_domain]]} {
    set main_domain $net
  }
}

# PLACE GROUPS
set lo_master [::spare_master TIELOx1]
set hi_master [::spare_master TIEHIx1]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set untouchable {}
set spare_count 0
set flop_count 0
set group 0
foreach point $points {
  lassign $point x y column row

  set tie_lo [odb::dbInst_create $block $lo_master "spare_${group}_tie_lo"]
  set tie_hi [odb::dbInst_create $block $hi_master "spare_${group}_tie_hi"]
  set lo_net [odb::dbNet_create $block "spare_${group}_lo"]
  set hi_net [odb::dbNet_create $block "spare_${group}_hi"]
  [$tie_lo findITerm L] connect $lo_net
  [$tie_hi findITerm H] connect $hi_net
  lappend untouchable $tie_lo $tie_hi
  set members [list $tie_lo $tie_hi]

  set index 0
  foreach type $gate_types {
    set inst [odb::dbInst_create $block [::spare_master $type] "spare_${group}_${index}_$type"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $lo_net }
    }
    ::spare_mark $inst
    lappend untouchable $inst
    lappend members $inst
    incr index
    incr spare_count
  }

  # One flop of each domain that has registers in this grid cell.
  set flop_domains {}
  foreach net $domains {
    if {[dict exists $local_flops "$column,$row,$net"]} { lappend flop_domains $net }
  }
  if {![llength $flop_domains]} { set flop_domains [list $main_domain] }
  foreach net $flop_domains {
    set reset [dict get $domain_reset $net]
    set type [expr {$reset eq "" ? "DFFHQNx1" : "DFFASRHQNx1"}]
    set inst [odb::dbInst_create $block [::spare_master $type] "spare_${group}_${index}_$type"]
    [$inst findITerm CLK] connect [$block findNet $net]
    [$inst findITerm D] connect $lo_net
    if {$reset ne ""} {
      [$inst findITerm RESETN] connect [$block findNet $reset]
      [$inst findITerm SETN] connect $hi_net
    }
    ::spare_mark $inst
    lappend members $inst
    incr index
    incr spare_count
    incr flop_count
  }

  # Members in a short stack of rows around the grid point; detailed
  # placement legalises them later.
  set offset 0
  set stack 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $stack * $row_h}]
    $inst setPlacementStatus PLACED
    incr offset $width
    if {$offset > 6 * $dbu} { set offset 0; incr stack }
  }
  incr group
}

# Supplies first: global_connect skips dont_touch instances.
global_connect
foreach inst $untouchable { $inst setDoNotTouch 1 }
utl::info FLW 903 "spares: $spare_count cells ($flop_count flops) in $group groups for $logic_cells placed cells"
