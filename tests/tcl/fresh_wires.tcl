# Reads a rerouted database and its start with odb alone and writes, for each
# net named in ECO_NETS, one line: NAME ROUTED CHANGED, where ROUTED is 1 when
# the rerouted net has a wire and CHANGED is 1 when its shapes differ from
# the start's. Inputs come in ECO_START, ECO_FRESH, ECO_NETS and ECO_OUT.
source [file join [file dirname [file normalize [info script]]] shapes.tcl]

proc shapes_of { odb names } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  # The list gives names without escapes.
  set by_name [dict create]
  foreach net [$block getNets] {
    dict set by_name [string map {\\ {}} [$net getName]] $net
  }
  set result [dict create]
  foreach name $names {
    if { ![dict exists $by_name $name] } {
      error "$odb has no net $name"
    }
    set net [dict get $by_name $name]
    dict set result $name [list [expr {[$net getWire] ne "NULL"}] [lsort [net_shapes $net]]]
  }
  odb::dbDatabase_destroy $db
  return $result
}

set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set start [shapes_of $::env(ECO_START) $names]
set fresh [shapes_of $::env(ECO_FRESH) $names]
set out [open $::env(ECO_OUT) w]
foreach name $names {
  lassign [dict get $fresh $name] routed shapes
  set changed [expr {$shapes ne [lindex [dict get $start $name] 1]}]
  puts $out "$name $routed $changed"
}
close $out
