set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM gets a buffer beside the leaf buffer nearest to its clock pin, fed
# from the same net, so it is clocked with the registers around it.
proc ::clock_leaf_drivers {root} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      set outputs {}
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend outputs [$term getNet] }
      }
      if {[llength $outputs] != 1} continue
      set out [lindex $outputs 0]
      set registers 0
      foreach sink [$out getITerms] {
        set sink_master [[$sink getInst] getMaster]
        if {[$sink_master isSequential] && ![$sink_master isBlock]} { incr registers }
      }
      if {$registers} { lappend leaves [list $inst $iterm $out] }
      lappend queue $out
    }
  }
  return $leaves
}

foreach entry $::fft_sram_clocks {
  lassign $entry inst_name pin_name root
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance -1
  foreach leaf [::clock_leaf_drivers $root] {
    lassign $leaf driver input out
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {![llength $best]} { utl::error FLW 911 "no register tree found on $root for $inst_name" }
  lassign $best driver input out
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_sram_$inst_name"]
  set net [odb::dbNet_create $block "clknet_sram_$inst_name"]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { $term connect [$input getNet] }
    if {[$term isOutputSignal]} { $term connect $net }
  }
  $iterm connect $net
  set box [$inst getBBox]
  set step [expr {3 * [$block getDbUnitsPerMicron]}]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? $pin_x - $step : $pin_x + $step}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 912 "$inst_name/$pin_name hung beside [$driver getName]"
}
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(FFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# HOLD IN THE IO MODE
# In the io mode the port budgets count from the mean arrival of every register
# on clk_io, the core's too, which came 49 ps ahead of the io registers at FF.
# Input ports then missed hold by up to 8 ps there, so hold is repaired in the
# io mode as well before the func mode comes back.
set ::env(SIGNOFF_MODE) io
source $::env(FFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset ::env(SIGNOFF_MODE)
source $::env(FFT_SDC)
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
