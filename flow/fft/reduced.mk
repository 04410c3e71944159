export CORE_UTILIZATION = 55
export PLACE_DENSITY    = 0.65

# CI runs this size. Repair after global route took five of its 25 minutes, so
# it is left out here, where the period keeps a margin over the limit.
export SKIP_INCREMENTAL_REPAIR = 1
