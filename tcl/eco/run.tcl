namespace eval eco {

# ONE ECO END TO END
# export, engine and apply, then the closure loop: while the patched layout
# leaves an endpoint failing or lost beyond the band, the engine maps again
# with what every earlier round measured and traced, and the whole list is
# applied afresh to the start. The best round is kept in final/.
proc run { args } {
  variable root
  set options [dict create -start {} -engine [file join $root build engine eco_engine] -threads {} \
    -band {} -cell_limit {} -baseline {} -dont_use {} -rounds 4 -route_margin {} -keep_out {}]
  set usage "usage: eco::run -block FILE -revised NETLIST -out DIR \[-start ODB\] \[-engine PATH\] \[-threads N\]\
    \[-band FILE\] \[-cell_limit N | -baseline FILE\] \[-dont_use PATTERNS\] \[-rounds N\]\
    \[-route_margin FRACTION\] \[-keep_out {{X0 Y0 X1 Y1} ...}\]"
  foreach {key value} $args {
    if { $key ni {-block -revised -out -start -engine -threads -band -cell_limit -baseline -dont_use -rounds
                  -route_margin -keep_out} } {
      fail $usage
    }
    dict set options $key $value
  }
  set route_limits {}
  set margin [dict get $options -route_margin]
  if { $margin ne {} } {
    if { ![string is double -strict $margin] } {
      fail "eco::run -route_margin takes a share of capacity, got {$margin}"
    }
    lappend route_limits --route-margin $margin
  }
  foreach box [dict get $options -keep_out] {
    if { [llength $box] != 4 || [lsearch -not -exact [lmap value $box { string is double -strict $value }] 1] >= 0 } {
      fail "eco::run -keep_out takes a list of boxes of four coordinates in um, got {$box}"
    }
    lappend route_limits --keep-out {*}$box
  }
  foreach key {-block -revised -out} {
    if { ![dict exists $options $key] } {
      fail "eco::run needs $key"
    }
  }
  set block_file [file normalize [dict get $options -block]]
  set revised [file normalize [dict get $options -revised]]
  set out [file normalize [dict get $options -out]]
  set engine [dict get $options -engine]
  read_block $block_file
  set start [dict get $options -start]
  if { $start eq {} } {
    set start [info_get odb]
  }
  set start [file normalize $start]
  set threads [dict get $options -threads]
  if { $threads eq {} } {
    set threads [info_get threads]
  }
  set round_limit [dict get $options -rounds]
  if { ![string is integer -strict $round_limit] || $round_limit < 1 } {
    fail "-rounds needs a count of at least 1"
  }
  foreach file [list $revised $start $engine] {
    if { ![file exists $file] } {
      fail "$file does not exist"
    }
  }
  set band [dict create]
  if { [dict get $options -band] ne {} } {
    set band [read_band [file normalize [dict get $options -band]] [judge_aliases $block_file]]
  }
  # A step of an earlier run into the same folder is kept when its inputs
  # are the same by content (run_step), so a run that was stopped resumes at
  # the first step it had not finished. The result folder is always made
  # afresh.
  prepare_run_folder $out
  set scripts [file join $root scripts eco]

  # EXPORT
  run_step $out export [list [file join $scripts export] $block_file [file join $out snapshot] $start] \
    [list [file join $out snapshot] [file join $out snapshot.partial]] [list [file join $out snapshot timing.txt]]
  set start_timing [file join $out snapshot timing.txt]
  set pairing [list]
  if { [file exists [file join $out snapshot keypoints.txt]] } {
    lappend pairing [file join $out snapshot keypoints.txt]
  }

  # ROUNDS
  set engine_base [concat [list $engine patch --snapshot [file join $out snapshot] --revised $revised \
    --threads $threads] $route_limits]
  if { [dict get $options -dont_use] ne {} } {
    lappend engine_base --dont-use [dict get $options -dont_use]
  }
  set rounds {}
  set history {}
  set records "# round score_ps band_ps entering excused checks cells list status\n"
  set limit_note {}
  for {set number 1} {$number <= $round_limit} {incr number} {
    set dir [file join $out round$number]
    set engine_command [concat $engine_base [list --out [file join $dir engine]] $history]
    if { $number > 1 } {
      set cell_limit [cell_limit $options]
      if { $cell_limit ne {} } {
        lappend engine_command --cell-limit $cell_limit
      } elseif { $limit_note eq {} } {
        set limit_note "no baseline count, so no fix was held to the cell bar"
        note $limit_note
      }
    }
    file mkdir $dir
    run_step $out engine$number $engine_command [list [file join $dir engine]] \
      [list [file join $dir engine changes.eco] [file join $dir engine report.txt]]
    set changes [file join $dir engine changes.eco]
    set list_sum [sha256 $changes]
    set repeated 0
    foreach round $rounds {
      if { [dict get $round list] eq $list_sum } {
        set repeated 1
      }
    }
    if { $repeated } {
      append records "$number - - - - - [cells_of [file join $dir engine report.txt]] [string range $list_sum 0 11]\
        stopped: the engine gave an earlier round's list\n"
      break
    }
    run_step $out apply$number [list [file join $scripts apply] $block_file $changes $start [file join $dir apply]] \
      [list [file join $dir apply] [file join $dir apply.partial]] \
      [list [file join $dir apply eco.odb] [file join $dir apply timing.txt]]
    set apply_dir [file join $dir apply]

    # what enters the loop
    set entering [entering_endpoints $start_timing [file join $apply_dir timing.txt] $band]
    lassign [excuse_endpoints $entering $revised [concat $pairing [list $changes]] \
      [dict get $options -dont_use] [file join $dir excuse]] entering excuse_note
    lassign [round_score $entering $band] score width
    set excused 0
    foreach item $entering {
      if { [dict get $item kind] eq "excused" } {
        incr excused
      }
    }
    write_text [file join $dir entering.txt] [join [lmap item $entering {
      format "%s %s %s %s %.3f %s %s" [dict get $item corner] [dict get $item mode] [dict get $item endpoint] \
        [dict get $item check] [dict get $item slack] [dict get $item start] [dict get $item kind]
    }] \n]\n
    set checks [round_checks $entering]
    lappend rounds [dict create number $number score $score band $width checks $checks list $list_sum dir $dir \
      cells [cells_of [file join $dir engine report.txt]]]
    lassign [loop_decision $rounds $round_limit] action reason best
    set status [expr {$action eq "continue" ? "traced" : "stopped: $reason"}]
    append records [format "%d %.3f %.3f %d %d %d %s %s %s (%s)\n" $number $score $width \
      [expr {[llength $entering] - $excused}] $excused $checks [dict get [lindex $rounds end] cells] \
      [string range $list_sum 0 11] $status $excuse_note]
    note "round $number: score [format %.1f $score] ps, [expr {[llength $entering] - $excused}] endpoints\
      enter the loop, $excused excused; $status"
    write_text [file join $out rounds.txt] $records
    if { $action ne "continue" } {
      break
    }
    set trace [write_trace $apply_dir $entering $band [file join $dir trace]]
    lappend history --measured [file join $apply_dir timing.txt] --trace $trace
  }
  if { $limit_note ne {} } {
    append records "# $limit_note\n"
  }

  # BEST ROUND
  set best 0
  for {set index 1} {$index < [llength $rounds]} {incr index} {
    if { [better_round [lindex $rounds $index] [lindex $rounds $best]] } {
      set best $index
    }
  }
  set kept [lindex $rounds $best]
  append records "# kept round [dict get $kept number]\n"
  write_text [file join $out rounds.txt] $records
  file rename [file join [dict get $kept dir] apply] [file join $out final]
  file copy [file join [dict get $kept dir] engine changes.eco] [file join $out final changes.eco]
  file copy [file join [dict get $kept dir] engine report.txt] [file join $out final report.txt]
  if { [file exists [file join [dict get $kept dir] engine route.txt]] } {
    file copy [file join [dict get $kept dir] engine route.txt] [file join $out final route.txt]
  }
  # The other rounds keep their figures, not their layouts.
  foreach round $rounds {
    set folder [file join [dict get $round dir] apply]
    if { [file isdirectory $folder] } {
      file delete {*}[glob -nocomplain -directory $folder *.odb *.def *.spef *.v]
    }
  }

  # CHECKS OF THE RESULT
  run_step $out check_clock_wires [list [file join $scripts check_clock_wires] $block_file $start \
    [file join $out final eco.odb]]
  set failing [new_failing_endpoints $start_timing [file join $out final timing.txt]]
  write_text [file join $out final failing.txt] "[join $failing \n]\n"
  note "final result in [file join $out final] (round [dict get $kept number]),\
    [llength $failing] new failing endpoints"
  return [llength $failing]
}

# The most cells a list may use: -cell_limit, or half the total of the
# baseline's count file once it is there. Empty when neither is known.
proc cell_limit { options } {
  if { [dict get $options -cell_limit] ne {} } {
    return [dict get $options -cell_limit]
  }
  set path [dict get $options -baseline]
  if { $path eq {} || ![file exists $path] } {
    return {}
  }
  foreach line [split [read_text $path] \n] {
    set fields [split $line \t]
    if { [string index $line 0] ne "#" && [llength $fields] >= 5 && [string is integer -strict [lindex $fields 4]] } {
      return [expr {[lindex $fields 4] / 2}]
    }
  }
  return {}
}

# Total cells of an engine report's cells line
proc cells_of { report } {
  foreach line [split [read_text $report] \n] {
    if { [lindex $line 0] eq "cells" && [lsearch -exact $line total] >= 0 } {
      return [lindex $line [expr {[lsearch -exact $line total] + 1}]]
    }
  }
  return -
}

# STEPS
# The folder of a run: made when missing, or kept from an earlier run with
# its steps, less what that run concluded (the kept round's result, the
# rounds' table), which is made again from the steps. steps.txt starts anew
# and lists a kept step with its figures from the run that made it.
proc prepare_run_folder { out } {
  file mkdir $out
  file delete -force [file join $out final] [file join $out rounds.txt]
  write_text [file join $out steps.txt] "# step seconds peak_mb\n"
}

# The hash of what a step reads: each word of its command, a file as its
# content and a folder as the content of its files, the words under one of
# the step's `outputs` by name alone, and the Tcl layer that every step
# loads. The step's own script is a word of its command, while the other
# scripts under scripts/eco only drive runs, so changing them keeps the
# steps of a run that is resumed. A changed date alone changes nothing.
proc step_inputs { command outputs } {
  variable root
  set words {}
  foreach word $command {
    set output 0
    foreach path $outputs {
      if { $word eq $path || [string first "$path/" $word] == 0 } {
        set output 1
      }
    }
    if { $output } {
      lappend words "out $word"
    } elseif { [file isfile $word] } {
      lappend words "file $word [sha256 $word]"
      foreach path [described_files $word] {
        lappend words "named $path [sha256 $path]"
      }
    } elseif { [file isdirectory $word] } {
      lappend words "folder $word [folder_sum $word]"
    } else {
      lappend words "word $word"
    }
  }
  set folder [file join $root tcl eco]
  lappend words "code $folder [folder_sum $folder]"
  return [sha256_text [join $words \n]]
}

# The files that a block description names (Liberty, LEF, SDC, SPEF and
# scripts), since a step reads them through it. Nothing for other files.
proc described_files { path } {
  set channel [::open $path rb]
  set head [read $channel 6]
  close $channel
  if { $head ne "block " } {
    return {}
  }
  set files {}
  foreach line [split [read_text $path] \n] {
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if { [string index $word 0] eq "/" && [file isfile $word] } {
        lappend files $word
      }
    }
  }
  return [lsort -unique $files]
}

