namespace eval eco {

# PATCH ROUTING IN A SCRATCH SESSION
# The incremental router also rips up neighbours and clock trunks, and FIXED
# wires or dont-touch do not stop it. The patch is therefore routed in a
# session read from DEF (from the .odb the conversion below crashes), where
# every net that must stay is turned into a special net with its own shapes.
# Only the patch nets and the signal nets released after DRT-1231 are left
# for the router, and their new wiring is spliced back afterwards.
#
# Each iteration of the router sweeps the whole die, even for a few nets, so
# the scratch design is cut down to a window around the nets that it routes.

proc box_overlaps { box x0 y0 x1 y1 } {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

# A held net keeps its shapes but not its non-default rule, so its wider
# spacing is kept by obstructions that reach past its shapes by the extra
# spacing. Only layers from the clock routing layers up get them, because on
# the lower layers they would cover the pins next to a register's clock pin.
proc rule_halos { net } {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" } {
    return {}
  }
  set bottom 0
  if { [llength [info_get clock_route_layers]] == 2 } {
    set bottom [[[[ord::get_db] getTech] findLayer [lindex [info_get clock_route_layers] 0]] getRoutingLevel]
  }
  set halos [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $bottom } {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule eq "NULL" } {
      continue
    }
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if { $extra > 0 } {
      dict set halos [$layer getName] $extra
    }
  }
  return $halos
}

# The router reads a special box as a path along its centre line, and one
# without a shape type gets half its width added at both ends. That moves
# every corner of the held wire, so the router misses corner spacing to it,
# and the boxes are therefore given a shape type. A box that is odd in both
# sides has no centre line on the grid and goes in as two overlapping boxes.
proc hold_box { swire layer x0 y0 x1 y1 } {
  if { ($x1 - $x0) % 2 == 0 || ($y1 - $y0) % 2 == 0 } {
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
  } elseif { $x1 - $x0 >= $y1 - $y0 } {
    odb::dbSBox_create $swire $layer $x0 $y0 [expr {$x1 - 1}] $y1 STRIPE
    odb::dbSBox_create $swire $layer [expr {$x0 + 1}] $y0 $x1 $y1 STRIPE
  } else {
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 [expr {$y1 - 1}] STRIPE
    odb::dbSBox_create $swire $layer $x0 [expr {$y0 + 1}] $x1 $y1 STRIPE
  }
}

proc hold_other_nets { routed window } {
  set block [block]
  set tech [[ord::get_db] getTech]
  set held 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [dict exists $routed [bare [$net getName]]] } {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      continue
    }
    set shapes [wire_geometry $net]
    set halos [rule_halos $net]
    if { [llength $shapes] } {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes {
        if { [lindex $shape 0] eq "box" } {
          lassign $shape kind layer_name x0 y0 x1 y1
          if { [box_overlaps $window $x0 $y0 $x1 $y1] } {
            set layer [$tech findLayer $layer_name]
            hold_box $swire $layer $x0 $y0 $x1 $y1
            if { [dict exists $halos $layer_name] } {
              set extra [dict get $halos $layer_name]
              odb::dbObstruction_create $block $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
                [expr {$x1 + $extra}] [expr {$y1 + $extra}]
            }
          }
        } else {
          lassign $shape kind via_name x y
          if { [box_overlaps $window $x $y [expr {$x + 1}] [expr {$y + 1}]] } {
            odb::dbSBox_create $swire [find_via $via_name] $x $y NONE
          }
        }
      }
      odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    incr held
  }
  return $held
}

