# PATCH NETS SENT BACK
# Sourced by unit.tcl after loop_keep.tcl, whose keep_check it uses.

# WINDOW REACH
# A 5 um margin in a database of 1000 units a micron.
set margin 5000
keep_check route_redo_margin_first {[eco::window_margin $margin 0] == 5000}
keep_check route_redo_margin_once {[eco::window_margin $margin 1] == 10000}
keep_check route_redo_margin_twice {[eco::window_margin $margin 2] == 15000}
keep_check route_redo_margin_cap {[eco::window_margin $margin 3] == 20000}
keep_check route_redo_margin_past_cap {[eco::window_margin $margin 4] == 20000}
keep_check route_redo_margin_many {[eco::window_margin $margin 10] == 20000}

# The same 5 um in a database of 2000 units a micron.
keep_check route_redo_margin_units {[eco::window_margin 10000 1] == 20000 && [eco::window_margin 10000 5] == 40000}

# VIOLATIONS
# The window routes n_a and n_b. An earlier stage of the round routed and
# spliced n_c and n_d, and _41_ is a start net released this round. The
# other start nets (_22197_, clk_core) are not pending.
set window {n_a n_b}
set pending {n_a n_b n_c n_d _41_}
set box {47155 22860 47219 22878}

proc redo { violations } {
  global window pending
  return [eco::violation_redo $violations $window $pending]
}

keep_check route_redo_own {[redo [list [list $box {n_a} M2]]] eq {n_a}}
keep_check route_redo_earlier_stage {[redo [list [list $box {n_c n_a} M2]]] eq {n_a n_c}}
keep_check route_redo_earlier_stage_alone {[redo [list [list $box {n_d} M3]]] eq {n_d}}
keep_check route_redo_released {[redo [list [list $box {_41_ n_b} M2]]] eq {_41_ n_b}}
keep_check route_redo_start_net {[redo [list [list $box {n_a _22197_} M2]]] eq {n_a}}
keep_check route_redo_no_interest {[redo [list [list $box {_22197_ clk_core} M2]]] eq {}}
keep_check route_redo_empty {[redo {}] eq {}}

# Several violations, with names repeated across them
set violations [list \
  [list $box {n_b n_c} M2] \
  [list {50000 22860 50064 22878} {n_c _22197_} M3] \
  [list {50000 30000 50064 30018} {n_a n_b} M2]]
keep_check route_redo_duplicates {[redo $violations] eq {n_a n_b n_c}}

set violations [list \
  [list $box {n_d} M2] \
  [list {50000 22860 50064 22878} {clk_core} M4] \
  [list {50000 30000 50064 30018} {_22197_ n_b} M3] \
  [list {51000 30000 51064 30018} {_41_} M2]]
keep_check route_redo_several {[redo $violations] eq {_41_ n_b n_d}}