# Content hash of the files under `folder`, hidden ones included, with their
# paths below it.
proc folder_sum { folder } {
  set files {}
  set pending [list $folder]
  while { $pending ne {} } {
    set pending [lassign $pending current]
    set found [concat [glob -nocomplain -directory $current *] [glob -nocomplain -directory $current -types hidden *]]
    foreach path [lsort -unique $found] {
      if { [file tail $path] in {. ..} } {
        continue
      }
      if { [file isdirectory $path] } {
        lappend pending $path
      } elseif { [file isfile $path] && [string match *.pyc $path] == 0 } {
        lappend files $path
      }
    }
  }
  set text ""
  set size [string length $folder]
  foreach path [lsort $files] {
    append text "[string range $path [expr {$size + 1}] end] [sha256 $path]\n"
  }
  return [sha256_text $text]
}

# Whether step `name` of the run in `out` can be kept: the inputs recorded
# when it last finished are `inputs`, and every file of `needed` exists.
proc step_kept { out name inputs needed } {
  set record [file join $out steps $name.inputs]
  if { ![file isfile $record] || [string trim [read_text $record]] ne $inputs } {
    return 0
  }
  foreach path $needed {
    if { ![file exists $path] } {
      return 0
    }
  }
  return 1
}

# Runs one step in its own process under /usr/bin/time and records its wall
# time and peak memory. The peak is that of the largest single process.
# A step with `outputs` (the files and folders it writes) is kept when
# step_kept says so; otherwise its outputs are removed first, and its inputs
# are recorded once it has finished, so a step that was stopped is never
# kept.
proc run_step { out name command { outputs {} } { needed {} } } {
  set log [file join $out $name.log]
  set time_file [file join $out $name.time]
  set record [file join $out steps $name.inputs]
  set inputs {}
  if { $outputs ne {} } {
    set inputs [step_inputs $command $outputs]
    if { [step_kept $out $name $inputs $needed] && [file isfile $time_file] } {
      lassign [step_figures $time_file] seconds peak
      note "step $name kept from an earlier run ($seconds s)"
      append_text [file join $out steps.txt] "$name $seconds $peak kept\n"
      return
    }
    file delete -force $record {*}$outputs
  }
  note "step $name"
  set status [catch { exec /usr/bin/time -v -o $time_file {*}$command >& $log } message]
  lassign [step_figures $time_file] seconds peak
  append_text [file join $out steps.txt] "$name $seconds $peak[expr {$status ? " failed" : ""}]\n"
  if { $status } {
    set tail [lrange [split [read_text $log] \n] end-12 end]
    fail "step $name failed, see $log:\n[join $tail \n]"
  }
  if { $outputs ne {} } {
    file mkdir [file dirname $record]
    write_text $record "$inputs\n"
  }
}

