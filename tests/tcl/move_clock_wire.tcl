# openroad takes no script arguments, so they come in ECO_BLOCK, ECO_START,
# ECO_OUT and ECO_WORK.
lappend auto_path [file join [file dirname [file normalize [info script]]] .. .. tcl]
package require eco

eco::open_block $::env(ECO_BLOCK) -odb $::env(ECO_START)
set work $::env(ECO_WORK)
set held [eco::held_nets $::env(ECO_START) [file join $work held]]
set clocks [lsort [dict keys [dict filter $held value "a clock net"]]]
set victim {}
foreach name $clocks {
  if { [[eco::find_net $name] getWire] ne "NULL" } {
    set victim $name
    break
  }
}
if { $victim eq {} } {
  puts stderr "no routed clock net to move"
  exit 1
}

# SHIFT ONE CLOCK NET BY A TRACK
eco::dump_wires [list $victim] [file join $work wire.txt]
set shift [[[[ord::get_db] getTech] findLayer [lindex [eco::info_get route_layers] 0]] getPitch]
set moved ""
foreach line [split [eco::read_text [file join $work wire.txt]] \n] {
  if { [lindex $line 0] in {point point_ext} } {
    lset line 3 [expr {[lindex $line 3] + $shift}]
  }
  append moved "$line\n"
}
eco::write_text [file join $work moved.txt] $moved
eco::splice_wires [file join $work moved.txt]
write_db $::env(ECO_OUT)
puts "moved clock net $victim by $shift"
