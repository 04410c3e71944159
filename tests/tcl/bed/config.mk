export PLATFORM    = asap7
export DESIGN_NAME = gcd
export DESIGN_NICKNAME = gcd_eco

export VERILOG_FILES = $(sort $(wildcard $(FLOW_HOME)/designs/src/gcd/*.v))
export SDC_FILE      = $(BED_DIR)/gcd.sdc

export CORE_UTILIZATION = 55
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0.5
export PLACE_DENSITY = 0.35
export SKIP_LAST_GASP ?= 1

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 5

# SPARES
export POST_GLOBAL_PLACE_TCL = $(BED_DIR)/spares.tcl
