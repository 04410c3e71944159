# PATCH ROUTING ROUNDS
# Sourced by unit.tcl after loop_keep.tcl, whose keep_check it uses.

proc rounds_allowed { returned round } {
  return [eco::route_round_allowed $returned $round]
}

# Rounds that run when each round sends back the next count of the list.
# The list must be longer than the rounds expected, so that the sequence is
# ended by a refusal rather than by the list.
proc rounds_run { counts } {
  set returned {}
  set round 1
  while { $round <= [llength $counts] && [rounds_allowed $returned $round] } {
    lappend returned [lindex $counts [expr {$round - 1}]]
    incr round
  }
  return [expr {$round - 1}]
}

# FIRST THREE ROUNDS
keep_check route_rounds_first {[rounds_allowed {} 1] == 1}
keep_check route_rounds_second {[rounds_allowed {40} 2] == 1 && [rounds_allowed {0} 2] == 1}
keep_check route_rounds_third_falling {[rounds_allowed {40 20} 3] == 1}
keep_check route_rounds_third_equal {[rounds_allowed {20 20} 3] == 1}
keep_check route_rounds_third_rising {[rounds_allowed {5 50} 3] == 1}

# FOURTH ROUND
keep_check route_rounds_fourth_falling {[rounds_allowed {40 20 10} 4] == 1}
keep_check route_rounds_fourth_by_one {[rounds_allowed {40 20 19} 4] == 1}
keep_check route_rounds_fourth_equal {[rounds_allowed {40 20 20} 4] == 0}
keep_check route_rounds_fourth_rising {[rounds_allowed {40 20 25} 4] == 0}

# Only rounds 2 and 3 are compared, so an early rise does not stop round 4.
keep_check route_rounds_fourth_after_rise {[rounds_allowed {10 20 15} 4] == 1}

# FIFTH AND SIXTH ROUNDS
keep_check route_rounds_fifth_falling {[rounds_allowed {40 20 10 5} 5] == 1}
keep_check route_rounds_fifth_equal {[rounds_allowed {40 20 10 10} 5] == 0}
keep_check route_rounds_fifth_rising {[rounds_allowed {40 20 10 12} 5] == 0}
keep_check route_rounds_sixth_falling {[rounds_allowed {40 20 10 5 2} 6] == 1}
keep_check route_rounds_sixth_equal {[rounds_allowed {40 20 10 5 5} 6] == 0}
keep_check route_rounds_sixth_rising {[rounds_allowed {40 20 10 5 9} 6] == 0}

# SIX ROUNDS AT MOST
keep_check route_rounds_seventh {[rounds_allowed {40 20 10 5 2 1} 7] == 0}
keep_check route_rounds_eighth {[rounds_allowed {400 200 100 50 20 10 5} 8] == 0}

# COMBINED ECO
# The first round sends back far more nets than the second, and the third
# fewer still, so a fourth round runs.
keep_check route_rounds_combined_fourth {[rounds_allowed {300 30 10} 4] == 1}

# SEQUENCES
keep_check route_rounds_run_falling {[rounds_run {60 50 40 30 20 10 5 1}] == 6}
keep_check route_rounds_run_rising {[rounds_run {5 10 20 40 80}] == 3}
keep_check route_rounds_run_level {[rounds_run {30 30 30 30}] == 3}
keep_check route_rounds_run_combined {[rounds_run {300 30 10 4 4 2}] == 5}
keep_check route_rounds_run_combined_falling {[rounds_run {300 30 10 4 3 2 1}] == 6}
