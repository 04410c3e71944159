# TIMING REPAIR
# Port budgets follow the built tree, so the SDC is read again before repair.
# Only the func mode is repaired. The alt mode times the same registers through
# the mux's other input, and its SDC can't be read over the func mode's in one
# session, since OpenSTA can't replace an input delay with a reference pin.
set ::clock_tree_built 1
source $::env(VITERBI_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
