# Counts the spares of a database and checks what the ECO engine relies on.
# Usage: openroad -exit fft_spares.tcl with FFT_ODB set. Exits 1 on a fault.

read_db $::env(FFT_ODB)
set block [ord::get_db_block]

set cells 0
set gates 0
set flops 0
set faults {}
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} { incr cells }
  set property [odb::dbIntProperty_find $inst eco_spare]
  if {$property eq "NULL"} continue
  if {[$property getValue] != 1} { lappend faults "[$inst getName]: eco_spare is [$property getValue]" }
  dict incr by_master [$master getName]
  if {![$inst isPlaced]} { lappend faults "[$inst getName]: not placed" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend faults "[$inst getName]: output [[$iterm getMTerm] getName] is connected" }
  }
  if {[$master isSequential]} {
    incr flops
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} { lappend faults "[$inst getName]: clock pin open" }
  } else {
    incr gates
    if {![$inst isDoNotTouch]} { lappend faults "[$inst getName]: not dont_touch" }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend faults "[$inst getName]: input [[$iterm getMTerm] getName] open" }
    }
  }
}

set spares [expr {$gates + $flops}]
puts [format "spares %d of %d cells (%.2f%%): %d gates, %d flops" $spares $cells [expr {100.0 * $spares / max(1, $cells)}] $gates $flops]
dict for {master count} $by_master { puts "  $master $count" }
if {!$spares} { lappend faults "no instance carries eco_spare" }
foreach fault [lrange $faults 0 19] { puts "FAULT $fault" }
if {[llength $faults]} {
  puts "spare check failed: [llength $faults] faults"
  exit 1
}
puts "spare check passed"
