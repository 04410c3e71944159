# SPARE GROUPS
# Spread after global placement so that detailed placement legalises them.
# Inputs of each group share one tie-low cell. Combinational spares are
# dont-touch; the spare flop is left free because a dont-touch flop stops the
# tree builder (ODB-0370).
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set clock_net [$block findNet clk]
set masters {INVx1 NAND2x1 NOR2x1 BUFx2 AOI21x1 XOR2x1 DFFHQNx1}
set group 0
foreach fx {0.25 0.75} {
  foreach fy {0.25 0.75} {
    set x [expr {int([$core xMin] + $fx * [$core dx])}]
    set y [expr {int([$core yMin] + $fy * [$core dy])}]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_tie_$group]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block spare_tie_net_$group]
    [$tie findITerm L] connect $tie_net
    set offset 0
    foreach name $masters {
      set master [$db findMaster ${name}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master spare_${group}_$name]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      incr offset 600
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} } continue
        if { [$mterm getIoType] ne "INPUT" } continue
        if { [$mterm getName] eq "CLK" } {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      odb::dbIntProperty_create $inst eco_spare 1
    }
    incr group
  }
}

# Supplies are joined first, because global_connect skips dont-touch cells.
global_connect
foreach inst [$block getInsts] {
  if { [odb::dbIntProperty_find $inst eco_spare] eq "NULL" } continue
  if { [[$inst getMaster] isSequential] } continue
  $inst setDoNotTouch 1
}
