# DESIGN REPAIR AFTER GLOBAL ROUTE
# This size skips the flow's repair after global route for its run time, but
# keeps the design repair: reset trees broke the FF slew limit by up to 10 ps
# once routed, which the placement estimate did not show.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper

# SETUP REPAIR AFTER GLOBAL ROUTE
# With the design repair alone, routing left eight twiddle registers up to
# 15 ps short of setup at SS, so setup is repaired here against the global
# routes, with a margin for what detailed routing adds.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose

detailed_placement
global_route -end_incremental