# Wall time in seconds and peak memory in MB from a /usr/bin/time -v file,
# each - when missing.
proc step_figures { time_file } {
  set seconds -
  set peak -
  if { [file exists $time_file] } {
    foreach line [split [read_text $time_file] \n] {
      if { [regexp {Elapsed \(wall clock\) time.*: (\S+)} $line -> elapsed] } {
        # The fields come zero-padded (1:08:09), which expr would read as octal.
        set seconds 0
        foreach part [split $elapsed :] {
          set seconds [expr {$seconds * 60 + [scan $part %f]}]
        }
        set seconds [format %.1f $seconds]
      }
      if { [regexp {Maximum resident set size \(kbytes\): (\d+)} $line -> kbytes] } {
        set peak [expr {$kbytes / 1024}]
      }
    }
  }
  return [list $seconds $peak]
}

proc append_text { path text } {
  set channel [::open $path a]
  puts -nonewline $channel $text
  close $channel
}

# Endpoints that fail setup or hold in some scene of the patched timing and
# did not fail there at the start: {SCENE ENDPOINT CHECK SLACK}.
proc new_failing_endpoints { start_timing patched_timing } {
  set before [endpoint_slacks $start_timing]
  set after [endpoint_slacks $patched_timing]
  set result {}
  dict for {key slacks} $after {
    lassign $slacks setup hold
    set old_setup -
    set old_hold -
    if { [dict exists $before $key] } {
      lassign [dict get $before $key] old_setup old_hold
    }
    if { $setup ne "-" && $setup < 0 && ($old_setup eq "-" || $old_setup >= 0) } {
      lappend result "$key setup $setup"
    }
    if { $hold ne "-" && $hold < 0 && ($old_hold eq "-" || $old_hold >= 0) } {
      lappend result "$key hold $hold"
    }
  }
  return [lsort $result]
}

