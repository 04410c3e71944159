# SRAM PLACEMENT
# Each SRAM is 784.48 um wide with every signal pin on its bottom edge and
# Metal1 to Metal4 blocked above it, so no vertical wire crosses one. Two
# stand along the bottom edge of the core, mirrored so that their pins face
# up, and two along the top edge facing down, all flush with the core's
# corners. The logic sits in the band between the two rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 4} { utl::error FLW 940 "expected 4 SRAMs, found [llength $macros]" }

set index 0
foreach inst $macros {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set right [expr {$index % 2}]
  set top [expr {$index / 2}]
  set x [expr {$right ? [$core xMax] / double($dbu) - $width : [$core xMin] / double($dbu)}]
  set y [expr {$top ? [$core yMax] / double($dbu) - $height : [$core yMin] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$top ? "R0" : "MX"}]
  $inst setPlacementStatus FIRM
  utl::info FLW 941 "[$inst getName] at $x $y"
  incr index
}
