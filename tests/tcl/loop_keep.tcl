# ROUND KEPT BY THE CLOSURE LOOP
# Sourced by unit.tcl after loop_rules.tcl, whose loop_round it uses.

# A check whose expression raises an error is counted as failed with the
# error's text, so a missing procedure fails its own checks and the rest run.
proc keep_check { name condition } {
  global failed
  if { [catch { uplevel 1 [list check $name $condition] } message] } {
    incr failed
    puts "FAIL $name: $message"
  }
}

proc keep_endpoint { corner mode endpoint check slack start kind } {
  return [dict create corner $corner mode $mode endpoint $endpoint check $check \
    slack $slack start $start kind $kind]
}

proc keep_round { score band list checks } {
  return [dict create score $score band $band list $list checks $checks]
}

proc keep_best { rounds args } {
  return [lindex [eco::loop_decision $rounds {*}$args] 2]
}

proc keep_action { rounds args } {
  return [lindex [eco::loop_decision $rounds {*}$args] 0]
}

# CHECKS OF A ROUND
set one_check [list \
  [keep_endpoint slow func a/D setup -4.0 2.0 failing] \
  [keep_endpoint slow func b/D setup -1.5 6.0 lost]]
keep_check loop_keep_checks_one_check {[eco::round_checks $one_check] == 1}

set same_endpoint [list \
  [keep_endpoint slow func a/D setup -4.0 2.0 failing] \
  [keep_endpoint slow func a/D hold -0.5 3.0 failing]]
keep_check loop_keep_checks_setup_and_hold {[eco::round_checks $same_endpoint] == 2}

set two_modes [list \
  [keep_endpoint slow func a/D setup -4.0 2.0 failing] \
  [keep_endpoint slow io p/D setup -2.0 1.0 failing]]
keep_check loop_keep_checks_two_modes {[eco::round_checks $two_modes] == 2}

set two_corners [list \
  [keep_endpoint slow func a/D setup -4.0 2.0 failing] \
  [keep_endpoint typ func a/D setup -1.0 9.0 failing]]
keep_check loop_keep_checks_two_corners {[eco::round_checks $two_corners] == 2}

set excused [keep_endpoint slow test x/D setup -20.0 5.0 excused]
keep_check loop_keep_checks_excused_alone {[eco::round_checks [list $excused]] == 0}
keep_check loop_keep_checks_excused_beside {[eco::round_checks [concat $one_check [list $excused]]] == 1}
keep_check loop_keep_checks_empty {[eco::round_checks {}] == 0}

# Five checks, one of them held by a lost endpoint alone, and an excused
# endpoint in a sixth.
set mixed [list \
  [keep_endpoint slow func a/D setup -4.0 2.0 failing] \
  [keep_endpoint slow func b/D setup -1.5 6.0 lost] \
  [keep_endpoint slow func b/D hold -0.2 1.0 failing] \
  [keep_endpoint fast func b/D hold -0.7 1.0 failing] \
  [keep_endpoint fast io q/D hold -0.1 0.4 failing] \
  [keep_endpoint fast io r/D hold -0.3 0.2 failing] \
  [keep_endpoint typ io s/D setup 3.0 8.0 lost] \
  $excused]
keep_check loop_keep_checks_mixed {[eco::round_checks $mixed] == 5}
keep_check loop_keep_checks_order {[eco::round_checks [lreverse $mixed]] == 5}

# ROUND COMPARISON
set fewer [keep_round -20.0 1.0 L1 1]
set higher [keep_round -2.0 1.0 L2 3]
keep_check loop_keep_better_fewer_checks {[eco::better_round $fewer $higher] == 1}
keep_check loop_keep_better_fewer_checks_reversed {[eco::better_round $higher $fewer] == 0}

set worse [keep_round -20.0 1.0 L1 2]
set better [keep_round -2.0 1.0 L2 2]
keep_check loop_keep_better_score {[eco::better_round $better $worse] == 1}
keep_check loop_keep_better_score_reversed {[eco::better_round $worse $better] == 0}

# A gain below the band still decides between rounds of as many checks.
keep_check loop_keep_better_score_within_band {[eco::better_round [keep_round -4.9 1.0 L2 2] [keep_round -5.0 1.0 L1 2]] == 1}

set first [keep_round -5.0 1.0 L1 2]
set second [keep_round -5.0 1.0 L2 2]
keep_check loop_keep_better_tie {[eco::better_round $first $second] == 0 && [eco::better_round $second $first] == 0}

# A round without the checks key counts as none.
set unchecked [loop_round -30.0 1.0 L1]
keep_check loop_keep_better_absent_checks {[eco::better_round $unchecked [keep_round -1.0 1.0 L2 1]] == 1}
keep_check loop_keep_better_absent_checks_reversed {[eco::better_round [keep_round -1.0 1.0 L2 1] $unchecked] == 0}
keep_check loop_keep_better_absent_equals_zero {[eco::better_round [keep_round -1.0 1.0 L2 0] $unchecked] == 1 && [eco::better_round $unchecked [keep_round -1.0 1.0 L2 0]] == 0}

