set io_period 1260     ;# clk_core at 65% of clk_io, as specified
set core_period 820    ;# measured limit, see runs/fft-block
