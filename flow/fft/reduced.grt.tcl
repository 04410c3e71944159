# DESIGN REPAIR AFTER GLOBAL ROUTE
# This size skips the flow's repair after global route for its run time, but
# keeps the design repair: reset trees broke the FF slew limit by up to 10 ps
# once routed, which the placement estimate did not show.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
