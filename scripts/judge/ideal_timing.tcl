proc fail {message} {
  puts stderr "ideal_timing: error: $message"
  exit 1
}
sta::suppress_msg 1212

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# BLOCK DESCRIPTION
set top ""
set setup_corner ""
set workdir [pwd]
set corner_libs {}
set mode_words {}
if {[catch {open $ideal_block} stream]} { fail "cannot read the block description: $stream" }
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    block { set top [lindex $fields 1] }
    corner { dict set corner_libs [lindex $fields 1] [lrange $fields 2 end] }
    setup_corner { set setup_corner [lindex $fields 1] }
    workdir { set workdir [lindex $fields 1] }
    mode { if {[lindex $fields 1] eq $ideal_mode} { set mode_words [lrange $fields 2 end] } }
  }
}
close $stream
if {$top eq ""} { fail "$ideal_block names no block" }
if {$setup_corner eq "" || ![dict exists $corner_libs $setup_corner]} {
  fail "$ideal_block has no libraries for its setup corner '$setup_corner'"
}
if {![llength $mode_words]} { fail "$ideal_block has no mode $ideal_mode" }

# LIBRARIES OF THE SLOW CORNER
set read {}
foreach path [dict get $corner_libs $setup_corner] {
  if {[dict exists $read $path]} continue
  dict set read $path 1
  if {![file readable $path]} { fail "the Liberty file $path is missing" }
  if {[catch {read_liberty $path} message]} { fail "cannot read $path: $message" }
}
puts "ideal_timing: [dict size $read] Liberty files of corner $setup_corner"

