namespace eval eco {

# SCENE DUMP
# Runs in a child process that holds one corner and one mode, because with
# several corners loaded OpenSTA mixes their clock latencies.

proc time_field { value } {
  if { ![string is double -strict $value] || abs($value) >= 1e20 } {
    return -
  }
  return [format %.3f $value]
}

# Limits of every pin, from the timer's own check report: {kind,pin limit}.
proc pin_limits {} {
  set pin_count [llength [get_pins *]]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -max_count [expr {$pin_count + 100}]
  set report [sta::redirect_string_end]
  set limits [dict create]
  set kind {}
  foreach line [split $report \n] {
    set line [string trim $line]
    switch -- $line {
      "max slew" { set kind slew; continue }
      "max capacitance" { set kind cap; continue }
      "max fanout" { set kind fanout; continue }
    }
    if { $kind eq {} || [llength $line] < 4 || ![string is double -strict [lindex $line 1]] } {
      continue
    }
    dict set limits $kind,[lindex $line 0] [lindex $line 1]
  }
  return $limits
}

proc dump_scene { corner mode spef out_path clock_path } {
  load_scene $corner $mode $spef
  set scene [sta::cmd_scene]
  set text "scene $corner $mode\n"

  # Pin queries crash on a graph that no search has built yet.
  sta::redirect_string_begin
  report_checks -path_delay min_max -format end
  sta::redirect_string_end

  # PINS
  set port_pins {}
  foreach bterm [[block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      lappend port_pins [sta::get_port_pin_error port [$bterm getName]]
    }
  }
  foreach {name pin} [by_name [concat $port_pins [get_pins *]]] {
    if { [sta::Pin_is_pwr_gnd $pin] } {
      continue
    }
    set name [bare $name]
    foreach rf {rise fall} tag {r f} {
      set late [sta::pin_property $pin arrival_max_$rf]
      set early [sta::pin_property $pin arrival_min_$rf]
      set late_slack [sta::pin_property $pin slack_max_$rf]
      set early_slack [sta::pin_property $pin slack_min_$rf]
      set late_required -
      if { [time_field $late] ne "-" && [time_field $late_slack] ne "-" } {
        set late_required [expr {$late + $late_slack}]
      }
      set early_required -
      if { [time_field $early] ne "-" && [time_field $early_slack] ne "-" } {
        set early_required [expr {$early - $early_slack}]
      }
      set slew [sta::pin_property $pin slew_max_$rf]
      append text "pin $name $tag [time_field $late] [time_field $early]\
        [time_field $late_required] [time_field $early_required] [time_field $slew]\n"
    }
  }

  # NETS
  set limits [pin_limits]
  foreach {net_name net} [by_name [get_nets *]] {
    if { [$net is_power] || [$net is_ground] } {
      continue
    }
    set driver {}
    set fanout 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [sta::Pin_is_driver $pin] } {
        set driver $pin
      } elseif { [sta::Pin_is_load $pin] } {
        incr fanout
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      set pin [sta::get_port_pin_error port [get_full_name $port]]
      if { [sta::Pin_is_driver $pin] } {
        set driver $pin
      } elseif { [sta::Pin_is_load $pin] } {
        incr fanout
      }
    }
    if { $driver eq {} } {
      continue
    }
    set driver_name [get_full_name $driver]
    set load [ff [$net capacitance $scene max]]
    set fields {}
    foreach kind {cap slew fanout} {
      if { [dict exists $limits $kind,$driver_name] } {
        lappend fields [format %.3f [dict get $limits $kind,$driver_name]]
      } else {
        lappend fields -
      }
    }
    append text "net [bare $net_name] [bare $driver_name] $load $fanout [join $fields { }]\n"
  }

  # ENDPOINTS AND SUMMARY
  set worst_setup {}
  set worst_hold {}
  set total_setup 0.0
  set total_hold 0.0
  set failing_setup 0
  set failing_hold 0
  foreach {endpoint_name pin} [by_name [lsort -unique [sta::endpoints]]] {
    set setup [time_field [sta::pin_property $pin slack_max]]
    set hold [time_field [sta::pin_property $pin slack_min]]
    if { $setup eq "-" && $hold eq "-" } {
      continue
    }
    append text "endpoint [bare $endpoint_name] $setup $hold\n"
    if { $setup ne "-" } {
      if { $worst_setup eq {} || $setup < $worst_setup } {
        set worst_setup $setup
      }
      if { $setup < 0 } {
        set total_setup [expr {$total_setup + $setup}]
        incr failing_setup
      }
    }
    if { $hold ne "-" } {
      if { $worst_hold eq {} || $hold < $worst_hold } {
        set worst_hold $hold
      }
      if { $hold < 0 } {
        set total_hold [expr {$total_hold + $hold}]
        incr failing_hold
      }
    }
  }
  append text [format "summary %s %.3f %d %s %.3f %d\n" [time_field $worst_setup] \
    $total_setup $failing_setup [time_field $worst_hold] $total_hold $failing_hold]
  write_text $out_path $text

  # CLOCK NETWORK OF THIS MODE
  set clock_text ""
  foreach net [sta::find_all_clk_nets] {
    append clock_text "net [bare [$net getName]]\n"
  }
  foreach clock [all_clocks] {
    set sources [lmap source [$clock sources] { bare [get_full_name $source] }]
    if { $sources eq {} } {
      set sources -
    }
    lassign [$clock waveform] rise fall
    set edge [expr {$rise <= $fall ? "rise" : "fall"}]
    append clock_text "clock [get_name $clock] [join $sources ,] $edge\n"
  }
  write_text $clock_path $clock_text
}

# Flat list of name and object, sorted by name.
proc by_name { objects } {
  set entries [lmap object $objects { list [get_full_name $object] $object }]
  return [concat {*}[lsort -index 0 $entries]]
}

# Times every corner and mode of the block in child processes. Returns the
# list of {corner mode timing_file clock_file}.
proc time_scenes { odb spefs work } {
  variable block_info
  file mkdir $work
  set commands {}
  set logs {}
  set scenes {}
  foreach corner [dict keys [info_get corners]] {
    foreach mode [dict keys [info_get modes]] {
      set stem [file join $work $corner.$mode]
      set body "eco::read_block [list [info_get path]]\n"
      append body "read_db [list $odb]\n"
      append body "eco::dump_scene $corner $mode [list [dict get $spefs $corner]] [list $stem.timing] [list $stem.clock]"
      lappend commands [child_command $stem.tcl $body]
      lappend logs $stem.log
      lappend scenes [list $corner $mode $stem.timing $stem.clock]
    }
  }
  run_parallel $commands $logs [info_get threads]
  return $scenes
}

}
