source /opt/signoff/sdc.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set size [expr {[info exists ::env(VITERBI_SIZE)] ? $::env(VITERBI_SIZE) : "full"}]

# CLOCKS
# Each configuration's period (ns) is in the file of its name beside this one.
# Both clocks get the same period, since the same logic runs on either.
set here [expr {[info exists ::env(VITERBI_FLOW_DIR)] ? $::env(VITERBI_FLOW_DIR) : "flow/viterbi"}]
source [file join $here $size.tcl]
if {[info exists ::env(VITERBI_PERIOD)]} { set clock_period $::env(VITERBI_PERIOD) }

create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name clk_alt -period $clock_period [get_ports clk_alt]
set_clock_uncertainty -setup 0.1 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Static select of the clock mux: 0 runs the decoder from clk (func), 1 from
# clk_alt (alt).
set_case_analysis [expr {$mode eq "alt" ? 1 : 0}] [get_ports clk_sel]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORTS
set clock_ports [get_ports {clk clk_alt}]
set reset_port [get_ports rst_n]
set data_inputs [delete_from_list [all_inputs] [get_ports {clk clk_alt clk_sel rst_n}]]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

set clock [expr {$mode eq "alt" ? "clk_alt" : "clk"}]
set outside [at_mean_arrival $clock]
set_input_delay {*}$outside -max [expr {0.4 * $clock_period}] [concat $data_inputs $reset_port]
set_input_delay {*}$outside -min 0 [concat $data_inputs $reset_port]
set_output_delay {*}$outside -max [expr {0.4 * $clock_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESET
# rst_n is asynchronous at the pin and is released through u_reset_sync.
set_max_delay -ignore_clock_latency $clock_period -from $reset_port
set_false_path -hold -from $reset_port

# SRAM OUTPUTS
# The SRAM's Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, which is
# 64 fF written in farads. The outputs are held to 64 fF here instead.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]
