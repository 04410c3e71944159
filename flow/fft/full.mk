export CORE_UTILIZATION = 60
export PLACE_DENSITY    = 0.65

# The start at a margin of zero missed setup at SS by 0.24 ps on two twiddle
# registers after routing, so setup repair aims 10 ps above zero. The override
# keeps config.mk's later default from replacing it.
override export SETUP_SLACK_MARGIN = 10
