set io_period 2150     ;# clk_core at 65% of clk_io, as specified
set core_period 1400   ;# measured limit, see runs/fft-block
