set io_period 820
set core_period 820