# Removes what lies wholly outside the window: cells that no routed net
# reaches, special shapes and ports of other nets. The die becomes the
# window.
proc crop_to_window { routed window } {
  set block [block]
  lassign $window wx0 wy0 wx1 wy1
  set removed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [box_overlaps $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
      continue
    }
    set needed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [dict exists $routed [bare [$net getName]]] } {
        set needed 1
        break
      }
    }
    if { !$needed } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![box_overlaps $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && [dict exists $routed [bare [$net getName]]] } {
      continue
    }
    set inside 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [box_overlaps $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
          set inside 1
        }
      }
    }
    if { !$inside } {
      odb::dbBTerm_destroy $bterm
    }
  }
  # The global router indexes the blockages of every cell and obstruction by
  # gcell and crashes on one that reaches past the die (an SRAM that the
  # window cuts), so the die grows to hold them.
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set wx0 [expr {min($wx0, [$box xMin])}]
    set wy0 [expr {min($wy0, [$box yMin])}]
    set wx1 [expr {max($wx1, [$box xMax])}]
    set wy1 [expr {max($wy1, [$box yMax])}]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set wx0 [expr {min($wx0, [$box xMin])}]
    set wy0 [expr {min($wy0, [$box yMin])}]
    set wx1 [expr {max($wx1, [$box xMax])}]
    set wy1 [expr {max($wy1, [$box yMax])}]
  }
  set die [odb::new_Rect]
  $die init $wx0 $wy0 $wx1 $wy1
  $block setDieArea $die
  return $removed
}

proc find_via { name } {
  set via [[[ord::get_db] getTech] findVia $name]
  if { $via eq "NULL" } {
    set via [[block] findVia $name]
  }
  if { $via eq "NULL" } {
    fail "via $name is defined nowhere"
  }
  return $via
}

# Runs in the scratch child for one window. Writes the wiring of the routed
# nets and the router's violations; a pin without access ends the child with
# the pin named in its log.
proc route_scratch { def_path routed_path window wires_path drc_path { branches_path {} } { keep_path {} } { level 2 } } {
  foreach lef [info_get lef] {
    read_lef $lef
  }
  read_def $def_path
  set routed [dict create]
  foreach name [split [string trim [read_text $routed_path]] \n] {
    if { $name ne "" } {
      dict set routed $name 1
    }
  }
  set keep_boxes {}
  if { $keep_path ne {} } {
    set keep_boxes [keepout_sources [split [string trim [read_text $keep_path]] \n] $window]
  }
  set held [hold_other_nets $routed $window]

  # A grown net stays held as it is. Its new pins and the nearest old pin
  # form a temporary net, which is routed and later added to the real one.
  set branches [dict create]
  if { $branches_path ne {} } {
    foreach line [split [string trim [read_text $branches_path]] \n] {
      set pins [lassign $line temporary name]
      if { $temporary eq "" } {
        continue
      }
      set branch [odb::dbNet_create [block] $temporary]
      foreach pin $pins {
        set iterm [find_iterm $pin]
        $iterm disconnect
        $iterm connect $branch
      }
      dict set routed $temporary 1
      dict set branches $temporary $name
    }
    forget_names
  }
  set removed [crop_to_window $routed $window]
  set keepouts [keepout_obstructions $keep_boxes $routed $window $level]
  note "window [join $window { }]: holding $held nets, routing [dict size $routed]\
    ([dict size $branches] of them branches), $removed cells outside, $keepouts keep-out boxes,\
    [llength [[block] getObstructions]] obstructions"

  lassign [info_get route_layers] bottom top
  set_routing_layers -signal $bottom-$top
  if { [llength [info_get clock_route_layers]] == 2 } {
    lassign [info_get clock_route_layers] clock_bottom clock_top
    set_routing_layers -clock $clock_bottom-$clock_top
  }
  global_route -allow_congestion
  # Violations against held wires cannot be mended by this router, so it
  # stops early and the next round releases the nets around what is left.
  detailed_route -or_seed 1 -verbose 1 -output_drc $drc_path -droute_end_iter 6

  dump_wires [dict keys $routed] $wires_path $branches
}

# CLOCK KEEP-OUT
# A clock arrival moves with the clock net's extracted capacitance, and the
# extractor charges a clock wire for any wire on its own layer within the
# largest spacing of its rule tables and for any wire that crosses it. Patch
# wiring therefore keeps out of those regions around every clock and
# dont-touch wire, except next to the pins that it must reach.

