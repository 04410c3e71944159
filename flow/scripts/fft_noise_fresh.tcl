# Route stage of a finished block again from nothing, for the noise band.
#   FFT_NOISE_STEP   clear, route or splice, each in its own process
#   FFT_NOISE_BLOCK  block description (scripts/eco/orfs_block)
#   FFT_NOISE_IN     finished database
#   FFT_NOISE_WORK   folder of the steps; splice writes rerouted.odb there

lappend auto_path [file join [file dirname [file normalize [info script]]] .. .. tcl]
package require eco
set work $::env(FFT_NOISE_WORK)

switch $::env(FFT_NOISE_STEP) {
  clear {
    # SIGNAL NETS
    # Clock nets of every mode, dont-touch, special and supply nets are held
    # exactly as apply holds them. Every other net with two pins or more is
    # routed again.
    eco::open_block $::env(FFT_NOISE_BLOCK) -odb $::env(FFT_NOISE_IN)
    set block [ord::get_db_block]
    set held [eco::held_nets $::env(FFT_NOISE_IN) [file join $work held]]
    set names {}
    foreach net [$block getNets] {
      set name [eco::bare [$net getName]]
      if {[dict exists $held $name] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      lappend names $name
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $net clearGuides
    }
    eco::write_text [file join $work nets.txt] "[join [lsort $names] \n]\n"
    utl::info FLW 930 "clearing [llength $names] signal nets, holding [dict size $held] nets"

    # The router saw no fill in the flow's own detailed route.
    remove_fillers
    write_def [file join $work unrouted.def]
  }

  route {
    # ROUTE FROM NOTHING
    # The scratch session is read from DEF, and every net that is not routed
    # keeps its wiring as special shapes (eco::hold_other_nets), because the
    # global and detailed routers rip up the regular wiring of any net.
    eco::read_block $::env(FFT_NOISE_BLOCK)
    foreach lef [eco::info_get lef] { read_lef $lef }
    read_def [file join $work unrouted.def]
    set block [ord::get_db_block]
    set routed [dict create]
    foreach name [split [string trim [eco::read_text [file join $work nets.txt]]] \n] {
      dict set routed $name 1
    }
    # The window is the die, so every other net is near it and held as drawn.
    set near [dict create]
    foreach net [$block getNets] {
      dict set near [eco::bare [$net getName]] 1
    }
    set die [$block getDieArea]
    set held [eco::hold_other_nets $routed [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $near]
    utl::info FLW 931 "routing [dict size $routed] signal nets, holding $held nets"

    # A block's own global-route settings (NOISE_ROUTING_TCL) stand in for the
    # ASAP7 platform's, and the options are the flow's own.
    if {[info exists ::env(NOISE_ROUTING_TCL)]} {
      source $::env(NOISE_ROUTING_TCL)
    } else {
      set_global_routing_layer_adjustment M2-M7 0.25
      set_routing_layers -clock M4-M7
      set_routing_layers -signal M2-M7
    }
    global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
    detailed_route -output_drc [file join $work route_drc.rpt] -verbose 1

    eco::dump_wires [dict keys $routed] [file join $work fresh.wires]
  }

  splice {
    # SPLICE
    # The new wiring replaces the old on the finished database, so that every
    # held net keeps its own wires and vias, and fill goes back with the same
    # masters.
    read_db $::env(FFT_NOISE_IN)
    eco::read_block $::env(FFT_NOISE_BLOCK)
    set block [ord::get_db_block]
    set fill_masters {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} { lappend fill_masters [$master getName] }
    }
    remove_fillers
    set names [split [string trim [eco::read_text [file join $work nets.txt]]] \n]
    foreach name $names {
      set net [eco::find_net $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $net clearGuides
    }
    set spliced [eco::splice_wires [file join $work fresh.wires]]
    set missing {}
    foreach name $names {
      if {[[eco::find_net $name] getWire] eq "NULL"} { lappend missing $name }
    }
    if {[llength $missing]} {
      error "[llength $missing] signal nets came back unrouted, first [lindex $missing 0]"
    }
    filler_placement $fill_masters
    global_connect
    utl::info FLW 932 "routed [llength $spliced] of [llength $names] signal nets from nothing"
    write_db [file join $work rerouted.odb]
  }

  default {
    error "FFT_NOISE_STEP must be clear, route or splice"
  }
}
