# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the registers, which costs hold buffers at every SRAM input. Their clock
# pins are taken off the clock net here and hung on the register tree after it
# is built (post_cts.tcl).
set ::fft_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin eq "" || ![get_property $lib_pin is_register_clock]} continue
    lappend ::fft_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 910 "[llength $::fft_sram_clocks] SRAM clock pins held back from the tree"

# TREE MODE
# The tree is built in the io mode, where clk_io reaches both domains through
# the mux, so that the builder balances the two domains' registers against
# each other. post_cts.tcl reads the SDC again, which restores the func mode.
set_case_analysis 1 [get_ports core_clk_sel]
