set io_period 2230     ;# clk_core at 65% of clk_io, as specified
set core_period 1450   ;# measured limit, see runs/fft-block
