# TCL LAYER
# tcl-test and tcl-keepout-test build the gcd test bed once and run the Tcl
# layer's tests on it.
TCL_BED := $(BUILD)/tcl-bed

.PHONY: tcl-unit tcl-bed tcl-test tcl-keepout-test tcl-congestion-test tcl-record-test tcl-spacing-test \
  margin-moves-test noise-fresh-test
tcl-unit:
	mkdir -p $(BUILD)/tcl-unit && cd $(BUILD)/tcl-unit && tclsh $(ROOT)/tests/tcl/unit.tcl

# Test targets that CI runs side by side share the bed, so a second one waits
# for the first to finish it rather than run the flow into the same folder.
tcl-bed:
	mkdir -p $(TCL_BED) && flock $(TCL_BED)/.lock tests/tcl/bed/build $(TCL_BED)

tcl-test: tcl-bed
	ECO_TEST_WORK=$(BUILD)/tcl-test tests/tcl/run_tests $(TCL_BED)/block.cfg \
	  tests/tcl/cases/gcd_buffer_pair.changes tests/tcl/cases/gcd_reclaim.changes \
	  tests/tcl/cases/gcd_two_drivers.refused.changes tests/tcl/cases/gcd_slow_detour.remap.changes

tcl-keepout-test: tcl-bed
	ECO_TEST_WORK=$(BUILD)/tcl-keepout-test tests/tcl/run_keepout_tests $(TCL_BED)/block.cfg \
	  tests/tcl/cases/gcd_buffer_pair.changes tests/tcl/cases/gcd_reclaim.changes \
	  tests/tcl/cases/gcd_clock_side_tap.tap.changes

tcl-congestion-test: tcl-bed
	ECO_TEST_WORK=$(BUILD)/tcl-congestion-test tests/tcl/run_congestion_test $(TCL_BED)/block.cfg

margin-moves-test:
	ECO_TEST_WORK=$(BUILD)/margin-moves-test tests/eco/run_margin_moves_test

tcl-record-test: tcl-bed
	ECO_TEST_WORK=$(BUILD)/tcl-record-test tests/tcl/run_record_tests $(TCL_BED)/block.cfg

tcl-spacing-test: tcl-bed
	ECO_TEST_WORK=$(BUILD)/tcl-spacing-test tests/tcl/run_spacing_test $(TCL_BED)/block.cfg \
	  tests/tcl/cases/gcd_spacing.changes tests/tcl/cases/gcd_spacing_plain.changes

# The noise band's route from nothing, on the bed.
noise-fresh-test: tcl-bed
	ECO_TEST_WORK=$(BUILD)/noise-fresh-test NUM_CORES=$(or $(NUM_CORES),2) tests/tcl/run_noise_fresh_test $(TCL_BED)/block.cfg
