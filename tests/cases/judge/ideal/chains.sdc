set period [expr {[info exists ::env(CHAINS_PERIOD)] ? $::env(CHAINS_PERIOD) : 300}]

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports d]
set_input_delay 0 -clock clk [get_ports d]
set_load 4 [all_outputs]
