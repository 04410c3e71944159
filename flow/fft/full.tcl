set io_period 2290     ;# clk_core at 65% of clk_io, as specified
set core_period 1490   ;# measured limit, see runs/fft-block