# CELL CLASSES
# Two cells are one class when their ports carry the same names, directions
# and functions and OpenSTA finds their arcs equivalent. Bus cells (the
# macros) stay as they are.
proc signature {cell} {
  set ports {}
  foreach port [get_lib_pins -of_objects $cell] {
    set direction [get_property $port direction]
    if {$direction ni {input output tristate bidirect}} continue
    if {[$port is_bus] || [$port is_bus_bit]} { return "" }
    lappend ports "[get_name $port]:$direction:[$port function]"
  }
  if {![string match "*:output:*" $ports]} { return "" }
  return [lsort $ports]
}
proc usable {cell} {
  if {[get_property $cell dont_use]} { return 0 }
  foreach pattern $::ideal_dont_use {
    if {[string match $pattern [get_name $cell]]} { return 0 }
  }
  return 1
}
set by_signature {}
set probed {}
foreach cell [get_lib_cells */*] {
  set key [signature $cell]
  if {$key eq "" || ![usable $cell]} continue
  dict lappend by_signature $key $cell
  lappend probed $cell
}
puts "ideal_timing: [llength $probed] usable cells in [dict size $by_signature] signatures"

# PROBE DESIGN
# Every usable cell is timed alone, its inputs driven by ports and its
# outputs loaded by a capacitance on a geometric grid. A flop is timed from
# its clock, and its setup time is added to its delay.
proc arc_pins {cell} {
  set clocks {}
  set checked {}
  foreach arc_set [concat {*}[get_timing_edges -of_objects $cell]] {
    set role [$arc_set role]
    if {$role in {setup hold recovery removal "Reg Clk to Q" "Latch En to Q"}} {
      lappend clocks [get_name [$arc_set from]]
    }
    if {$role eq "setup"} { lappend checked [get_name [$arc_set to]] }
  }
  return [list [lsort -unique $clocks] [lsort -unique $checked]]
}
set probe_file [file join $ideal_scratch probe.v]
set inputs {}
set outputs {}
set clock_ports {}
set probe_outputs {}
set probe_checked {}
set body ""
set smallest_cap inf
set index 0
foreach cell $probed {
  lassign [arc_pins $cell] clocks checked
  set connections {}
  foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    set direction [get_property $port direction]
    set net "p${index}_$name"
    if {$direction eq "input"} {
      lappend inputs $net
      if {$name in $clocks} {
        lappend clock_ports $net
      } else {
        set cap [get_property $port capacitance]
        if {$cap > 0} { set smallest_cap [expr {min($smallest_cap, $cap)}] }
      }
    } elseif {$direction in {output tristate bidirect}} {
      lappend outputs $net
      dict set probe_outputs $cell $name $net
    } else {
      continue
    }
    lappend connections ".$name\($net\)"
  }
  dict set probe_checked $cell [lmap name $checked { string cat "c$index/" $name }]
  append body "  [get_name $cell] c$index ([join $connections {, }]);\n"
  incr index
}
set stream [open $probe_file w]
puts $stream "module ideal_probe ([join [concat $inputs $outputs] {, }]);"
puts $stream "  input [join $inputs {, }];"
puts $stream "  output [join $outputs {, }];"
puts -nonewline $stream $body
puts $stream "endmodule"
close $stream
read_verilog $probe_file
link_design ideal_probe

set period [sta::time_sta_ui 1e-6]
if {[llength $clock_ports]} {
  create_clock -name probe -period $period [get_ports $clock_ports]
} else {
  create_clock -name probe -period $period
}
set data_ports [get_ports [lmap net $inputs { if {$net in $clock_ports} continue; set net }]]
set_input_delay 0 -clock probe $data_ports
set_output_delay 0 -clock probe [get_ports $outputs]

# The input slew of the probe is the median output slew of every usable cell
# driving four times its own input capacitance, which is what a chain of
# such cells sees.
set delays {}
set_input_transition 0 [all_inputs]
foreach cell $probed {
  set cap 0
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] eq "input"} { set cap [expr {max($cap, [get_property $port capacitance])}] }
  }
  set_load [expr {4 * $cap}] [get_ports [dict values [dict get $probe_outputs $cell]]]
}
set slews [lsort -real [lmap net $outputs { get_property [get_ports $net] slew_max }]]
set probe_slew [lindex $slews [expr {[llength $slews] / 2}]]
set_input_transition $probe_slew [all_inputs]
puts "ideal_timing: probe slew [format %.2f $probe_slew], loads from [format %.3f $smallest_cap] up in steps of 2"

set grid {}
for {set step 0} {$step < 10} {incr step} {
  set load [expr {$smallest_cap * 2 ** $step}]
  lappend grid [sta::capacitance_ui_sta $load]
  set_load $load [get_ports $outputs]
  set arrival {}
  foreach end [sta::find_timing_paths -path_delay max -to [get_ports $outputs] -group_path_count 100000000 -endpoint_path_count 1] {
    dict set arrival [get_full_name [$end pin]] [$end data_arrival_time]
  }
  dict for {cell pins} $probe_outputs {
    dict for {name net} $pins {
      dict lappend delays [list $cell $name] [expr {[dict exists $arrival $net] ? [dict get $arrival $net] : 0.0}]
    }
  }
}
set required {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  dict set required [get_full_name [$end pin]] [expr {[$end slack] + [$end data_arrival_time]}]
}
set setup_time {}
foreach cell $probed {
  set worst 0.0
  foreach pin [dict get $probe_checked $cell] {
    if {[dict exists $required $pin]} { set worst [expr {max($worst, 1e-6 - [dict get $required $pin])}] }
  }
  dict set setup_time $cell $worst
}

# Delay of a cell's output at a load, interpolated on the grid.
proc delay_at {cell pin load} {
  set values [dict get $::delays [list $cell $pin]]
  set last [expr {[llength $::grid] - 1}]
  if {$load <= [lindex $::grid 0]} { return [lindex $values 0] }
  for {set step 1} {$step < $last && $load > [lindex $::grid $step]} {incr step} {}
  set low [lindex $::grid [expr {$step - 1}]]
  set high [lindex $::grid $step]
  set from [lindex $values [expr {$step - 1}]]
  set to [lindex $values $step]
  return [expr {$from + ($to - $from) * ($load - $low) / ($high - $low)}]
}

# REVISED NETLIST
if {![file readable $ideal_netlist]} { fail "the netlist $ideal_netlist is missing" }
if {[catch {read_verilog $ideal_netlist} message]} { fail "cannot read $ideal_netlist: $message" }
if {[catch {link_design $top} message]} { fail "cannot link $top: $message" }
if {[sta::top_instance] eq "NULL" || [get_name [sta::top_instance]] ne $top} { fail "cannot link $top" }

# ENDPOINTS
proc stem {name} { regsub {\$.*$} $name "" }
proc resolve {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} { return $pin }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_full_name $port] eq $name} { return $port }
  return ""
}
# A register that another synthesis named with another cell suffix
# (x$_DFFE_PN0P_ against x$_DFF_PN0_) is found by the stem of its name when
# that stem is unique.
proc resolve_by_stem {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} { return "" }
  if {![info exists ::stems]} {
    set ::stems {}
    foreach cell [get_cells -hierarchical *] { dict lappend ::stems [stem [get_full_name $cell]] [get_full_name $cell] }
  }
  set key [stem $instance]
  if {![dict exists $::stems $key] || [llength [dict get $::stems $key]] != 1} { return "" }
  return [resolve "[lindex [dict get $::stems $key] 0]/$pin"]
}

set requested {}
set seen_ends {}
if {$ideal_endpoints ne ""} {
  if {[catch {open $ideal_endpoints} stream]} { fail "cannot read the endpoint list: $stream" }
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    set endpoint [lindex $fields 0]
    set revised [expr {[llength $fields] > 1 && [lindex $fields 1] ne "" ? [lindex $fields 1] : $endpoint}]
    set object [resolve $revised]
    if {$object eq ""} { set object [resolve_by_stem $revised] }
    if {$object eq ""} { fail "$ideal_endpoints line $number: no pin or port $revised in the revised netlist" }
    lappend requested [list $endpoint $object]
  }
  close $stream
  if {![llength $requested]} { fail "$ideal_endpoints lists no endpoint" }
}

# CONSTRAINTS OF THE MODE
# The SDC is read from the work folder with the mode's variables, as sign-off
# reads it, so its derates and clock uncertainty hold here too.
set sdc [lindex $mode_words 0]
foreach setting [lrange $mode_words 1 end] {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.*)$} $setting -> name value]} { fail "mode $ideal_mode: cannot read $setting" }
  set ::env($name) $value
}
cd $workdir
if {![file readable $sdc]} { fail "the SDC $sdc is missing" }
# A warning while the SDC is read (a clock or object that does not exist) is
# an error here, as in sign-off, since a constraint would silently be lost.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$status} { fail "SDC error in $sdc (mode $ideal_mode): $message" }
set warning [lsearch -inline -regexp [split $report \n] {^(Warning|Error)}]
if {$warning ne ""} { fail "SDC error in $sdc (mode $ideal_mode): $warning" }
if {![llength [all_clocks]]} { fail "$sdc defines no clock in mode $ideal_mode" }
set written [file join $ideal_scratch $ideal_mode.sdc]
write_sdc $written
set stream [open $written]
set derate [regexp -line -- {^set_timing_derate (?:-cell_delay )?-late ([0-9.]+)$} [read $stream] -> late]
close $stream
if {!$derate} { fail "$sdc sets no late cell derate, so the ideal model would miss the sign-off derate" }
puts "ideal_timing: mode $ideal_mode, [llength [all_clocks]] clocks, late cell derate $late"

# Zero wire delay and ideal clocks.
set_load 0 [get_nets -hierarchical *]
foreach clock [all_clocks] { unset_propagated_clock $clock }
set scene [sta::cmd_scene]

# FREE BUFFER TREES
# The revised netlist comes straight from synthesis, so a reset or an enable
# drives hundreds of pins from one cell, which no layout does. Where a net
# loads its driver with more than four times the driver's own input
# capacitance (that of its largest equivalent), the sinks are driven through
# a tree of the strongest buffer instead. Every tree buffer is set to zero
# delay and loaded with at most four times its input capacitance, so the
# tree costs a path less than any real buffering would.
set tree_buffer ""
foreach cell $probed {
  if {[signature $cell] ne [list A:input: Y:output:A]} continue
  set delay [lindex [dict get $delays [list $cell Y]] end]
  if {$tree_buffer eq "" || $delay < $tree_delay} {
    set tree_buffer $cell
    set tree_delay $delay
  }
}
if {$tree_buffer eq ""} { fail "no usable buffer in corner $setup_corner for the free buffer trees" }
proc pin_cap {pin} { sta::capacitance_ui_sta [get_property [$pin liberty_port] capacitance] }
proc input_cap {cell} {
  set cap 0.0
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] eq "input"} { set cap [expr {max($cap, [get_property $port capacitance])}] }
  }
  return [sta::capacitance_ui_sta $cap]
}
set tree_input [input_cap $tree_buffer]
set tree_stage [expr {4 * $tree_input}]
proc free_trees {} {
  global tree_input tree_stage tree_buffer tree_cells scene driver_cap
  set trees 0
  foreach net [get_nets -hierarchical *] {
    if {[$net capacitance $scene max] <= $tree_input} continue
    set limit $tree_input
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set instance [get_full_name [$pin instance]]
      if {[string match ideal_tree_* $instance]} { set limit $tree_stage }
      if {[dict exists $driver_cap $instance]} { set limit [expr {max($limit, 4 * [dict get $driver_cap $instance])}] }
    }
    set level {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[$pin liberty_port] ne "NULL"} { lappend level $pin }
    }
    set total [tcl::mathop::+ 0.0 {*}[lmap pin $level { pin_cap $pin }]]
    if {$total <= $limit || [llength $level] < 2} continue
    incr trees
    while {$total > $limit} {
      set groups {}
      set group {}
      set load 0.0
      foreach pin $level {
        set cap [pin_cap $pin]
        if {[llength $group] && $load + $cap > $tree_stage} {
          lappend groups $group
          set group {}
          set load 0.0
        }
        lappend group $pin
        set load [expr {$load + $cap}]
      }
      lappend groups $group
      set level {}
      foreach group $groups {
        incr tree_cells
        set name ideal_tree_$tree_cells
        make_instance $name $tree_buffer
        make_net ${name}_net
        foreach pin $group {
          set full [get_full_name $pin]
          disconnect_pin $net $pin
          connect_pin ${name}_net $full
        }
        connect_pin ${name}_net $name/Y
        connect_pin $net $name/A
        set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
        lappend level [get_pins $name/A]
      }
      set total [expr {[llength $level] * $tree_input}]
    }
  }
  puts "ideal_timing: $trees nets driven through free trees of [get_name $tree_buffer], $tree_cells buffers in all"
}
set tree_cells 0

# FASTEST CELLS
# Each instance takes the equivalent cell with the least delay at the load
# that it drives, which changes as its sinks change, so the choice is
# repeated until it settles.
set candidates {}
set instances {}
foreach instance [get_cells -hierarchical *] {
  if {[string match ideal_tree_* [get_full_name $instance]]} continue
  set cell [get_lib_cells -quiet -of_objects $instance]
  if {$cell eq ""} {
    fail "[get_full_name $instance] is a [get_property $instance ref_name], which no Liberty file of corner $setup_corner has"
  }
  set name [get_full_name $cell]
  if {![dict exists $candidates $name]} {
    set key [signature $cell]
    set found {}
    if {$key ne "" && [dict exists $by_signature $key]} {
      foreach other [dict get $by_signature $key] {
        if {$other eq $cell || [sta::equiv_cells $cell $other]} { lappend found $other }
      }
    }
    dict set candidates $name $found
  }
  if {![llength [dict get $candidates $name]]} continue
  set nets {}
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend nets [$pin port_name] $net }
  }
  lappend instances [list $instance $name $nets]
}
set driver_cap {}
foreach entry $instances {
  lassign $entry instance original
  dict set driver_cap [get_full_name $instance] [tcl::mathfunc::max {*}[lmap cell [dict get $candidates $original] { input_cap $cell }]]
}

proc choose_cells {} {
  global instances candidates setup_time probe_outputs scene
  for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    foreach entry $instances {
      lassign $entry instance original nets
      set best ""
      set best_delay inf
      foreach cell [dict get $candidates $original] {
        set worst [dict get $setup_time $cell]
        set pins [dict get $probe_outputs $cell]
        foreach {pin net} $nets {
          if {[dict exists $pins $pin]} {
            set worst [expr {max($worst, [dict get $setup_time $cell] + [delay_at $cell $pin [$net capacitance $scene max]])}]
          }
        }
        if {$worst < $best_delay} {
          set best $cell
          set best_delay $worst
        }
      }
      if {$best ne [get_lib_cells -of_objects $instance]} {
        replace_cell $instance $best
        incr changed
      }
    }
    puts "ideal_timing: round $round replaced $changed of [llength $instances] cells"
    if {!$changed} break
  }
}

# Upsized sinks can push a net over the limit, so the trees are built again
# after the first choice.
free_trees
choose_cells
free_trees
choose_cells

if {$ideal_cells ne ""} {
  set count {}
  foreach entry $instances {
    lassign $entry instance original
    dict incr count "$ideal_mode\t$original\t[get_full_name [get_lib_cells -of_objects $instance]]"
  }
  set stream [open $ideal_cells w]
  dict for {pair number} $count { puts $stream "$pair\t$number" }
  close $stream
}

# SLACK
if {$ideal_endpoints eq ""} {
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[dict exists $seen_ends $name]} continue
    dict set seen_ends $name 1
    lappend requested [list $name [expr {[$pin is_top_level_port] ? [get_ports $name] : $pin}]]
  }
}

set stream [open $ideal_out w]
foreach entry $requested {
  lassign $entry endpoint object
  set worst ""
  foreach end [sta::find_timing_paths -path_delay max -to $object -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  set timed [get_full_name $object]
  if {$worst eq ""} {
    puts $stream [join [list $ideal_mode $endpoint inf not $timed unconstrained] \t]
    continue
  }
  set slack [$worst slack]
  set verdict [expr {$slack < 0 ? "excused" : "not"}]
  set start [get_full_name [get_property $worst startpoint]]
  puts $stream [join [list $ideal_mode $endpoint [ns $slack] $verdict $timed $start] \t]
  if {$ideal_endpoints ne ""} {
    puts "ideal_timing: $endpoint, mode $ideal_mode: slack [ns $slack] ns ($verdict)"
    report_checks -path_delay max -to $object -format full -digits 1
  }
}
close $stream
