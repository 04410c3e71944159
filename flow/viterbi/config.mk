export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = viterbi_top
export DESIGN_NICKNAME  = viterbi

export VITERBI_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
VITERBI_ROOT := $(abspath $(VITERBI_FLOW_DIR)/../..)

# SIZE AND SOURCES
# flow/scripts/viterbi_flow.sh passes VITERBI_SIZE, VITERBI_RTL_FILES and
# VITERBI_PARAMS; the defaults serve a hand run from ORFS.
export VITERBI_SIZE      ?= full
export VITERBI_PARAMS    ?= $(VITERBI_ROOT)/tests/cases/viterbi/$(VITERBI_SIZE).params
export VITERBI_RTL_FILES ?= $(shell $(VITERBI_FLOW_DIR)/rtl_files.sh $(VITERBI_ROOT)/tests/cases/viterbi)

export VERILOG_FILES      = $(VITERBI_RTL_FILES)
export VERILOG_TOP_PARAMS = $(shell sed -n 's/^[[:space:]]*\([A-Za-z_][A-Za-z0-9_]*\)[[:space:]]*=[[:space:]]*\([^[:space:]]*\).*/\1 \2/p' $(VITERBI_PARAMS))
export SYNTH_HDL_FRONTEND = slang

# The SDC keeps its own path: ORFS drops SDC_FILE after the floorplan, and the
# tree hook reads the SDC again.
export VITERBI_SDC = $(VITERBI_FLOW_DIR)/viterbi.sdc
export SDC_FILE    = $(VITERBI_SDC)

include $(VITERBI_FLOW_DIR)/$(VITERBI_SIZE).mk

VITERBI_PERIOD_NS = $(or $(VITERBI_PERIOD),$(shell sed -n 's/^set clock_period \([0-9.]*\).*/\1/p' $(VITERBI_FLOW_DIR)/$(VITERBI_SIZE).tcl))
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo $(VITERBI_PERIOD_NS) | awk '{ printf "%d", $$1 * 1000 }')

# LIBRARIES AND CORNERS
# Synthesis maps to the slow corner, which sets the clock.
VITERBI_SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(VITERBI_SRAM).lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(VITERBI_SRAM).gds
VITERBI_SRAM_LIBS := $(shell $(VITERBI_FLOW_DIR)/sram_lib.sh $(WORK_HOME)/sram_lib $(FLOW_HOME)/platforms/$(PLATFORM) $(VITERBI_SRAM))
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VITERBI_SRAM_LIBS)/$(VITERBI_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VITERBI_SRAM_LIBS)/$(VITERBI_SRAM)_fast_1p32V_m55C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)
export CORNERS         = slow fast

# SYNTHESIS
# Despite its name, ABC's area script is the one that maps for delay.
export ABC_AREA = 1

# FLOORPLAN
export MACRO_PLACEMENT_TCL = $(VITERBI_FLOW_DIR)/macros.tcl
export MAKE_TRACKS         = $(VITERBI_FLOW_DIR)/tracks.tcl
export PDN_TCL             = $(VITERBI_FLOW_DIR)/pdn.tcl
export TAPCELL_TCL         = $(VITERBI_FLOW_DIR)/tapcell.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(VITERBI_FLOW_DIR)/spares.tcl

# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export POST_CTS_TCL           = $(VITERBI_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# TIMING REPAIR
# Repaired without margins, the block missed in signoff's extraction where the
# flow had met: setup from the ports into the SRAM data pins by 0.27 ns, hold
# at those pins by 0.04 ns, the SRAM outputs' 64 fF by up to 26 fF, and one
# SRAM data pin's slew limit by 6%.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN  = 0.15
export CAP_MARGIN         = 40
export SLEW_MARGIN        = 20
export TNS_END_PERCENT    = 100

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(VITERBI_FLOW_DIR)/grt.tcl

# Plain fill only: decap cells placed after detailed routing can break the
# kit's Metal1 spacing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# REPORTS
# clk_sel selects the clock, so the metrics' report_checks -from would not end.
export SKIP_REPORT_METRICS = 1
