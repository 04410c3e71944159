# openroad takes no script arguments, so they come in ECO_ODB, ECO_NET and
# ECO_OUT. Writes, for the net, its rule and one line per wire segment with
# the gap to the nearest wire of another net on the same layer, then the nets
# that carry any non-default rule and the checker's markers on the net.
lappend auto_path [file join [file dirname [file normalize [info script]]] .. .. tcl]
package require eco

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set target $::env(ECO_NET)
set net [eco::find_net $target]
set out ""

# RULE
set rule [$net getNonDefaultRule]
append out "rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]\n"
set ruled_nets {}
foreach other [$block getNets] {
  if { [$other getNonDefaultRule] ne "NULL" } {
    lappend ruled_nets [eco::bare [$other getName]]
  }
}
append out "ruled_nets [lsort $ruled_nets]\n"

# SEGMENTS OF THE NET
# Read from the wire's own records, so that each segment is known to carry
# the rule or not. A segment is drawn at the layer's width with half-width
# extensions, as the router writes them.
set wires [file join [file dirname $::env(ECO_OUT)] [file tail $::env(ECO_OUT)].wires]
eco::dump_wires [list $target] $wires
set segments {}
set layer {}
set ruled 0
set last {}
foreach line [split [eco::read_text $wires] \n] {
  set kind [lindex $line 0]
  if { $kind in {path junction short vwire} } {
    if { $kind eq "path" } {
      lassign $line kind layer type rule_name
      set last {}
    } else {
      lassign $line kind junction layer type rule_name
      set last junction
    }
    set ruled [expr {$rule_name ne ""}]
  } elseif { $kind in {point point_ext} } {
    lassign $line kind id x y
    if { $last ne {} && $last ne "junction" } {
      lassign $last px py
      set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
      lappend segments [list $layer $ruled [expr {min($px, $x) - $half}] [expr {min($py, $y) - $half}] \
        [expr {max($px, $x) + $half}] [expr {max($py, $y) + $half}]]
    }
    set last [list $x $y]
  } elseif { $kind in {via tech_via} } {
    set last {}
  }
}

# NEIGHBOURS
set others [dict create]
foreach other [$block getNets] {
  if { [eco::bare [$other getName]] eq $target } {
    continue
  }
  foreach shape [eco::wire_geometry $other] {
    if { [lindex $shape 0] eq "box" } {
      lassign $shape kind layer_name x0 y0 x1 y1
      dict lappend others $layer_name [list $x0 $y0 $x1 $y1]
    }
  }
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        dict lappend others [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

foreach segment $segments {
  lassign $segment layer_name is_ruled x0 y0 x1 y1
  set best -1
  if { [dict exists $others $layer_name] } {
    foreach box [dict get $others $layer_name] {
      lassign $box u0 v0 u1 v1
      set dx [expr {max(0, $u0 - $x1, $x0 - $u1)}]
      set dy [expr {max(0, $v0 - $y1, $y0 - $v1)}]
      set gap [expr {round(sqrt(double($dx) * $dx + double($dy) * $dy))}]
      if { $best < 0 || $gap < $best } {
        set best $gap
      }
    }
  }
  append out "segment $layer_name $is_ruled $best [[$tech findLayer $layer_name] getSpacing] $x0 $y0 $x1 $y1\n"
}

# CHECKER
# The router's checker, run afresh on the layout as signoff runs it, around
# the net's wiring.
set xs {}
set ys {}
foreach segment $segments {
  lassign $segment layer_name is_ruled x0 y0 x1 y1
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
if { $xs ne {} } {
  set margin [$block getDbUnitsPerMicron]
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  set report $::env(ECO_OUT).drc
  file delete $report
  drt::check_drc -box $box -output_file $report -marker_name spacing_gaps
  set markers 0
  if { [file exists $report] } {
    foreach violation [eco::drc_violations $report] {
      if { $target in [lindex $violation 1] } {
        incr markers
      }
    }
  }
  append out "markers $markers\n"
}
eco::write_text $::env(ECO_OUT) $out
