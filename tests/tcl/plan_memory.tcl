# PATCH WINDOWS WITHIN THE MEMORY BUDGET
# Sourced by unit.tcl, which gives check and the package. Lengths are in
# database units of the FFT block (1000 a micron, gcells of 570), and a
# session's peak is predicted as the tool chapter gives it: 1.3 GB, plus
# 3.7 GB for the 232 x 232 gcells of the whole die scaled by the window's
# gcells, plus 30 MB for every net routed.
set plan_gap 1000
set plan_margin 5000
set plan_limit 40000
set plan_most 150
set plan_threads 4
set plan_budget 8000
set plan_gcell 570
if { ![info exists plan_setup] } {
  set plan_setup [list source [file join $here .. .. tcl eco eco.tcl]]
}

proc predicted_peak { window count } {
  global plan_gcell
  lassign $window x0 y0 x1 y1
  set gcells [expr {double($x1 - $x0) * ($y1 - $y0) / ($plan_gcell * $plan_gcell)}]
  return [expr {1300 + 3700.0 * $gcells / (232 * 232) + 30 * $count}]
}

# A net's own window reaches the margin past its pins, clipped to the die.
proc net_entry { name die pins } {
  global plan_margin
  lassign $die dx0 dy0 dx1 dy1
  set xs {}
  set ys {}
  foreach { x y } $pins {
    lappend xs $x
    lappend ys $y
  }
  return [list [list [expr {max($dx0, [tcl::mathfunc::min {*}$xs] - $plan_margin)}] \
    [expr {max($dy0, [tcl::mathfunc::min {*}$ys] - $plan_margin)}] \
    [expr {min($dx1, [tcl::mathfunc::max {*}$xs] + $plan_margin)}] \
    [expr {min($dy1, [tcl::mathfunc::max {*}$ys] + $plan_margin)}]] [list $name]]
}

# A driver at x, y and one to three sinks within `spread`.
proc small_net { name die x y spread } {
  set pins [list $x $y]
  for { set sink [expr {1 + int(rand() * 3)}] } { $sink > 0 } { incr sink -1 } {
    lappend pins [expr {$x + int(rand() * $spread)}] [expr {$y + int(rand() * $spread)}]
  }
  return [net_entry $name $die $pins]
}

# Plans in a fresh interpreter with a time limit, so that a planner that
# recurses or loops without end fails here instead of hanging the tests:
# {status stages}.
proc plan_in_time { entries seconds } {
  global plan_setup plan_gap plan_limit plan_most plan_budget plan_gcell
  set child [interp create]
  $child eval $plan_setup
  interp limit $child time -seconds [expr {[clock seconds] + $seconds}]
  set status [catch {
    set model [$child eval [list eco::memory_model [expr {$plan_gcell * $plan_gcell}] $plan_budget]]
    $child eval [list eco::plan_windows $entries $plan_gap $plan_limit $plan_most $model]
  } result]
  interp delete $child
  return [list $status $result]
}

proc memory_model {} {
  global plan_gcell plan_budget
  return [eco::memory_model [expr {$plan_gcell * $plan_gcell}] $plan_budget]
}

# Faults of a plan by kind: ends, once (a net planned twice, never, or
# outside its window), budget (a session over the budget), apart (two
# windows of one stage within the gap) and together (sessions side by side
# over the budget, the threads or `most` nets, or a window of the stage
# left out of them).
proc budget_faults { entries status stages } {
  global plan_gap plan_most plan_threads plan_budget
  set faults [dict create ends {} once {} budget {} apart {} together {}]
  if { $status } {
    foreach kind [dict keys $faults] {
      dict set faults $kind [list "planning did not end: [string range $stages 0 200]"]
    }
    return $faults
  }
  set seen [dict create]
  foreach stage $stages {
    for { set i 0 } { $i < [llength $stage] } { incr i } {
      lassign [lindex $stage $i] window nets
      set peak [predicted_peak $window [llength $nets]]
      if { $peak > $plan_budget } {
        dict lappend faults budget "[llength $nets] nets in $window: [format %.0f $peak] MB"
      }
      foreach name $nets {
        dict incr seen $name
      }
      for { set j [expr {$i + 1}] } { $j < [llength $stage] } { incr j } {
        if { [eco::boxes_near $window [lindex $stage $j 0] $plan_gap] } {
          dict lappend faults apart "$window near [lindex $stage $j 0]"
        }
      }
    }
    set run {}
    foreach batch [eco::stage_batches $stage [memory_model] $plan_most $plan_threads] {
      set total 0
      set count 0
      foreach entry $batch {
        lassign $entry window nets
        set total [expr {$total + [predicted_peak $window [llength $nets]]}]
        incr count [llength $nets]
        lappend run $entry
      }
      if { [llength $batch] > 1 && ($total > $plan_budget || $count > $plan_most) } {
        dict lappend faults together "[llength $batch] sessions, $count nets, [format %.0f $total] MB"
      }
      if { [llength $batch] > $plan_threads } {
        dict lappend faults together "[llength $batch] sessions on $plan_threads threads"
      }
    }
    if { [lsort $run] ne [lsort $stage] } {
      dict lappend faults together "the batches do not hold the stage's windows once each"
    }
  }
  foreach entry $entries {
    lassign $entry box nets
    set name [lindex $nets 0]
    set times [expr {[dict exists $seen $name] ? [dict get $seen $name] : 0}]
    if { $times != 1 } {
      dict lappend faults once "$name planned $times times"
    }
    foreach stage $stages {
      foreach window $stage {
        if { $name in [lindex $window 1] && [box_union [lindex $window 0] $box] ne [lindex $window 0] } {
          dict lappend faults once "$name outside [lindex $window 0]"
        }
      }
    }
  }
  return $faults
}

