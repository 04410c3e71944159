namespace eval eco {

# CLOSURE LOOP RULES
# Pure procedures, so that the loop's decisions can be tested without a
# layout. Slack and band figures are in picoseconds.

# Band of each scene and check, {corner mode check} -> ps, from a band file
# (mode corner check wns_ns tns_ns) whose corners are sign-off's names.
# aliases maps sign-off's corner name to the block's own.
proc read_band { path aliases } {
  set band [dict create]
  foreach line [split [read_text $path] \n] {
    set line [string trim $line]
    if { $line eq {} || [string index $line 0] eq "#" } {
      continue
    }
    if { [llength $line] != 5 || [lindex $line 2] ni {setup hold} ||
         ![string is double -strict [lindex $line 3]] } {
      fail "$path: cannot read band line '$line'"
    }
    lassign $line mode corner check wns
    if { [dict exists $aliases $corner] } {
      set corner [dict get $aliases $corner]
    }
    dict set band "$corner $mode $check" [expr {abs($wns) * 1000.0}]
  }
  if { [dict size $band] == 0 } {
    fail "$path holds no band"
  }
  return $band
}

# {signoff_corner block_corner} pairs of a block description's judge_corner
# lines.
proc judge_aliases { block_file } {
  set aliases [dict create]
  foreach line [split [read_text $block_file] \n] {
    if { [lindex $line 0] eq "judge_corner" && [llength $line] == 3 } {
      dict set aliases [lindex $line 2] [lindex $line 1]
    }
  }
  return $aliases
}

proc band_of { band corner mode check } {
  if { [dict exists $band "$corner $mode $check"] } {
    return [dict get $band "$corner $mode $check"]
  }
  return 0.0
}

# Endpoint slacks of a timing file: {corner mode endpoint} -> {setup hold}
proc scene_slacks { path } {
  set result [dict create]
  set scene {}
  foreach line [split [read_text $path] \n] {
    switch -- [lindex $line 0] {
      scene { set scene [lrange $line 1 2] }
      endpoint { dict set result [concat $scene [list [lindex $line 1]]] [lrange $line 2 3] }
    }
  }
  return $result
}

# Endpoints that enter the loop: each is a dict with corner, mode, endpoint,
# check, slack, start and kind (failing or lost). start is the start's slack
# (- for a new endpoint), or for a lost one the slack it is held to.
# An endpoint fails when its slack is negative where the start's was not. It
# is lost when its slack falls more than the band below its start slack and
# below the start's worst of its scene and check less the band, since above
# that it moves no judged figure.
proc entering_endpoints { start_timing patched_timing band } {
  set before [scene_slacks $start_timing]
  set worst [dict create]
  dict for {key slacks} $before {
    lassign $key corner mode
    foreach check {setup hold} slack $slacks {
      if { $slack eq "-" } {
        continue
      }
      set scene "$corner $mode $check"
      if { ![dict exists $worst $scene] || $slack < [dict get $worst $scene] } {
        dict set worst $scene $slack
      }
    }
  }
  set result {}
  dict for {key slacks} [scene_slacks $patched_timing] {
    lassign $key corner mode endpoint
    set old {- -}
    if { [dict exists $before $key] } {
      set old [dict get $before $key]
    }
    foreach check {setup hold} slack $slacks start $old {
      if { $slack eq "-" } {
        continue
      }
      set width [band_of $band $corner $mode $check]
      set kind {}
      if { $slack < -0.05 && ($start eq "-" || $start >= 0) } {
        set kind failing
      } elseif { $start ne "-" && [dict exists $worst "$corner $mode $check"] &&
                 $slack < $start - $width - 0.05 &&
                 $slack < [dict get $worst "$corner $mode $check"] - $width - 0.05 } {
        set kind lost
      }
      if { $kind ne {} } {
        # A lost endpoint is held to the start's WNS of its scene where that
        # is lower than its own start slack, since only the WNS is judged.
        if { $kind eq "lost" } {
          set start [expr {min($start, [dict get $worst "$corner $mode $check"])}]
        }
        lappend result [dict create corner $corner mode $mode endpoint $endpoint check $check \
          slack $slack start $start kind $kind]
      }
    }
  }
  return $result
}

# How far an entering endpoint is from leaving the loop (negative)
proc deficit { item band } {
  set slack [dict get $item slack]
  if { [dict get $item kind] eq "lost" } {
    set width [band_of $band [dict get $item corner] [dict get $item mode] [dict get $item check]]
    return [expr {min(0.0, $slack - ([dict get $item start] - $width))}]
  }
  return [expr {min(0.0, $slack)}]
}

# A round's score is its least deficit, 0 when nothing enters, with the band
# of the scene where it lies: {score band}. Excused endpoints do not count.
proc round_score { entering band } {
  set score 0.0
  set width 0.0
  foreach item $entering {
    if { [dict get $item kind] eq "excused" } {
      continue
    }
    set value [deficit $item $band]
    if { $value < $score } {
      set score $value
      set width [band_of $band [dict get $item corner] [dict get $item mode] [dict get $item check]]
    }
  }
  return [list $score $width]
}

# Checks (setup or hold of one scene) where endpoints enter, excused ones
# apart. Each holds judged bars that fail.
proc round_checks { entering } {
  set checks {}
  foreach item $entering {
    if { [dict get $item kind] ne "excused" } {
      lappend checks [list [dict get $item corner] [dict get $item mode] [dict get $item check]]
    }
  }
  return [llength [lsort -unique $checks]]
}

# 1 when round a is kept over round b: fewer checks, then a higher score
proc better_round { a b } {
  set checks_a [expr {[dict exists $a checks] ? [dict get $a checks] : 0}]
  set checks_b [expr {[dict exists $b checks] ? [dict get $b checks] : 0}]
  if { $checks_a != $checks_b } {
    return [expr {$checks_a < $checks_b}]
  }
  return [expr {[dict get $a score] > [dict get $b score]}]
}

# Decides after each round. rounds is a list of dicts with score, band
# (of the score's scene), checks and list (the change list's checksum), in
# order. Returns {action reason best}: action continue or stop, best the
# index of the round to keep (better_round, the earlier among equals). The
# stop rules read the score alone.
proc loop_decision { rounds { limit 4 } } {
  set best 0
  for {set index 1} {$index < [llength $rounds]} {incr index} {
    if { [better_round [lindex $rounds $index] [lindex $rounds $best]] } {
      set best $index
    }
  }
  set last [expr {[llength $rounds] - 1}]
  set current [lindex $rounds $last]
  if { [dict get $current score] >= 0 } {
    return [list stop "nothing enters the loop" $best]
  }
  if { $last > 0 } {
    # gain over the best earlier round
    set earlier 0
    for {set index 1} {$index < $last} {incr index} {
      if { [dict get [lindex $rounds $index] score] > [dict get [lindex $rounds $earlier] score] } {
        set earlier $index
      }
    }
    set previous [lindex $rounds $earlier]
    foreach round [lrange $rounds 0 end-1] {
      if { [dict get $round list] eq [dict get $current list] } {
        return [list stop "the round repeats an earlier list" $best]
      }
    }
    set gain [expr {[dict get $current score] - [dict get $previous score]}]
    if { $gain <= [dict get $previous band] } {
      return [list stop [format "gain of %.1f ps is within the band of %.1f ps" $gain [dict get $previous band]] $best]
    }
  }
  if { [llength $rounds] >= $limit } {
    return [list stop "$limit rounds" $best]
  }
  return [list continue "" $best]
}

}