proc keepout_bin {} {
  return [expr {2 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Largest coupling distance of each routing layer's tables in the
# extraction rules, in database units. Without rules, 8 pitches.
proc coupling_reach {} {
  variable reach_cache
  if { [info exists reach_cache] } {
    return $reach_cache
  }
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set reach [dict create]
  if { [info_has rcx_rules] && [file isfile [info_get rcx_rules]] } {
    set level 0
    set count 0
    foreach line [split [read_text [info_get rcx_rules]] \n] {
      if { [regexp {^Metal\s+(\d+)\s+(OVER|UNDER|DIAGUNDER|OVERUNDER)\M} $line -> level] } {
        set count 0
      } elseif { [regexp {^DIST count (\d+)} $line -> count] } {
      } elseif { $count > 0 && $level > 0 && [regexp {^([0-9.]+)\s} $line -> distance] } {
        set layer [$tech findRoutingLayer $level]
        if { $layer ne "NULL" } {
          set value [expr {round($distance * $dbu)}]
          set name [$layer getName]
          if { ![dict exists $reach $name] || [dict get $reach $name] < $value } {
            dict set reach $name $value
          }
        }
      }
    }
  }
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" && ![dict exists $reach [$layer getName]] } {
      dict set reach [$layer getName] [expr {8 * [$layer getPitch]}]
    }
  }
  set reach_cache $reach
  return $reach
}

# Metal of the named nets that reaches within the largest coupling distance
# of the window: {LAYER X0 Y0 X1 Y1} each, vias split into their pads.
proc keepout_sources { names window } {
  set reach [tcl::mathfunc::max {*}[dict values [coupling_reach]]]
  lassign $window x0 y0 x1 y1
  set area [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  set boxes {}
  foreach name $names {
    set net [find_net $name]
    if { $name eq "" || $net eq "NULL" } {
      continue
    }
    foreach shape [wire_geometry $net] {
      if { [lindex $shape 0] eq "box" } {
        lassign $shape kind layer bx0 by0 bx1 by1
        if { [box_overlaps $area $bx0 $by0 $bx1 $by1] } {
          lappend boxes [list $layer $bx0 $by0 $bx1 $by1]
        }
        continue
      }
      lassign $shape kind via_name x y
      if { ![box_overlaps $area $x $y [expr {$x + 1}] [expr {$y + 1}]] } {
        continue
      }
      foreach via_box [[find_via $via_name] getBoxes] {
        set layer [$via_box getTechLayer]
        if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
          lappend boxes [list [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    }
  }
  return $boxes
}

# Keep-out regions of one clock box on the signal routing layers:
# {LAYER X0 Y0 X1 Y1} each. On its own layer each side is kept clear to the
# coupling distance or the nearest held wire. At level 2 the layers next to
# it, where wires cross at right angles, are also kept off its footprint.
# Layers two away are left open: a parallel run there couples too, but
# keeping them clear as well left a reduced FFT patch with 26 violations
# where the other two rules alone left 2.
proc keepout_regions { box level shields } {
  set tech [[ord::get_db] getTech]
  set reach [coupling_reach]
  lassign [info_get route_layers] bottom top
  set bottom [[$tech findLayer $bottom] getRoutingLevel]
  set top [[$tech findLayer $top] getRoutingLevel]
  lassign $box layer_name x0 y0 x1 y1
  set own [[$tech findLayer $layer_name] getRoutingLevel]
  set regions {}
  foreach step {-1 0 1} {
    set other [expr {$own + $step}]
    if { $other < $bottom || $other > $top } {
      continue
    }
    set name [[$tech findRoutingLayer $other] getName]
    if { $step == 0 } {
      lappend regions {*}[side_regions $box [dict get $reach $name] $shields]
    } elseif { $level >= 2 } {
      lappend regions [list $name $x0 $y0 $x1 $y1]
    }
  }
  return $regions
}

# HELD WIRES AS SHIELDS
# The extractor couples a wire only to its nearest neighbour on each side,
# so a held wire between a clock wire and a patch wire hides the patch wire
# completely (seen in a probe of the rule tables: a wire one or two pitches
# from a clock wire leaves its capacitance the same whatever is routed
# beyond it). Supply nets are not counted as shields.
proc shield_index { window } {
  set bin [keepout_bin]
  set index [dict create]
  foreach net [[block] getNets] {
    if { ![$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for { set x [expr {[lindex $rect 0] / $bin}] } { $x <= [lindex $rect 2] / $bin } { incr x } {
          for { set y [expr {[lindex $rect 1] / $bin}] } { $y <= [lindex $rect 3] / $bin } { incr y } {
            dict lappend index $layer,$x,$y $rect
          }
        }
      }
    }
  }
  return $index
}

# The regions beside a wire on its own layer, each reaching to the nearest
# shield over its stretch of the wire or to the coupling distance. A shield
# never brings a patch wire nearer than two pitches, the spacing that the
# wiring checks hold every patch wire to.
proc side_regions { box grow shields } {
  lassign $box layer x0 y0 x1 y1
  set layer_object [[[ord::get_db] getTech] findLayer $layer]
  set least [expr {min($grow, 2 * [$layer_object getPitch] - [$layer_object getSpacing])}]
  set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
  if { $horizontal } {
    lassign [list $x0 $x1 $y0 $y1] along0 along1 across0 across1
  } else {
    lassign [list $y0 $y1 $x0 $x1] along0 along1 across0 across1
  }

  # Neighbours within reach on either side: {side start end gap}.
  set bin [keepout_bin]
  set near {}
  set seen [dict create]
  for { set x [expr {($x0 - $grow) / $bin}] } { $x <= ($x1 + $grow) / $bin } { incr x } {
    for { set y [expr {($y0 - $grow) / $bin}] } { $y <= ($y1 + $grow) / $bin } { incr y } {
      if { ![dict exists $shields $layer,$x,$y] } {
        continue
      }
      foreach rect [dict get $shields $layer,$x,$y] {
        if { [dict exists $seen $rect] } {
          continue
        }
        dict set seen $rect 1
        if { $horizontal } {
          lassign $rect a0 c0 a1 c1
        } else {
          lassign $rect c0 a0 c1 a1
        }
        set start [expr {max($a0, $along0)}]
        set end [expr {min($a1, $along1)}]
        if { $start >= $end } {
          continue
        }
        if { $c0 >= $across1 && $c0 - $across1 < $grow } {
          lappend near [list 1 $start $end [expr {$c0 - $across1}]]
        } elseif { $c1 <= $across0 && $across0 - $c1 < $grow } {
          lappend near [list -1 $start $end [expr {$across0 - $c1}]]
        }
      }
    }
  }

  # Each stretch between breakpoints keeps out up to its nearest shield.
  set regions {}
  foreach side {1 -1} {
    set cuts [list $along0 $along1]
    foreach entry $near {
      if { [lindex $entry 0] == $side } {
        lappend cuts [lindex $entry 1] [lindex $entry 2]
      }
    }
    set cuts [lsort -integer -unique $cuts]
    set stretches {}
    foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
      set depth $grow
      foreach entry $near {
        lassign $entry entry_side entry_start entry_end gap
        if { $entry_side == $side && $entry_start <= $start && $end <= $entry_end } {
          set depth [expr {max($least, min($depth, $gap))}]
        }
      }
      if { [llength $stretches] && [lindex $stretches end 2] == $depth && [lindex $stretches end 1] == $start } {
        lset stretches end 1 $end
      } else {
        lappend stretches [list $start $end $depth]
      }
    }
    foreach stretch $stretches {
      lassign $stretch start end depth
      if { $depth <= 0 } {
        continue
      }
      if { $side == 1 } {
        lassign [list $across1 [expr {$across1 + $depth}]] c0 c1
      } else {
        lassign [list [expr {$across0 - $depth}] $across0] c0 c1
      }
      if { $horizontal } {
        lappend regions [list $layer $start $c0 $end $c1]
      } else {
        lappend regions [list $layer $c0 $start $c1 $end]
      }
    }
  }
  return $regions
}

# The parts of a box outside a hole.
proc subtract_box { box hole } {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if { $hx0 >= $x1 || $x0 >= $hx1 || $hy0 >= $y1 || $y0 >= $hy1 } {
    return [list $box]
  }
  set parts {}
  if { $y0 < $hy0 } {
    lappend parts [list $x0 $y0 $x1 $hy0]
  }
  if { $hy1 < $y1 } {
    lappend parts [list $x0 $hy1 $x1 $y1]
  }
  set my0 [expr {max($y0, $hy0)}]
  set my1 [expr {min($y1, $hy1)}]
  if { $x0 < $hx0 } {
    lappend parts [list $x0 $my0 $hx0 $my1]
  }
  if { $hx1 < $x1 } {
    lappend parts [list $hx1 $my0 $x1 $my1]
  }
  return $parts
}

# Pins of the routed nets stay reachable: a hole of two pitches around each
# pin on every signal layer up to three above it.
proc pin_holes { routed } {
  set tech [[ord::get_db] getTech]
  lassign [info_get route_layers] bottom top
  set bottom [[$tech findLayer $bottom] getRoutingLevel]
  set top [[$tech findLayer $top] getRoutingLevel]
  set holes [dict create]
  foreach name [dict keys $routed] {
    set net [find_net $name]
    if { $net eq "NULL" } {
      continue
    }
    set shapes {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
        continue
      }
      set level [$layer getRoutingLevel]
      for { set other [expr {max($bottom, $level)}] } { $other <= min($top, $level + 3) } { incr other } {
        set other_layer [$tech findRoutingLayer $other]
        set margin [expr {2 * [$other_layer getPitch]}]
        dict lappend holes [$other_layer getName] [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
          [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      }
    }
  }
  return $holes
}

proc keepout_obstructions { sources routed window level } {
  if { $level == 0 } {
    return 0
  }
  set block [block]
  set tech [[ord::get_db] getTech]
  set bin [keepout_bin]
  set hole_bins [dict create]
  dict for {layer_name boxes} [pin_holes $routed] {
    foreach hole $boxes {
      lassign $hole x0 y0 x1 y1
      for { set x [expr {$x0 / $bin}] } { $x <= $x1 / $bin } { incr x } {
        for { set y [expr {$y0 / $bin}] } { $y <= $y1 / $bin } { incr y } {
          dict lappend hole_bins $layer_name,$x,$y $hole
        }
      }
    }
  }
  set shields [shield_index $window]
  set count 0
  foreach source $sources {
    foreach region [keepout_regions $source $level $shields] {
      set pieces [list [lrange $region 1 end]]
      set layer_name [lindex $region 0]
      if { ![box_overlaps $window {*}[lindex $pieces 0]] } {
        continue
      }
      lassign [lindex $pieces 0] rx0 ry0 rx1 ry1
      set nearby [dict create]
      for { set x [expr {$rx0 / $bin}] } { $x <= $rx1 / $bin } { incr x } {
        for { set y [expr {$ry0 / $bin}] } { $y <= $ry1 / $bin } { incr y } {
          if { [dict exists $hole_bins $layer_name,$x,$y] } {
            foreach hole [dict get $hole_bins $layer_name,$x,$y] {
              dict set nearby $hole 1
            }
          }
        }
      }
      foreach hole [dict keys $nearby] {
        set cut {}
        foreach piece $pieces {
          lappend cut {*}[subtract_box $piece $hole]
        }
        set pieces $cut
      }
      set layer [$tech findLayer $layer_name]
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if { $x1 > $x0 && $y1 > $y0 } {
          odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
          incr count
        }
      }
    }
  }
  return $count
}

# Keep-out on the clock's own layer, by layer and 2 um bin, for telling
# which signal nets run beside a clock wire: {bins}.
proc keepout_index { names } {
  set reach [coupling_reach]
  set bin [keepout_bin]
  set index [dict create]
  foreach name $names {
    set net [find_net $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach shape [wire_geometry $net] {
      if { [lindex $shape 0] ne "box" } {
        continue
      }
      lassign $shape kind layer x0 y0 x1 y1
      set grow [dict get $reach $layer]
      set box [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
      for { set x [expr {[lindex $box 0] / $bin}] } { $x <= [lindex $box 2] / $bin } { incr x } {
        for { set y [expr {[lindex $box 1] / $bin}] } { $y <= [lindex $box 3] / $bin } { incr y } {
          dict lappend index $layer,$x,$y $box
        }
      }
    }
  }
  return $index
}

proc runs_beside_keepout { index name } {
  set net [find_net $name]
  if { $net eq "NULL" } {
    return 0
  }
  set bin [keepout_bin]
  foreach shape [wire_geometry $net] {
    if { [lindex $shape 0] ne "box" } {
      continue
    }
    lassign $shape kind layer x0 y0 x1 y1
    for { set x [expr {$x0 / $bin}] } { $x <= $x1 / $bin } { incr x } {
      for { set y [expr {$y0 / $bin}] } { $y <= $y1 / $bin } { incr y } {
        if { ![dict exists $index $layer,$x,$y] } {
          continue
        }
        foreach box [dict get $index $layer,$x,$y] {
          if { [box_overlaps $box $x0 $y0 $x1 $y1] } {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# GROWN NETS
# The pin of the net nearest the new pins, which the branch starts from.
# Ports are never used, and a net with no other pin has none.
proc branch_anchor { net gained } {
  set xs {}
  set ys {}
  foreach pin $gained {
    set box [[find_inst [pin_owner $pin]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}]
  set y [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]
  set candidates {}
  foreach iterm [$net getITerms] {
    set pin [pin_name $iterm]
    if { $pin in $gained } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    lappend candidates [list $distance $pin]
  }
  if { $candidates eq {} } {
    return {}
  }
  return [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0 1]
}

# WINDOWS
# Routed nets are grouped so that windows around their pins (grown by the
# margin) never overlap: {window nets} for each group.
proc route_windows { names margin { pin_sets {} } } {
  set block [block]
  set die [$block getDieArea]
  set groups {}
  foreach name [lsort $names] {
    set net [find_net $name]
    set xs {}
    set ys {}
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if { [dict exists $pin_sets $name] } {
      set iterms [lmap pin [dict get $pin_sets $name] { find_iterm $pin }]
      set bterms {}
    }
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm $bterms {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend xs [$box xMin] [$box xMax]
          lappend ys [$box yMin] [$box yMax]
        }
      }
    }
    if { $xs eq {} } {
      continue
    }
    set window [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
      [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
      [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
      [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
    lappend groups [list $window [list $name]]
  }

  # Merge overlapping windows until none overlap.
  set merged 1
  while { $merged } {
    set merged 0
    set result {}
    foreach group $groups {
      lassign $group window nets
      set placed 0
      for { set index 0 } { $index < [llength $result] } { incr index } {
        lassign [lindex $result $index] other other_nets
        if { [box_overlaps $other {*}$window] } {
          lassign $other ox0 oy0 ox1 oy1
          lassign $window x0 y0 x1 y1
          lset result $index [list [list [expr {min($ox0, $x0)}] [expr {min($oy0, $y0)}] \
            [expr {max($ox1, $x1)}] [expr {max($oy1, $y1)}]] [concat $other_nets $nets]]
          set placed 1
          set merged 1
          break
        }
      }
      if { !$placed } {
        lappend result $group
      }
    }
    set groups $result
  }
  return $groups
}

# Violations of a router DRC report: {BOX NETS LAYER} each, the box in
# database units and the nets that the report names as its sources.
proc drc_violations { path } {
  set violations {}
  if { ![file exists $path] } {
    return $violations
  }
  set dbu [[block] getDbUnitsPerMicron]
  set number {(-?[0-9.]+)}
  set nets {}
  foreach line [split [read_text $path] \n] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set nets {}
      foreach source $sources {
        if { [string match net:* $source] } {
          lappend nets [bare [string range $source 4 end]]
        }
      }
    } elseif { [regexp "bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\)(.*)$" $line -> x0 y0 x1 y1 rest] } {
      set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
      set layer {}
      regexp {on Layer (\S+)} $rest -> layer
      lappend violations [list $box $nets $layer]
      set nets {}
    }
  }
  return $violations
}

# Whether a router DRC report has a violation against an obstruction.
proc drc_against_obstruction { path } {
  if { ![file exists $path] } {
    return 0
  }
  return [regexp -line {^\s*srcs:.*obstruction:} [read_text $path]]
}

# WIRE TRANSFER
# One record a line, replayed through the wire encoder in the same order.
proc dump_wires { names path { branches {} } } {
  set block [block]
  set text ""
  set vias [dict create]
  foreach name [lsort $names] {
    set net [find_net $name]
    if { $net eq "NULL" } {
      continue
    }
    set header "net $name"
    if { [dict exists $branches $name] } {
      set header "grow [dict get $branches $name]"
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      append text "$header\nend\n"
      continue
    }
    append text "$header\n"
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { 1 } {
      set opcode [$decoder next]
      if { $opcode == $odb::dbWireDecoder_END_DECODE } {
        break
      }
      set id [$decoder getJunctionId]
      switch -- $opcode \
        $odb::dbWireDecoder_PATH {
          append text "path [[$decoder getLayer] getName] [$decoder getWireType][peek_rule $decoder]\n"
        } $odb::dbWireDecoder_JUNCTION {
          append text "junction [$decoder getJunctionValue] [[$decoder getLayer] getName]\
            [$decoder getWireType][peek_rule $decoder]\n"
        } $odb::dbWireDecoder_SHORT {
          append text "short [$decoder getJunctionValue] [[$decoder getLayer] getName]\
            [$decoder getWireType][peek_rule $decoder]\n"
        } $odb::dbWireDecoder_VWIRE {
          append text "vwire [$decoder getJunctionValue] [[$decoder getLayer] getName]\
            [$decoder getWireType][peek_rule $decoder]\n"
        } $odb::dbWireDecoder_POINT {
          append text "point $id [$decoder getPoint]\n"
        } $odb::dbWireDecoder_POINT_EXT {
          append text "point_ext $id [$decoder getPoint_ext]\n"
        } $odb::dbWireDecoder_VIA {
          set via [$decoder getVia]
          dict set vias [$via getName] $via
          append text "via $id [$via getName]\n"
        } $odb::dbWireDecoder_TECH_VIA {
          append text "tech_via $id [[$decoder getTechVia] getName]\n"
        } $odb::dbWireDecoder_RECT {
          # The decoder returns the patch only through references, so the
          # four offsets are read from the wire's own data.
          set offsets {}
          for { set index $id } { $index < $id + 4 } { incr index } {
            lappend offsets [$wire getData $index]
          }
          append text "rect [join $offsets { }]\n"
        } $odb::dbWireDecoder_ITERM {
          append text "iterm [pin_name [$decoder getITerm]]\n"
        } $odb::dbWireDecoder_BTERM {
          append text "bterm [[$decoder getBTerm] getName]\n"
        } $odb::dbWireDecoder_RULE {
        } default {
          fail "net $name: wire opcode $opcode is not handled"
        }
    }
    append text "end\n"
  }

  # Vias that the router made for this block, by their shapes.
  set definitions ""
  foreach name [lsort [dict keys $vias]] {
    set via [dict get $vias $name]
    append definitions "block_via $name"
    foreach box [$via getBoxes] {
      append definitions " [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    append definitions "\n"
  }
  write_text $path "$definitions$text"
}

proc peek_rule { decoder } {
  if { [$decoder peek] != $odb::dbWireDecoder_RULE } {
    return ""
  }
  $decoder next
  set rule [$decoder getRule]
  return " [[$rule getNonDefaultRule] getName]"
}

proc layer_rule { rule_name layer } {
  set rule [[block] findNonDefaultRule $rule_name]
  if { $rule eq "NULL" } {
    fail "non-default rule $rule_name is not in the database"
  }
  return [$rule getLayerRule $layer]
}

# Replaces the wiring of each net in the file, or for a grow record adds
# the branch to the net's own wiring.
proc splice_wires { path } {
  set block [block]
  set tech [[ord::get_db] getTech]
  set encoder {}
  set net {}
  set branch {}
  set ids [dict create]
  set spliced {}
  foreach line [split [read_text $path] \n] {
    if { $line eq "" } {
      continue
    }
    set fields [lassign $line kind]
    switch -- $kind {
      block_via {
        set name [lindex $fields 0]
        if { [$block findVia $name] ne "NULL" || [$tech findVia $name] ne "NULL" } {
          continue
        }
        set via [odb::dbVia_create $block $name]
        foreach {layer x0 y0 x1 y1} [lrange $fields 1 end] {
          odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
        }
      }
      net {
        set net [find_net [lindex $fields 0]]
        if { $net eq "NULL" } {
          fail "routed net [lindex $fields 0] is not in the patched database"
        }
        set wire [$net getWire]
        if { $wire ne "NULL" } {
          odb::dbWire_destroy $wire
        }
        set encoder {}
        set branch {}
        set ids [dict create]
        lappend spliced [lindex $fields 0]
      }
      grow {
        set net [find_net [lindex $fields 0]]
        if { $net eq "NULL" } {
          fail "grown net [lindex $fields 0] is not in the patched database"
        }
        set encoder {}
        set branch {}
        if { [$net getWire] ne "NULL" } {
          set branch [odb::dbWire_create $block]
        }
        set ids [dict create]
        lappend spliced [lindex $fields 0]
      }
      path - junction - short - vwire {
        if { $encoder eq {} } {
          set encoder [odb::dbWireEncoder]
          if { $branch ne {} } {
            $encoder begin $branch
          } else {
            $encoder begin [odb::dbWire_create $net]
          }
        }
        if { $kind eq "path" } {
          lassign $fields layer_name type rule_name
        } else {
          lassign $fields junction layer_name type rule_name
          set junction [dict get $ids $junction]
        }
        set layer [$tech findLayer $layer_name]
        set rule {}
        if { $rule_name ne "" } {
          set rule [list [layer_rule $rule_name $layer]]
        }
        switch -- $kind {
          path { $encoder newPath $layer $type {*}$rule }
          junction { $encoder newPath $junction $type {*}$rule }
          short { $encoder newPathShort $junction $layer $type {*}$rule }
          vwire { $encoder newPathVirtualWire $junction $layer $type {*}$rule }
        }
      }
      point {
        lassign $fields id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $fields id x y extension
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      via {
        lassign $fields id name
        set via [$block findVia $name]
        dict set ids $id [$encoder addVia $via]
      }
      tech_via {
        lassign $fields id name
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$fields
      }
      iterm {
        $encoder addITerm [find_iterm [lindex $fields 0]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $fields 0]]
      }
      end {
        # A branch is encoded on a wire of its own first, which has no net
        # until it is added, and the encoder warns of that.
        if { $encoder ne {} } {
          suppress_message ODB 62
          $encoder end
          unsuppress_message ODB 62
        }
        if { $branch ne {} } {
          [$net getWire] append $branch
          odb::dbWire_destroy $branch
        }
        set encoder {}
        set branch {}
      }
      default {
        fail "$path: unknown record $kind"
      }
    }
  }
  return $spliced
}

# Pins named in DRT-1231 and its pin-access relatives in a router log.
proc access_failures { log_path } {
  set pins {}
  foreach line [split [read_text $log_path] \n] {
    if { [regexp {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $line -> pin] } {
      lappend pins [bare $pin]
    } elseif { [regexp {DRT-00(?:73|74)\]\s+No access point for\s+(\S+?)\.?$} $line -> pin] } {
      lappend pins [bare $pin]
    }
  }
  return [lsort -unique $pins]
}

# Boxes around the instances of the given pins.
proc pin_boxes { pins } {
  set boxes {}
  foreach pin $pins {
    set inst [find_inst [pin_owner $pin]]
    if { $inst eq "NULL" } {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Signal nets whose wires pass within margin of the boxes, never clock or
# dont-touch nets.
proc nets_near_boxes { boxes held_nets margin { layers {} } } {
  set grown {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set result {}
  foreach net [[block] getNets] {
    set name [bare [$net getName]]
    if { [$net isSpecial] || [dict exists $held_nets $name] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach shape [wire_shapes $net] {
      if { [lindex $shape 0] ne "seg" } {
        continue
      }
      lassign $shape kind layer x0 y0 x1 y1
      if { $layers ne {} && $layer ni $layers } {
        continue
      }
      set near 0
      foreach box $grown {
        lassign $box bx0 by0 bx1 by1
        if { $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 } {
          set near 1
          break
        }
      }
      if { $near } {
        lappend result $name
        break
      }
    }
  }
  return [lsort $result]
}

}
