export CORE_UTILIZATION = 55
export PLACE_DENSITY    = 0.65

# CI runs this size. Timing repair after global route took three of its 25
# minutes and is left out here; reduced.grt.tcl keeps the design repair and
# repairs setup alone.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FFT_FLOW_DIR)/reduced.grt.tcl
