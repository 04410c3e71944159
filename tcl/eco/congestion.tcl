namespace eval eco {

# ROUTER'S VIEW OF THE PATCH GCELLS
# Runs OpenROAD's global router on the open (patched) block and writes, for
# every gcell edge of the engine's patch routes (route.txt), the router's
# capacity and usage beside the engine's figures. The session's wiring is
# deleted for the second run, but the database file is never written.
proc patch_congestion { args } {
  set options [dict create -adjustment 0]
  foreach {key value} $args {
    if { $key ni {-route -out -adjustment -report -router_report} } {
      fail "usage: eco::patch_congestion -route ROUTE_TXT -out FILE \[-adjustment FRACTION\]\
        \[-report REPORT_TXT\] \[-router_report FILE\]"
    }
    dict set options $key $value
  }
  foreach key {-route -out} {
    if { ![dict exists $options $key] } {
      fail "eco::patch_congestion needs $key"
    }
  }
  set adjustment [dict get $options -adjustment]
  if { ![string is double -strict $adjustment] || $adjustment < 0 || $adjustment >= 1 } {
    fail "eco::patch_congestion -adjustment takes a share from 0 up to 1, got {$adjustment}"
  }
  set start [clock milliseconds]

  # ENGINE ROUTES
  set route_path [dict get $options -route]
  if { ![file isfile $route_path] } {
    fail "route file $route_path does not exist"
  }
  set lines [split [read_text $route_path] \n]
  if { [lindex $lines 0] ne "celje-eco-route 1" } {
    fail "$route_path is not a celje-eco-route 1 file"
  }
  set grid_line {}
  set edges [dict create]
  foreach line [lrange $lines 1 end] {
    switch -- [lindex $line 0] {
      grid { set grid_line [lrange $line 1 end] }
      edge {
        lassign $line - patch net layer ix iy capacity usage demand
        set key [list $layer $ix $iy]
        if { ![dict exists $edges $key] } {
          dict set edges $key [list $capacity $usage $demand 0]
        }
        set figures [dict get $edges $key]
        lset figures 3 [expr {[lindex $figures 3] + 1}]
        dict set edges $key $figures
      }
      "" {}
      default { fail "$route_path: unknown record '[lindex $line 0]'" }
    }
  }
  if { [llength $grid_line] != 6 } {
    fail "$route_path has no grid line"
  }

  # BLOCKERS
  # The report's blocker edges are read at the router's gcells as well.
  set blockers [dict create]
  if { [dict exists $options -report] } {
    set report_path [dict get $options -report]
    if { ![file isfile $report_path] } {
      fail "report $report_path does not exist"
    }
    foreach line [split [read_text $report_path] \n] {
      if { [lindex $line 0] ne "blocker" } {
        continue
      }
      if { [llength $line] != 9 } {
        fail "$report_path: a blocker record needs eight fields: $line"
      }
      lassign $line - layer ix iy capacity usage demand cause bound
      lassign $grid_line - - - - count_x count_y
      set routing [[[ord::get_db] getTech] findLayer $layer]
      if { $routing eq "NULL" || [$routing getType] ne "ROUTING" || $layer ni [lmap routing_layer [routing_layers] { $routing_layer getName }] } {
        fail "$report_path: blocker on $layer, which is not a signal routing layer of the block: $line"
      }
      foreach {value low high} [list $ix 0 [expr {$count_x - 1}] $iy 0 [expr {$count_y - 1}]] {
        if { ![string is integer -strict $value] || $value < $low || $value > $high } {
          fail "$report_path: blocker off the gcell grid ($count_x by $count_y): $line"
        }
      }
      foreach value [list $capacity $usage $demand] {
        if { ![string is integer -strict $value] || $value < 0 } {
          fail "$report_path: blocker figures must be counts: $line"
        }
      }
      if { $bound ne "inf" && ![string is double -strict $bound] } {
        fail "$report_path: blocker bound must be a number or inf: $line"
      }
      dict set blockers [list $layer $ix $iy] [list $capacity $usage $demand $cause $bound]
    }
  }
  set probes $edges
  dict for {key -} $blockers {
    if { ![dict exists $probes $key] } {
      dict set probes $key {0 0 0 0}
    }
  }

  # ROUTER RUNS
  # First with the patched wiring in place, which the router takes as
  # blockage and routes nothing, then with the signal and clock wiring
  # deleted, so that it routes every net itself.
  lassign [info_get route_layers] bottom top
  set_routing_layers -signal $bottom-$top
  if { [llength [info_get clock_route_layers]] == 2 } {
    lassign [info_get clock_route_layers] clock_bottom clock_top
    set_routing_layers -clock $clock_bottom-$clock_top
  }
  if { $adjustment > 0 } {
    set_global_routing_layer_adjustment $bottom-$top $adjustment
  }
  global_route -allow_congestion -verbose
  lassign [router_figures $probes $grid_line] same layout layout_overflow

  set block [block]
  set removed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  note "wiring of $removed nets deleted in the session, routing them again"
  set router_report {}
  if { [dict exists $options -router_report] } {
    set router_report [file normalize [dict get $options -router_report]]
    file delete $router_report
    global_route -allow_congestion -verbose -congestion_report_file $router_report
  } else {
    global_route -allow_congestion -verbose
  }
  lassign [router_figures $probes $grid_line] same_again routed routed_overflow

  # RECORDS
  set tech [[ord::get_db] getTech]
  set text "celje-eco-congestion 1\n"
  append text "grid [expr {$same && $same_again ? "same" : "other"}]\n"
  set records {}
  set counts [dict create engine 0 layout 0 routed 0]
  dict for {key figures} $edges {
    lassign $key name ix iy
    lassign $figures capacity usage demand nets
    lassign [dict get $layout $key] layout_capacity layout_usage
    lassign [dict get $routed $key] routed_capacity routed_usage
    foreach {kind free} [list engine [expr {$capacity - $usage - $demand}] \
                          layout [expr {$layout_capacity - $layout_usage}] \
                          routed [expr {$routed_capacity - $routed_usage}]] {
      if { $free < 0 } {
        dict incr counts $kind
      }
    }
    lappend records [list [[$tech findLayer $name] getRoutingLevel] $iy $ix [join [list edge $name $ix $iy \
      $capacity $usage $demand $nets $layout_capacity $layout_usage $routed_capacity $routed_usage]]]
  }
  foreach record [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $records]]] {
    append text [lindex $record 3]\n
  }
  append text "overflow $layout_overflow $routed_overflow\n"
  append text [join [list summary [dict size $edges] {*}[dict values $counts]]]\n

  # A blocker is short in a run where the router's free tracks on the edge
  # are fewer than the patch's demand there, and marked where the router's
  # own congestion report names its gcell and layer.
  if { [dict size $blockers] > 0 } {
    lassign [congested_gcells $router_report $grid_line] marked markers
    set short [dict create layout 0 routed 0 marked 0]
    set records {}
    dict for {key figures} $blockers {
      lassign $key name ix iy
      lassign $figures capacity usage demand cause bound
      lassign [dict get $layout $key] layout_capacity layout_usage
      lassign [dict get $routed $key] routed_capacity routed_usage
      if { $layout_capacity - $layout_usage < $demand } {
        dict incr short layout
      }
      if { $routed_capacity - $routed_usage < $demand } {
        dict incr short routed
      }
      set flag -
      if { $router_report ne {} } {
        # An edge joins its gcell to the next one along the layer's direction.
        set direction [[$tech findLayer $name] getDirection]
        set next [expr {$direction eq "HORIZONTAL" ? [list [expr {$ix + 1}] $iy] : [list $ix [expr {$iy + 1}]]}]
        set flag clear
        if { [dict exists $marked [list $direction $ix $iy]] || [dict exists $marked [list $direction {*}$next]] } {
          set flag marked
        }
        if { $flag eq "marked" } {
          dict incr short marked
        }
      }
      lappend records [list [[$tech findLayer $name] getRoutingLevel] $iy $ix [join [list blocker $name $ix $iy \
        $capacity $usage $demand $cause $bound $layout_capacity $layout_usage $routed_capacity $routed_usage $flag]]]
    }
    foreach record [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $records]]] {
      append text [lindex $record 3]\n
    }
    set marked_count [expr {$router_report eq {} ? "-" : [dict get $short marked]}]
    append text [join [list blockers [dict size $blockers] [dict get $short layout] [dict get $short routed] \
      $marked_count $markers]]\n
  }
  write_text [dict get $options -out] $text
  note "[dict size $edges] patch route edges, over capacity: [dict get $counts engine] by the engine,\
    [dict get $counts layout] in the routed layout, [dict get $counts routed] after the router's own routing;\
    router overflow $layout_overflow and $routed_overflow tracks [elapsed $start]"
  return [dict get $counts layout]
}