proc check_budget_plan { case entries } {
  lassign [plan_in_time $entries 120] status stages
  set faults [budget_faults $entries $status $stages]
  foreach kind {ends once budget apart together} {
    set found [dict get $faults $kind]
    if { $found ne {} } {
      puts "  $case $kind: [llength $found] faults, first: [lindex $found 0]"
    }
    check plan_${case}_$kind {[dict get $faults $kind] eq {}}
  }
  return $stages
}

set fft_die {0 0 132787 132787}

# A: a compact patch of 650 nets whose windows all lie in one 40 x 40 um
# window, never cut by size.
expr {srand(21)}
set compact {}
for { set i 0 } { $i < 650 } { incr i } {
  lappend compact [small_net a$i $fft_die [expr {5000 + int(rand() * 25000)}] \
    [expr {5000 + int(rand() * 25000)}] 5000]
}
set merged [eco::merge_windows $compact $plan_gap]
check plan_compact_input {[llength $merged] == 1 && [box_side [lindex $merged 0 0]] <= 40000}
set compact_stages [check_budget_plan compact $compact]
check plan_compact_order {[lindex [plan_in_time [lreverse $compact] 120] 1] eq $compact_stages}

# B: 650 nets in a 70 x 40 um window, 325 in each half.
expr {srand(22)}
set halves {}
for { set i 0 } { $i < 650 } { incr i } {
  set x [expr {($i % 2 ? 35000 : 5000) + int(rand() * 25000)}]
  lappend halves [small_net b$i $fft_die $x [expr {5000 + int(rand() * 25000)}] 5000]
}
set merged [eco::merge_windows $halves $plan_gap]
set left [llength [lmap entry $halves { expr {[lindex $entry 0 2] <= 40000 ? 1 : [continue]} }]]
lassign [lindex $merged 0 0] x0 y0 x1 y1
check plan_halves_input {[llength $merged] == 1 && $x1 - $x0 > 60000 && $x1 - $x0 <= 70000 &&
  $y1 - $y0 <= 40000 && $left == 325}
check_budget_plan halves $halves

# C: 240 nets from a 5 x 5 um cluster in the middle of a 240 um die to
# sinks on a 200 x 200 um ring around it, so every net's window crosses
# both medians and no cut parts them.
expr {srand(23)}
set ring_die {0 0 240000 240000}
set ring {}
for { set i 0 } { $i < 240 } { incr i } {
  set along [expr {($i * 800000 / 240 + int(rand() * 3000)) % 800000}]
  set side [expr {$along / 200000}]
  set offset [expr {20000 + $along % 200000}]
  set sink [lindex [list [list $offset 20000] [list 220000 $offset] \
    [list [expr {240000 - $offset}] 220000] [list 20000 [expr {240000 - $offset}]]] $side]
  lappend ring [net_entry c$i $ring_die [list [expr {117500 + int(rand() * 5000)}] \
    [expr {117500 + int(rand() * 5000)}] {*}$sink]]
}
set crossed 1
foreach axis {0 1} {
  set centres [lsort -integer [lmap entry $ring {
    expr {([lindex $entry 0 $axis] + [lindex $entry 0 [expr {$axis + 2}]]) / 2}
  }]]
  set cut [lindex $centres [expr {[llength $centres] / 2}]]
  foreach entry $ring {
    if { [lindex $entry 0 [expr {$axis + 2}]] <= $cut - $plan_gap || [lindex $entry 0 $axis] >= $cut + $plan_gap } {
      set crossed 0
    }
  }
}
check plan_ring_input {$crossed}
set ring_stages [check_budget_plan ring $ring]
check plan_ring_order {[lindex [plan_in_time [lreverse $ring] 120] 1] eq $ring_stages}

# D: a net across the whole die beside 150 small nets.
expr {srand(24)}
set spanning [list [net_entry span $fft_die {1000 1000 131700 131700}]]
for { set i 0 } { $i < 150 } { incr i } {
  lappend spanning [small_net d$i $fft_die [expr {int(rand() * 124000)}] [expr {int(rand() * 124000)}] 8000]
}
check_budget_plan spanning $spanning

# Twelve small nets far apart make one stage of twelve windows, more than
# the threads allow side by side although their peaks would fit together.
set apart {}
for { set i 0 } { $i < 12 } { incr i } {
  lappend apart [small_net e$i $fft_die [expr {5000 + ($i % 4) * 30000}] [expr {5000 + ($i / 4) * 40000}] 3000]
}
set apart_stages [check_budget_plan apart $apart]
check plan_apart_input {[llength $apart_stages] == 1 && [llength [lindex $apart_stages 0]] == 12}

# Plans whose every session fits the budget are those of the size rule.
set model [memory_model]
check plan_fits_unchanged {[eco::plan_windows $spread 50 2000 10 $model] eq [eco::plan_windows $spread 50 2000 10] &&
  [eco::plan_windows $clusters 10 1000 4 $model] eq [eco::plan_windows $clusters 10 1000 4]}
