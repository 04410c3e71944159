# Runs inside ORFS's environment (make ... run), so that libraries, corners,
# wire RC, dont-use cells and repair margins are the flow's own.
source $::env(SCRIPTS_DIR)/util.tcl

set out $::env(BASELINE_OUT)
set result [open $out/place_repair.txt w]
proc record {args} {
  puts $::result [join $args \t]
  flush $::result
}

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASELINE_ODB)
read_sdc $::env(BASELINE_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(BASELINE_CONE)

# FREE SITES
# Filler is taken out so that its sites count as free. It is not put back,
# since the count needs no routing.
remove_fillers

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}

# NEW CELLS AND NETS
proc is_buffer {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  expr {$cell ne "NULL" && [$cell is_buffer]}
}

proc pins_of {inst way} {
  lmap iterm [$inst getITerms] { if {[$iterm getIoType] eq $way && [$iterm getSigType] ni {POWER GROUND}} { set iterm } else continue }
}

# A reference is {new NET}, {iterm INSTANCE PIN} or {bterm PORT}. An input port
# that feeds only its own buffer is taken after the buffer.
proc net_of {ref} {
  set block [ord::get_db_block]
  lassign $ref kind name pin
  switch $kind {
    new { return [$block findNet $name] }
    iterm {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } { error "no instance $name in the start database" }
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" } { error "no pin $name/$pin in the start database" }
      if { [set net [$iterm getNet]] eq "NULL" } {
        set net [odb::dbNet_create $block baseline_open_[$inst getId]_$pin]
        $iterm connect $net
      }
      return $net
    }
    bterm {
      set bterm [$block findBTerm $name]
      if { $bterm eq "NULL" } { error "no port $name in the start database" }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { set iterm } else continue }]
      if { [llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]] } {
        set outputs [pins_of [[lindex $loads 0] getInst] OUTPUT]
        if { [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL" } { return [[lindex $outputs 0] getNet] }
      }
      return $net
    }
  }
  error "unknown reference $ref"
}

foreach name $cone_nets {
  if { [$block findNet $name] ne "NULL" } { error "net $name already exists" }
  odb::dbNet_create $block $name
}
foreach entry $cone_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } { error "no master $master_name" }
  if { [$block findInst $name] ne "NULL" } { error "instance $name already exists" }
  odb::dbInst_create $block $master $name
}
set touched {}
foreach entry $cone_pins {
  lassign $entry cell pin ref
  set iterm [[$block findInst $cell] findITerm $pin]
  if { $iterm eq "NULL" } { error "no pin $cell/$pin" }
  set net [net_of $ref]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Each sink pin leaves its old net for the copied cone's output. An output port
# keeps its buffer, whose input moves.
foreach entry $cone_sinks {
  lassign $entry sink ref
  lassign $sink kind name pin
  set net [net_of $ref]
  if { $kind eq "iterm" } {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } { error "no instance $name in the start database" }
    set iterm [$inst findITerm $pin]
  } else {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } { error "no port $name in the start database" }
    set drivers [lmap iterm [[$bterm getNet] getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set iterm } else continue }]
    if { [llength $drivers] == 1 && [is_buffer [[[lindex $drivers 0] getInst] getMaster]] } {
      set iterm [lindex [pins_of [[lindex $drivers 0] getInst] INPUT] 0]
    } else {
      dict set touched [[$bterm getNet] getName] 1
      $bterm disconnect
      $bterm connect $net
      dict set touched [$net getName] 1
      continue
    }
  }
  if { $iterm eq "NULL" } { error "no sink pin $sink" }
  if { [set old [$iterm getNet]] ne "NULL" } { dict set touched [$old getName] 1 }
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] 1
}
global_connect

# CONE NETLIST
# Written before placement, so that a cone too large to place can still be
# proved and counted.
proc physical_masters {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [sta::find_liberty_cell [$master getName]] eq "NULL" } { lappend physical [$master getName] }
    }
  }
  return [lsort -unique $physical]
}
write_verilog -remove_cells [physical_masters] $out/baseline_cone.v
record cone_netlist

# ROOM
# The legalizer runs for hours on a cone that cannot fit, so the cone's area
# is first held against the free area of the core.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cone_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [dict exists $before [$inst getName]] } {
    if { [$inst getPlacementStatus] ne "NONE" } { set used [expr {$used + $area}] }
  } else {
    set cone_area [expr {$cone_area + $area}]
  }
}
set free_area [expr {$core_area - $used}]
record room [format %.1f $cone_area] [format %.1f $free_area]
if { $cone_area > $free_area } {
  record placement no_room
  error [format "the copied cones (%.0f um2) exceed the free area of the core (%.0f um2)" $cone_area $free_area]
}

# PLACEMENT
# New cells start at the mean of the existing cells that their cone meets.
# Every other cell is LOCKED, so that only new cells move.
foreach entry $cone_anchors {
  lassign $entry cell refs
  set xs {}
  set ys {}
  foreach ref $refs {
    set inst [$block findInst $ref]
    if { $inst eq "NULL" } continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if { ![llength $xs] } {
    set core [$block getCoreArea]
    set xs [expr {([$core xMin] + [$core xMax]) / 2}]
    set ys [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  set inst [$block findInst $cell]
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}
dict for {name status} $before {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && $status in {PLACED FIRM} } { $inst setPlacementStatus LOCKED }
}
# A legaliser that finds no sites for the cones (DPL-0036) leaves the cone
# netlist to be counted alone.
if { [catch { detailed_placement } message] } {
  record placement legaliser_failed
  error "the legaliser could not place the copied cones: $message"
}
dict for {name status} $before {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && $status in {PLACED FIRM} } { $inst setPlacementStatus $status }
}
set illegal [catch { check_placement -verbose } message]
record placement [expr {$illegal ? "illegal" : "legal"}]
if { $illegal } { error "placement of the copied cones is not legal: $message" }

# REPAIR
# Only the nets that the copy made or moved may be buffered, and only the new
# cells resized, so that the count holds no repair of paths that the change
# does not reach.
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
set frozen_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } continue
  if { [dict exists $touched [$net getName]] || [string match baseline_* [$net getName]] } continue
  $net setDoNotTouch 1
  lappend frozen_nets $net
}
set frozen_insts {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend frozen_insts $inst
  }
}
record frozen [llength $frozen_nets] [llength $frozen_insts]

set names_before {}
foreach inst [$block getInsts] { dict set names_before [$inst getName] 1 }
# A repair step stops with an error when its worst endpoints lie behind held
# nets (RSZ-3009 on a start that misses the hold margin at placement
# estimates). The cells it added by then are counted and the stop is recorded.
foreach {step command} {design repair_design_helper setup {repair_timing_helper -setup} hold {repair_timing_helper -hold}} {
  if { [catch { {*}$command } message] } {
    record stopped $step [string map {\n { }} $message]
  }
}
set repair 0
set repair_names {}
foreach inst [$block getInsts] {
  if { ![dict exists $names_before [$inst getName]] } {
    incr repair
    lappend repair_names [$inst getName]
  }
}
record repair_cells $repair
foreach name [lsort $repair_names] { record repair_cell $name [[[$block findInst $name] getMaster] getName] }
detailed_placement
set illegal [catch { check_placement -verbose } message]
record repaired_placement [expr {$illegal ? "illegal" : "legal"}]
foreach net $frozen_nets { $net setDoNotTouch 0 }
foreach inst $frozen_insts { $inst setDoNotTouch 0 }

# RESULTS
write_db $out/baseline.odb
write_verilog -remove_cells [physical_masters] $out/baseline.v
record done
close $result