# Endpoints whose setup or hold slack in the patched timing is below the
# start's worst of that check in that scene by more than 0.05 ps:
# {SCENE ENDPOINT CHECK SLACK}.
proc below_start_wns { start_timing patched_timing } {
  set worst [dict create]
  dict for {key slacks} [endpoint_slacks $start_timing] {
    set scene [lindex $key 0]
    foreach check {setup hold} slack $slacks {
      if { $slack eq "-" } {
        continue
      }
      if { ![dict exists $worst "$scene $check"] || $slack < [dict get $worst "$scene $check"] } {
        dict set worst "$scene $check" $slack
      }
    }
  }
  set result {}
  dict for {key slacks} [endpoint_slacks $patched_timing] {
    set scene [lindex $key 0]
    foreach check {setup hold} slack $slacks {
      if { $slack ne "-" && [dict exists $worst "$scene $check"] &&
           $slack < [dict get $worst "$scene $check"] - 0.05 } {
        lappend result "$key $check $slack"
      }
    }
  }
  return [lsort $result]
}

proc endpoint_slacks { path } {
  set result [dict create]
  set scene {}
  foreach line [split [read_text $path] \n] {
    switch -- [lindex $line 0] {
      scene { set scene "[lindex $line 1]/[lindex $line 2]" }
      endpoint { dict set result "$scene [lindex $line 1]" [lrange $line 2 3] }
    }
  }
  return $result
}

}
