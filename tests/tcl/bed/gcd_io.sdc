current_design gcd

set clk_period 1200
create_clock -name core_clock -period $clk_period [get_ports clk]

set_input_delay [expr $clk_period * 0.2] -clock core_clock [all_inputs -no_clocks]
set_output_delay [expr $clk_period * 0.2] -clock core_clock [all_outputs]
