# openroad takes no script arguments, so they come in ECO_BLOCK, ECO_START and
# ECO_SPEF_DIR (the patched SPEF of each corner, named CORNER.spef).
source [file join [file dirname [file normalize [info script]]] shapes.tcl]

# Totals may differ by this much, in pF.
set tolerance 1e-6

# Total capacitance of each net in pF, by name without escapes.
proc spef_totals { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set scale {}
  set names {}
  set totals {}
  foreach line [split $text \n] {
    switch -- [lindex $line 0] {
      *C_UNIT {
        set scale [expr {[lindex $line 1] * [dict get {PF 1.0 FF 1e-3} [string toupper [lindex $line 2]]]}]
      }
      *D_NET {
        if { $scale eq {} } {
          error "$path has no *C_UNIT before its first net"
        }
        set name [lindex $line 1]
        if { [dict exists $names $name] } {
          set name [dict get $names $name]
        }
        dict set totals [string map {\\ {}} $name] [expr {[lindex $line 2] * $scale}]
      }
      default {
        if { [regexp {^(\*[0-9]+) (\S+)$} $line -> index name] } {
          dict set names $index $name
        }
      }
    }
  }
  if { $totals eq {} } {
    error "$path has no *D_NET record"
  }
  return $totals
}

proc check { tolerance } {
  set clocks [clock_net_names [open_db $::env(ECO_START)]]
  set start_spef {}
  foreach line [block_lines $::env(ECO_BLOCK) spef] {
    dict set start_spef [lindex $line 0] [block_path $::env(ECO_BLOCK) [lindex $line 1]]
  }
  set failures 0
  foreach line [block_lines $::env(ECO_BLOCK) corner] {
    set corner [lindex $line 0]
    if { ![dict exists $start_spef $corner] } {
      error "the block gives no start SPEF for corner $corner"
    }
    set before [spef_totals [dict get $start_spef $corner]]
    set after [spef_totals [file join $::env(ECO_SPEF_DIR) $corner.spef]]
    set largest 0.0
    foreach name $clocks {
      set bare [string map {\\ {}} $name]
      foreach totals [list $before $after] {
        if { ![dict exists $totals $bare] } {
          error "clock net $name has no *D_NET record in a $corner SPEF"
        }
      }
      set difference [expr {abs([dict get $after $bare] - [dict get $before $bare])}]
      set largest [expr {max($largest, $difference)}]
      if { $difference > $tolerance } {
        puts "CHANGED $name $corner: [dict get $before $bare] pF at the start,\
          [dict get $after $bare] pF patched"
        incr failures
      }
    }
    puts "$corner: [llength $clocks] clock nets, largest change [format %.3g $largest] pF"
  }
  return $failures
}

if { [catch { check $tolerance } failures] } {
  puts "ERROR $failures"
  exit 1
}
exit [expr {$failures > 0}]
