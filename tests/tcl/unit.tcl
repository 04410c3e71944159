set here [file dirname [file normalize [info script]]]
source [file join $here .. .. tcl eco eco.tcl]

set passed 0
set failed 0
set work [file join [pwd] unit.work]
file delete -force $work
file mkdir $work

proc check { name condition } {
  global passed failed
  if { [uplevel 1 [list expr $condition]] } {
    incr passed
  } else {
    incr failed
    puts "FAIL $name"
  }
}

proc refuses { name script pattern } {
  global passed failed
  if { ![catch { uplevel 1 $script } message] } {
    incr failed
    puts "FAIL $name: accepted"
  } elseif { ![string match $pattern $message] } {
    incr failed
    puts "FAIL $name: message '$message'"
  } else {
    incr passed
  }
}

proc sealed { path body } {
  eco::write_text $path "${body}end [eco::sha256_text $body]\n"
  return $path
}

# CHANGE LIST READER
set header "celje-eco-changes 1\nblock top\nstart abc\nsnapshot def\nrevised 123\n"
set body "${header}patch P1 targets 1 points 1\nuse_spare P1 s1 INVx1\nconnect P1 s1/A n1\n"
set changes [eco::read_changes [sealed $work/good.changes $body]]
check reader_operations {[llength [dict get $changes operations]] == 2}
check reader_start {[dict get $changes start] eq "abc"}
check reader_line_numbers {[lindex [dict get $changes operations] 1 0] == 8}

refuses reader_version {
  eco::read_changes [sealed $work/v2.changes [string map {"changes 1" "changes 2"} $body]]
} "*not a version 1 change list*"
refuses reader_no_end {
  eco::write_text $work/noend.changes $body
  eco::read_changes $work/noend.changes
} "*no end line*"
refuses reader_edited {
  eco::write_text $work/edited.changes "[string map {n1 n2} $body]end [eco::sha256_text $body]\n"
  eco::read_changes $work/edited.changes
} "*checksum does not match*"
refuses reader_unknown {
  eco::read_changes [sealed $work/unknown.changes "${body}resize P1 s1 INVx2\n"]
} "*unknown record 'resize'*"
set optional [eco::read_changes [sealed $work/optional.changes "${header}optional note\npatch P1 targets 1 points 1\nnote P1 hello\n"]]
check reader_optional {[llength [dict get $optional operations]] == 0}
refuses reader_fields {
  eco::read_changes [sealed $work/fields.changes "${header}patch P1 targets 1 points 1\nconnect P1 s1/A\n"]
} "*connect takes 2 fields*"
refuses reader_spaces {
  eco::read_changes [sealed $work/spaces.changes "${header}patch P1 targets 1 points 1\nconnect P1  s1/A n1\n"]
} "*single spaces*"
refuses reader_patch_first {
  eco::read_changes [sealed $work/nopatch.changes "${header}connect P1 s1/A n1\n"]
} "*no patch line*"

# PIN NAMES
check pin_owner {[eco::pin_owner u_a/u_b/x1/A] eq "u_a/u_b/x1"}
check pin_term {[eco::pin_term u_a/u_b/x1/A] eq "A"}

# NEW FAILING ENDPOINTS
eco::write_text $work/start.timing "celje-eco-timing 1\nscene slow func\nendpoint a/D 10.000 5.000\nendpoint b/D -3.000 5.000\nscene fast func\nendpoint a/D 50.000 2.000\n"
eco::write_text $work/patched.timing "celje-eco-timing 1\nscene slow func\nendpoint a/D -1.000 5.000\nendpoint b/D -9.000 5.000\nendpoint c/D 4.000 -0.500\nscene fast func\nendpoint a/D 40.000 -2.000\n"
set failing [eco::new_failing_endpoints $work/start.timing $work/patched.timing]
check failing_count {[llength $failing] == 3}
check failing_setup {"slow/func a/D setup -1.000" in $failing}
check failing_new_endpoint {"slow/func c/D hold -0.500" in $failing}
check failing_hold {"fast/func a/D hold -2.000" in $failing}

# TRACK MARKS
# Tracks every 36 from 0; a default-width wire on track 1 crossing the
# boundary at 570 takes that track alone.
set tracks {}
for { set track 0 } { $track < 20 } { incr track } {
  lappend tracks [expr {36 * $track}]
}
array set marks {}
eco::mark_shape marks 2 {570 1140} 1 $tracks 18 100 27 800 45
check marks_one_track {[array names marks] eq "0,1"}
array unset marks
eco::mark_shape marks 1 {570 1140} 1 $tracks 18 100 0 1200 100
check marks_wide_two_boundaries {[llength [array names marks]] == 8}
array unset marks
eco::mark_shape marks 2 {570 1140} 1 $tracks 18 600 27 1000 45
check marks_no_crossing {[array size marks] == 0}
check tracks_in_row {[eco::tracks_between $tracks [expr {570 - 1}] 1140] eq {16 19}}
check tracks_uneven {[eco::tracks_between {9 45 81 279 315} 0 280] eq {0 3}}

# HELD WIRE COMPARISON
eco::write_text $work/held_start.txt "net clk\n  pin r1/CLK\n  seg M4 0 0 100 24\n  via VIA34 10 12\n"
eco::write_text $work/held_same.txt "net clk\n  pin r1/CLK\n  seg M4 0 0 100 24\n  via VIA34 10 12\n"
eco::write_text $work/held_moved.txt "net clk\n  pin r1/CLK\n  seg M4 0 48 100 72\n  via VIA34 10 12\n"
check held_equal {[eco::compare_held_wires $work/held_start.txt $work/held_same.txt] eq {}}
set report [eco::compare_held_wires $work/held_start.txt $work/held_moved.txt]
check held_moved {[llength $report] == 2 && [string match "clk: removed seg M4 0 0 100 24" [lindex $report 0]]}

# ROUTER LOGS
eco::write_text $work/route.log "\[ERROR DRT-1231\] Pin _22197_/B does not have access point\n\[ERROR DRT-0073\] No access point for u_a/x1/A.\n\[INFO DRT-0199\]   Number of violations = 4.\n"
check access_pins {[eco::access_failures $work/route.log] eq {_22197_/B u_a/x1/A}}
eco::write_text $work/route.drc "violation type: Short\n\tsrcs: net:_1_ net:_2_\n\tbbox = (47.1550, 22.8600) - (47.2190, 22.8780) on Layer M2\n"
proc unit_block { method } { return 1000 }
proc eco::block {} { return unit_block }
check drc_violations {[eco::drc_violations $work/route.drc] eq {{{47155 22860 47219 22878} {_1_ _2_} M2}}}
check box_overlap {[eco::box_overlaps {0 0 10 10} 9 9 20 20] && ![eco::box_overlaps {0 0 10 10} 10 0 20 10]}

file delete -force $work
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
