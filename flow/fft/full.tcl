set io_period 1400
set core_period 1400
