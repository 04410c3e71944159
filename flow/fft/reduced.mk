export CORE_UTILIZATION = 55
export PLACE_DENSITY    = 0.65

# CI runs this size. Timing repair after global route took three of its 25
# minutes and is left out here; reduced.grt.tcl keeps the design repair.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FFT_FLOW_DIR)/reduced.grt.tcl

# Without the repair after global route, routing cost this size up to 15 ps of
# setup at SS, so the repair after the tree aims 25 ps above zero.
export SETUP_SLACK_MARGIN = 25
