namespace eval eco {

# CLOCK AND DONT-TOUCH WIRES
# The frozen check compares only cells, places and sinks, so the wires and
# vias of every held net are compared with the start's here.

proc write_held_wires { names path } {
  set text ""
  foreach name [lsort $names] {
    set net [find_net $name]
    if { $net eq "NULL" } {
      append text "net $name missing\n"
      continue
    }
    append text "net $name\n"
    set lines {}
    foreach shape [wire_geometry $net] {
      lappend lines "  $shape"
    }
    foreach shape [special_shapes $net] {
      lappend lines "  $shape"
    }
    # Supply pins change with fill and new cells, so only signal pins count.
    if { [$net getSigType] in {POWER GROUND} } {
      append text [join [lsort $lines] \n]\n
      continue
    }
    foreach iterm [$net getITerms] {
      lappend lines "  pin [pin_name $iterm]"
    }
    foreach bterm [$net getBTerms] {
      lappend lines "  port [bare [$bterm getName]]"
    }
    append text [join [lsort $lines] \n]\n
  }
  write_text $path $text
}

# Reads a file written above into a dict: net -> sorted shape lines.
proc read_held_wires { path } {
  set result [dict create]
  set net {}
  foreach line [split [read_text $path] \n] {
    if { [string match "net *" $line] } {
      set net [lindex $line 1]
      dict set result $net {}
      if { [lindex $line 2] eq "missing" } {
        dict set result $net missing
      }
    } elseif { $line ne "" } {
      dict lappend result $net [string trim $line]
    }
  }
  return $result
}

# Returns the differences as lines; empty when every held net is unchanged.
proc compare_held_wires { start_path patched_path } {
  set start [read_held_wires $start_path]
  set patched [read_held_wires $patched_path]
  set report {}
  dict for {net shapes} $start {
    if { ![dict exists $patched $net] || [dict get $patched $net] eq "missing" } {
      lappend report "$net: missing in the patched database"
      continue
    }
    set after [dict get $patched $net]
    if { $shapes eq $after } {
      continue
    }
    foreach shape $shapes {
      if { [lsearch -exact -sorted $after $shape] < 0 } {
        lappend report "$net: removed $shape"
      }
    }
    foreach shape $after {
      if { [lsearch -exact -sorted $shapes $shape] < 0 } {
        lappend report "$net: added $shape"
      }
    }
    if { [llength $shapes] != [llength $after] } {
      lappend report "$net: [llength $shapes] shapes before, [llength $after] after"
    }
  }
  return $report
}

# The session holds the start database. Fails when a held net differs.
proc check_clock_wires { start patched work } {
  set held [held_nets $start [file join $work held]]
  set names [dict keys $held]
  if { [llength $names] == 0 } {
    fail "the start database has no clock, dont-touch or special net to compare"
  }
  write_text [file join $work names.txt] "[join [lsort $names] \n]\n"
  write_held_wires $names [file join $work start.txt]
  set body "eco::read_block [list [info_get path]]\nread_db [list $patched]\n"
  append body "eco::write_held_wires \[split \[string trim \[eco::read_text [list [file join $work names.txt]]\]\] \\n\] [list [file join $work patched.txt]]"
  run_parallel [list [child_command [file join $work patched.tcl] $body]] \
    [list [file join $work patched.log]] 1
  set report [compare_held_wires [file join $work start.txt] [file join $work patched.txt]]
  set clock_count [llength [dict keys [dict filter $held value "a clock net"]]]
  note "compared [llength $names] held nets ($clock_count clock)"
  if { [llength $report] } {
    foreach line $report {
      puts "DIFFERENT $line"
    }
    fail "[llength $report] differences in clock, dont-touch or special wiring"
  }
  note "clock, dont-touch and special wiring equal the start's"
}

}