# Gcells that the router's congestion report marks, as keys {DIRECTION IX
# IY} of the engine's grid (HORIZONTAL or VERTICAL, the gcell that holds the
# centre of each marker's box), and the number of markers. The router
# reports its two-dimensional congestion with no layer, so a marker stands
# for every layer of its direction. The report is written only where the
# router leaves overflow.
proc congested_gcells { path grid_line } {
  set marked [dict create]
  set markers 0
  if { $path eq {} || ![file exists $path] } {
    return [list $marked $markers]
  }
  lassign $grid_line x0 y0 step_x step_y count_x count_y
  set dbu [[block] getDbUnitsPerMicron]
  set direction {}
  foreach line [split [read_text $path] \n] {
    if { [regexp {violation type: (Horizontal|Vertical) congestion} $line -> kind] } {
      set direction [string toupper $kind]
    } elseif { [regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} \
                  $line -> left bottom right top] } {
      if { $direction eq {} } {
        fail "$path: a congestion box without its direction: $line"
      }
      set x [expr {round(($left + $right) / 2.0 * $dbu)}]
      set y [expr {round(($bottom + $top) / 2.0 * $dbu)}]
      set ix [expr {min($count_x - 1, max(0, ($x - $x0) / $step_x))}]
      set iy [expr {min($count_y - 1, max(0, ($y - $y0) / $step_y))}]
      dict set marked [list $direction $ix $iy] 1
      incr markers
      set direction {}
    }
  }
  return [list $marked $markers]
}

