source /opt/signoff/sdc.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set size [expr {[info exists ::env(FFT_SIZE)] ? $::env(FFT_SIZE) : "full"}]

# CLOCKS
# Each configuration's periods (ps) are in the file of its name beside this one.
set here [expr {[info exists ::env(FFT_FLOW_DIR)] ? $::env(FFT_FLOW_DIR) : "flow/fft"}]
source [file join $here $size.tcl]
if {[info exists ::env(FFT_PERIODS_PS)]} { lassign $::env(FFT_PERIODS_PS) io_period core_period }

create_clock -name clk_io -period $io_period [get_ports clk_io]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Static select of the core clock mux: 0 runs the core from clk_core (func),
# 1 runs it from clk_io (io).
set_case_analysis [expr {$mode eq "io" ? 1 : 0}] [get_ports core_clk_sel]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have only a typical view, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# PORTS
set clock_ports [get_ports {clk_io clk_core}]
set reset_ports [get_ports {rst_io_n rst_core_n}]
set data_inputs [delete_from_list [all_inputs] [get_ports {clk_io clk_core rst_io_n rst_core_n core_clk_sel}]]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $clock_ports]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_load 4 [all_outputs]

set outside [at_mean_arrival clk_io]
set_input_delay {*}$outside -max [expr {0.4 * $io_period}] [concat $data_inputs $reset_ports]
set_input_delay {*}$outside -min 0 [concat $data_inputs $reset_ports]
set_output_delay {*}$outside -max [expr {0.4 * $io_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESETS
# Both resets are asynchronous at the pins and enter through synchronisers.
set crossing_bound [expr {min($io_period, $core_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_ports
set_false_path -hold -from $reset_ports

# Each domain's synchronised reset is sampled by the other domain's peer synchroniser.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells u_core_reset.stages*] -to [get_cells u_io_peer.stages*]
set_false_path -hold -from [get_cells u_core_reset.stages*] -to [get_cells u_io_peer.stages*]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells u_io_reset.stages*] -to [get_cells u_core_peer.stages*]
set_false_path -hold -from [get_cells u_io_reset.stages*] -to [get_cells u_core_peer.stages*]

# The core reset also gates the ready ports. It falls through the asynchronous
# clear, which the reset pins' bound covers, and it rises only while the io peer
# synchroniser still holds the ports low, so nothing launched by the core clock
# reaches them.
set_false_path -from [get_cells u_core_reset.stages*] -to [get_ports {in_ready out_valid cfg_ready}]

# FIFOS
# Gray pointers into the first synchroniser stage. Synthesis may keep the top
# pointer bit in the binary count, so both counts are named.
foreach fifo {u_in_fifo u_out_fifo} {
  foreach {from to} {wr rd rd wr} {
    set pointers [get_cells "$fifo.${from}_gray* $fifo.${from}_binary*"]
    set first_stage [get_cells $fifo.${to}_sync1*]
    set_max_delay -ignore_clock_latency $crossing_bound -from $pointers -to $first_stage
    set_false_path -hold -from $pointers -to $first_stage
  }
}

# Stored words are read two read-side cycles after their pointer crosses. The
# input FIFO's words feed the core's registers, the output FIFO's words the
# output ports. The bound holds in the io mode too, where both sides run on
# clk_io, since the FIFOs are built as asynchronous in every mode.
set input_words [get_cells u_in_fifo.memory*]
set core_side [delete_from_list [all_registers] $input_words]
set_max_delay -ignore_clock_latency $crossing_bound -from $input_words -to $core_side
set_false_path -hold -from $input_words -to $core_side
set output_words [get_cells u_out_fifo.memory*]
set fifo_outputs [get_ports {out_re out_im out_channel out_index out_last}]
set_max_delay -ignore_clock_latency $crossing_bound -from $output_words -to $fifo_outputs
set_false_path -hold -from $output_words -to $fifo_outputs