# ROUND KEPT
# As at full size: the second round clears both hold checks and scores 5 ps
# lower on setup, so it is kept, and the loop stops on the score.
set first_entering [list \
  [keep_endpoint slow func {u_fft/s3/re_q[7]/D} setup -162.1 4.2 failing] \
  [keep_endpoint slow func {u_fft/s3/re_q[6]/D} setup -150.3 4.9 failing] \
  [keep_endpoint slow io out_valid setup -12.4 1.6 failing] \
  [keep_endpoint fast io {u_ctl/cnt_q[0]/D} hold -3.1 2.0 failing] \
  [keep_endpoint typ io {u_ctl/cnt_q[0]/D} hold -0.8 6.5 failing]]
set second_entering [list \
  [keep_endpoint slow func {u_fft/s3/re_q[7]/D} setup -167.1 4.2 failing] \
  [keep_endpoint slow io out_valid setup -9.0 1.6 failing] \
  [keep_endpoint slow io {u_ctl/cnt_q[1]/D} setup -2.5 3.0 lost]]
keep_check loop_keep_full_size_first_checks {[eco::round_checks $first_entering] == 4}
keep_check loop_keep_full_size_second_checks {[eco::round_checks $second_entering] == 2}

set rounds [list [keep_round -162.1 3.0 L1 4] [keep_round -167.1 3.0 L2 2]]
keep_check loop_keep_full_size_kept {[keep_best $rounds] == 1}
keep_check loop_keep_full_size_stops {[keep_action $rounds] eq "stop"}
keep_check loop_keep_full_size_from_lists {[keep_best [list \
  [keep_round -162.1 3.0 L1 [eco::round_checks $first_entering]] \
  [keep_round -167.1 3.0 L2 [eco::round_checks $second_entering]]]] == 1}

# With as many checks the score decides, the earlier on a tie.
set rounds [list [keep_round -10.0 1.0 L1 2] [keep_round -5.0 1.0 L2 2]]
keep_check loop_keep_equal_checks_score {[keep_action $rounds] eq "continue" && [keep_best $rounds] == 1}
set rounds [list [keep_round -5.0 1.0 L1 2] [keep_round -5.0 1.0 L2 2]]
keep_check loop_keep_tie_earlier {[keep_action $rounds] eq "stop" && [keep_best $rounds] == 0}
set rounds [list [keep_round -10.0 1.0 L1 1] [keep_round -5.0 1.0 L2 2] [keep_round -10.0 1.0 L3 1]]
keep_check loop_keep_tie_earlier_apart {[keep_action $rounds] eq "stop" && [keep_best $rounds] == 0}

# A later round that scores higher in more checks goes on, and the earlier
# round stays kept.
set rounds [list [keep_round -20.0 1.0 L1 1] [keep_round -10.0 1.0 L2 2]]
keep_check loop_keep_score_goes_on {[keep_action $rounds] eq "continue"}
keep_check loop_keep_score_not_kept {[keep_best $rounds] == 0}

# The gain is read over the best earlier score (-10.0), not over the kept
# round's (-20.0), which it would pass by far more than the band.
set rounds [list [keep_round -20.0 1.0 L1 1] [keep_round -10.0 1.0 L2 2] [keep_round -9.5 1.0 L3 2]]
keep_check loop_keep_gain_over_best_score {[keep_action $rounds] eq "stop" && [keep_best $rounds] == 0}
set rounds [list [keep_round -20.0 1.0 L1 1] [keep_round -10.0 1.0 L2 2] [keep_round -8.0 1.0 L3 3]]
keep_check loop_keep_gain_beyond_band {[keep_action $rounds] eq "continue" && [keep_best $rounds] == 0}

# fewer checks but a lower score, so the loop stops and keeps the new round
set rounds [list [keep_round -10.0 1.0 L1 3] [keep_round -12.0 1.0 L2 1]]
keep_check loop_keep_fewer_checks_stops {[keep_action $rounds] eq "stop" && [keep_best $rounds] == 1}

# A round without the checks key counts as none.
set rounds [list [loop_round -10.0 1.0 L1] [keep_round -5.0 1.0 L2 1]]
keep_check loop_keep_absent_checks_kept {[keep_action $rounds] eq "continue" && [keep_best $rounds] == 0}

# four rounds, the second with the fewest checks
set rounds [list [keep_round -20.0 1.0 L1 3] [keep_round -15.0 1.0 L2 1] [keep_round -10.0 1.0 L3 2] [keep_round -5.0 1.0 L4 2]]
keep_check loop_keep_four_rounds {[keep_action $rounds] eq "stop" && [keep_best $rounds] == 1}

# Nothing enters the last round, so it has no check and is kept.
set rounds [list [keep_round -10.0 1.0 L1 2] [keep_round 0.0 0.0 L2 0]]
keep_check loop_keep_nothing_enters {[keep_action $rounds] eq "stop" && [keep_best $rounds] == 1}