# Capacity and usage that the router saved in the block's gcell grid, for
# each edge of the engine's grid, found by the centre of its first gcell:
# {SAME_GRID FIGURES OVERFLOW}. The overflow sums usage over capacity on
# every gcell and layer.
proc router_figures { edges grid_line } {
  lassign $grid_line x0 y0 step_x step_y count_x count_y
  set tech [[ord::get_db] getTech]
  set cells [[block] getGCellGrid]
  set router_x [$cells getGridX]
  set router_y [$cells getGridY]
  set same [expr {[llength $router_x] == $count_x && [llength $router_y] == $count_y &&
                  [lindex $router_x 0] == $x0 && [lindex $router_y 0] == $y0 &&
                  [lindex $router_x 1] - [lindex $router_x 0] == $step_x &&
                  [lindex $router_y 1] - [lindex $router_y 0] == $step_y}]
  set figures [dict create]
  dict for {key -} $edges {
    lassign $key name ix iy
    set layer [$tech findLayer $name]
    set rx [$cells getXIdx [expr {$x0 + $ix * $step_x + $step_x / 2}]]
    set ry [$cells getYIdx [expr {$y0 + $iy * $step_y + $step_y / 2}]]
    dict set figures $key [list [expr {round([$cells getCapacity $layer $rx $ry])}] \
      [expr {round([$cells getUsage $layer $rx $ry])}]]
  }
  set overflow 0
  foreach layer [routing_layers] {
    for { set ix 0 } { $ix < [llength $router_x] } { incr ix } {
      for { set iy 0 } { $iy < [llength $router_y] } { incr iy } {
        set excess [expr {[$cells getUsage $layer $ix $iy] - [$cells getCapacity $layer $ix $iy]}]
        if { $excess > 0 } {
          set overflow [expr {$overflow + $excess}]
        }
      }
    }
  }
  return [list $same $figures [expr {round($overflow)}]]
}

}
