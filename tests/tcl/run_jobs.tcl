# CHILD PROCESS SCHEDULE
# Sourced by unit.tcl after loop_keep.tcl, whose keep_check it uses.

# Each child is a small shell program that appends its start and end times
# to the case's own times file and prints a line each on standard output and
# standard error, both of which belong in its log. Overlaps are read from
# those intervals, which lie inside the time that run_jobs holds a slot for
# the child, so an overlap seen there really happened. Each case runs
# eco::run_jobs in a tclsh of its own under a time limit, so that a schedule
# that never starts a command fails its checks instead of hanging the unit
# checks.
set jobs_dir [file join $work run_jobs]
set jobs_cases [dict create]

proc jobs_command { times name seconds status } {
  set script "echo \"start $name \$(date +%s.%N)\" >> '$times'\n"
  append script "echo \"output of $name\"\n"
  append script "echo \"note of $name\" >&2\n"
  append script "sleep $seconds\n"
  append script "echo \"end $name \$(date +%s.%N)\" >> '$times'\n"
  append script "exit $status\n"
  return [list sh -c $script]
}

# Runs one case. `children` holds {name seconds status cost} for each
# command, in the order given to run_jobs.
proc jobs_case { case jobs children { limits {} } } {
  global jobs_dir jobs_cases
  set folder [file join $jobs_dir $case]
  file mkdir $folder
  set times [file join $folder times.txt]
  eco::write_text $times ""
  set commands {}
  set logs {}
  set costs {}
  set names {}
  foreach child $children {
    lassign $child name seconds status cost
    if { $status eq {} } {
      set status 0
    }
    lappend names $name
    lappend commands [jobs_command $times $name $seconds $status]
    lappend logs [file join $folder $name.log]
    lappend costs $cost
  }
  if { $limits eq {} } {
    set call [list eco::run_jobs $commands $logs $jobs]
  } else {
    set call [list eco::run_jobs $commands $logs $jobs $costs $limits]
  }
  set driver [file join $folder driver.tcl]
  eco::write_text $driver "source [list [file join $eco::home eco.tcl]]\nputs \[list returned \[$call\]\]\n"
  set costs_by_name [dict create]
  foreach name $names cost $costs {
    dict set costs_by_name $name $cost
  }
  dict set jobs_cases $case [dict create folder $folder names $names costs $costs_by_name]
  if { [catch { exec timeout 15 tclsh $driver 2>@1 } output options] } {
    set code [dict get $options -errorcode]
    if { [lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124 } {
      dict set jobs_cases $case error "run_jobs did not finish within 15 s"
    } else {
      dict set jobs_cases $case error "run_jobs failed: $output"
    }
    return
  }
  set line [lindex [split [string trim $output] \n] end]
  if { [lindex $line 0] ne "returned" } {
    dict set jobs_cases $case error "no result from run_jobs: $output"
    return
  }
  dict set jobs_cases $case returned [lmap log [lindex $line 1] { file rootname [file tail $log] }]
}

# Case fields, or the reason the case has none, so that every check of a
# case that did not finish fails with that reason
proc jobs_field { case field } {
  global jobs_cases
  set record [dict get $jobs_cases $case]
  if { [dict exists $record error] } {
    error "$case: [dict get $record error]"
  }
  return [dict get $record $field]
}

proc jobs_returned { case } {
  return [jobs_field $case returned]
}

# Start and end lines of every child: {name {start end} ...}
proc jobs_intervals { case } {
  set folder [jobs_field $case folder]
  set intervals [dict create]
  foreach line [split [eco::read_text [file join $folder times.txt]] \n] {
    if { [llength $line] != 3 } {
      continue
    }
    lassign $line kind name time
    dict lappend intervals $name [list $kind $time]
  }
  return $intervals
}

# Whether every child of the case, and no other, started and then ended
# exactly once
proc jobs_ran_once { case } {
  set ran {}
  dict for {name marks} [jobs_intervals $case] {
    if { [llength $marks] == 2 && [lindex $marks 0 0] eq "start" && [lindex $marks 1 0] eq "end" } {
      lappend ran $name
    }
  }
  return [expr {[lsort $ran] eq [lsort [jobs_field $case names]] &&
                [dict size [jobs_intervals $case]] == [llength $ran]}]
}

proc jobs_start { case name } {
  return [lindex [dict get [jobs_intervals $case] $name] 0 1]
}

proc jobs_end { case name } {
  return [lindex [dict get [jobs_intervals $case] $name] 1 1]
}

proc jobs_overlap { case first second } {
  return [expr {[jobs_start $case $first] < [jobs_end $case $second] &&
                [jobs_start $case $second] < [jobs_end $case $first]}]
}

# Children running when `name` started, itself included
proc jobs_running_at { case name } {
  set time [jobs_start $case $name]
  set running {}
  foreach other [jobs_field $case names] {
    if { [jobs_start $case $other] <= $time && $time < [jobs_end $case $other] } {
      lappend running $other
    }
  }
  return $running
}

# Most children running at once. The count only rises when a child starts,
# so the starts are the instants to look at.
proc jobs_most { case } {
  set most 0
  foreach name [jobs_field $case names] {
    set most [expr {max($most, [llength [jobs_running_at $case $name]])}]
  }
  return $most
}

# Largest sum of the running children's costs at `position`
proc jobs_peak { case position } {
  set costs [jobs_field $case costs]
  set peak 0
  foreach name [jobs_field $case names] {
    set total 0
    foreach other [jobs_running_at $case $name] {
      set total [expr {$total + [lindex [dict get $costs $other] $position]}]
    }
    set peak [expr {max($peak, $total)}]
  }
  return $peak
}

proc jobs_alone { case name } {
  foreach other [jobs_field $case names] {
    if { $other ne $name && [jobs_overlap $case $name $other] } {
      return 0
    }
  }
  return 1
}

proc jobs_log { case name } {
  return [eco::read_text [file join [jobs_field $case folder] $name.log]]
}

# JOBS ONLY
jobs_case plain 2 {{a 0.3} {b 0.3} {c 0.3} {d 0.3} {e 0.3}}
keep_check run_jobs_plain_once {[jobs_ran_once plain]}
keep_check run_jobs_plain_at_most {[jobs_most plain] <= 2}
keep_check run_jobs_plain_side_by_side {[jobs_most plain] == 2}
keep_check run_jobs_plain_none_failed {[jobs_returned plain] eq {}}
keep_check run_jobs_plain_logs {[jobs_log plain a] eq "output of a\nnote of a\n" && [jobs_log plain e] eq "output of e\nnote of e\n"}

# SLOT REFILLED
# c and d each start when a short child ends, while the long one still runs.
jobs_case refill 2 {{long 1.2} {b 0.2} {c 0.2} {d 0.2}}
keep_check run_jobs_refill_once {[jobs_ran_once refill]}
keep_check run_jobs_refill_at_most {[jobs_most refill] <= 2}
keep_check run_jobs_refill_first {[jobs_start refill c] < [jobs_end refill long]}
keep_check run_jobs_refill_second {[jobs_start refill d] < [jobs_end refill long]}

# FAILED CHILDREN
# first fails and ends last, so the order of ending differs from the order given.
jobs_case failed 3 {{first 0.6 1} {pass 0.1} {second 0.1 2} {other 0.1} {third 0.1 1}}
keep_check run_jobs_failed_once {[jobs_ran_once failed]}
keep_check run_jobs_failed_order {[jobs_returned failed] eq {first second third}}
keep_check run_jobs_failed_logs {[jobs_log failed second] eq "output of second\nnote of second\n"}

# LIMITS AT EVERY POSITION
# Memory-like costs against 10 and thread-like costs against 4. b is held by
# the first position alone and d by the second alone.
jobs_case limits 8 {{a 0.5 0 {6 1}} {b 0.5 0 {5 1}} {c 0.5 0 {3 2}} {d 0.5 0 {1 2}} {e 0.5 0 {1 1}}} {10 4}
keep_check run_jobs_limits_once {[jobs_ran_once limits]}
keep_check run_jobs_limits_memory {[jobs_peak limits 0] <= 10}
keep_check run_jobs_limits_threads {[jobs_peak limits 1] <= 4}
keep_check run_jobs_limits_side_by_side {[jobs_most limits] >= 2}
# b and d fit together once a, c and e have given back their costs.
keep_check run_jobs_limits_released {[jobs_overlap limits b d]}
keep_check run_jobs_limits_none_failed {[jobs_returned limits] eq {}}

# FIRST THAT FITS
# first fits beside long while held, given before it, waits for long to end.
# next would fit too, but not beside first as well, so it waits for first.
jobs_case first_fit 4 {{long 1.0 1 {6}} {held 0.3 1 {6}} {first 0.3 1 {3}} {next 0.3 0 {4}}} {10}
keep_check run_jobs_first_fit_once {[jobs_ran_once first_fit]}
keep_check run_jobs_first_fit_beside {[jobs_start first_fit first] < [jobs_end first_fit long]}
keep_check run_jobs_first_fit_order {[jobs_start first_fit first] < [jobs_start first_fit next]}
keep_check run_jobs_first_fit_next {[jobs_start first_fit next] < [jobs_end first_fit long]}
keep_check run_jobs_first_fit_held {[jobs_start first_fit held] > [jobs_end first_fit long]}
keep_check run_jobs_first_fit_peak {[jobs_peak first_fit 0] <= 10}
keep_check run_jobs_first_fit_failed {[jobs_returned first_fit] eq {long held first}}

# OVER A LIMIT ALONE
# wide passes the first limit and tall the second. Each must still run, and
# with nothing beside it, not even free, whose cost is zero at the first
# position.
jobs_case alone 4 {{a 0.3 0 {4 1}} {wide 0.3 0 {15 1}} {c 0.3 0 {4 1}} {tall 0.3 0 {2 6}} {free 0.3 0 {0 1}}} {10 4}
keep_check run_jobs_alone_once {[jobs_ran_once alone]}
keep_check run_jobs_alone_wide {[jobs_alone alone wide]}
keep_check run_jobs_alone_tall {[jobs_alone alone tall]}
keep_check run_jobs_alone_side_by_side {[jobs_overlap alone a c]}
keep_check run_jobs_alone_none_failed {[jobs_returned alone] eq {}}

# EMPTY LIMIT
# No limit at the first position, so only the second holds the children to
# two at once.
jobs_case unlimited 3 {{a 0.4 0 {100 1}} {b 0.4 0 {100 1}} {c 0.4 0 {100 1}}} {{} 2}
keep_check run_jobs_unlimited_once {[jobs_ran_once unlimited]}
keep_check run_jobs_unlimited_side_by_side {[jobs_most unlimited] == 2}
