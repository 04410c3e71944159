export PLATFORM         = asap7
export DESIGN_NAME      = fft_top
export DESIGN_NICKNAME  = fft

export FFT_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FFT_ROOT     := $(abspath $(FFT_FLOW_DIR)/../..)

# SIZE AND SOURCES
# mk/flow.mk passes FFT_SIZE, FFT_RTL_FILES and FFT_PARAMS; the defaults serve a
# hand run from ORFS.
export FFT_SIZE      ?= reduced
export FFT_PARAMS    ?= $(FFT_ROOT)/tests/cases/fft/$(FFT_SIZE).params
export FFT_RTL_FILES ?= $(shell $(FFT_FLOW_DIR)/rtl_files.sh $(FFT_ROOT)/tests/cases/fft)

export VERILOG_FILES      = $(FFT_RTL_FILES)
export VERILOG_TOP_PARAMS = $(shell sed -n 's/^[[:space:]]*\([A-Za-z_][A-Za-z0-9_]*\)[[:space:]]*=[[:space:]]*\([^[:space:]]*\).*/\1 \2/p' $(FFT_PARAMS))
export SYNTH_HDL_FRONTEND = slang

# The SDC keeps its own path: ORFS drops SDC_FILE after the floorplan, and the
# tree hook reads the SDC again.
export FFT_SDC  = $(FFT_FLOW_DIR)/fft.sdc
export SDC_FILE = $(FFT_SDC)

include $(FFT_FLOW_DIR)/$(FFT_SIZE).mk

# ABC maps for 80% of the core clock's period. Mapped for the period itself,
# the full block's twiddle multipliers came out about 100 ps longer, more than
# the repair steps win back.
FFT_CORE_PERIOD = $(or $(word 2,$(FFT_PERIODS_PS)),$(shell sed -n 's/^set core_period \([0-9.]*\).*/\1/p' $(FFT_FLOW_DIR)/$(FFT_SIZE).tcl))
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo $(FFT_CORE_PERIOD) | awk '{ printf "%d", $$1 * 0.8 }')

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

FFT_SRAMS = fakeram7_256x32 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach ram,$(FFT_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FFT_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FFT_FLOW_DIR)/setRC.tcl

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# arithmetic on this kit, so both are left out. Booth multipliers took the full
# block from 50,900 to 43,400 cells at the same placed slack.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc -booth

# The twiddle ROMs (up to 256 words of 32 bits) are mapped to logic.
export SYNTH_MEMORY_MAX_BITS = 16384

# FLOORPLAN
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN       = 2
export MACRO_PLACE_HALO  = 4 4
export MACRO_PLACEMENT_TCL = $(FFT_FLOW_DIR)/macros.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FFT_FLOW_DIR)/spares.tcl

# CLOCK TREE
export PRE_CTS_TCL            = $(FFT_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FFT_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# TIMING REPAIR
# Reset trees came out up to 10 ps over the 320 ps slew limit at FF in signoff
# with no margin here.
export SLEW_MARGIN        = 10
# The flow repairs hold in the func mode only. The io mode's port budgets
# count from a clock mean that takes in the core's registers too, and left
# the input ports 5 ps short at the fast corner with a 10 ps margin.
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# REPORTS
# core_clk_sel selects a clock, so the metrics' report_checks -from would not end.
export SKIP_REPORT_METRICS = 1
