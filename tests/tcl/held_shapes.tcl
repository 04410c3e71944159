# openroad takes no script arguments, so they come in ECO_BLOCK, ECO_DEF,
# ECO_HOLD, ECO_REPORT and, with ECO_HOLD set, ECO_REAL (the report of the
# real layout) for the comparison.
lappend auto_path [file join [file dirname [file normalize [info script]]] .. .. tcl]
package require eco

eco::read_block $::env(ECO_BLOCK)
foreach lef [eco::info_get lef] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set window [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# EVERY THIRD ROUTED SIGNAL NET IS KEPT
set names {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    lappend names [eco::bare [$net getName]]
  }
}
set kept [dict create]
set index 0
foreach name [lsort $names] {
  if { [incr index] % 3 == 0 } {
    dict set kept $name 1
  }
}

# SCRATCH WITH THE REST HELD
# The kept nets get their own wiring back, as a routed patch would.
if { $::env(ECO_HOLD) } {
  set wires [file rootname $::env(ECO_REPORT)].wires
  eco::dump_wires [dict keys $kept] $wires
  set near [dict create]
  foreach name $names {
    dict set near $name 1
  }
  set held [eco::hold_other_nets $kept $window $near]
  eco::splice_wires $wires
  puts "holding $held nets, keeping [dict size $kept]"
}
drt::check_drc -box $window -output_file $::env(ECO_REPORT) -marker_name held_shapes
if { !$::env(ECO_HOLD) } {
  exit
}

# COMPARISON
# Only violations that name a kept net can show in the scratch, since the
# checker skips two fixed shapes.
proc kept_violations { path kept } {
  set result {}
  foreach violation [eco::drc_violations $path] {
    lassign $violation box nets layer
    foreach name $nets {
      if { [dict exists $kept $name] } {
        lappend result "$layer [join $box { }] [join [lsort $nets] { }]"
        break
      }
    }
  }
  return [lsort $result]
}
set real [kept_violations $::env(ECO_REAL) $kept]
set scratch [kept_violations $::env(ECO_REPORT) $kept]
if { $real ne $scratch } {
  foreach line $real {
    if { $line ni $scratch } {
      puts "DIFFERENT only in the real layout: $line"
    }
  }
  foreach line $scratch {
    if { $line ni $real } {
      puts "DIFFERENT only in the scratch: $line"
    }
  }
  exit 1
}
puts "SAME [llength $real] violations on kept nets"
