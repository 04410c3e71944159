`verilator_config

// The configuration port is 16 bits wide and the registers use fewer.
lint_off -rule UNUSEDSIGNAL -file "*/fft_top.v" -match "*'cfg_data'*"

// Rounding drops the fraction bits below the kept result.
lint_off -rule UNUSEDSIGNAL -file "*/fft_requantise.v" -match "*'rounded'*"
lint_off -rule UNUSEDSIGNAL -file "*/fft_twiddle.v" -match "*'rounded_*'*"

// A shift-register delay line needs no slot count.
lint_off -rule UNUSEDSIGNAL -file "*/fft_delay.v" -match "*'slot'*"

// A macro wider than the sample leaves its top read bits open.
lint_off -rule UNUSEDSIGNAL -file "*/fft_memory.v" -match "*'fresh'*"

// The twiddle index is the bin position, so the channel bits below it are not needed.
lint_off -rule UNUSEDSIGNAL -file "*/fft_core.v" -match "*'tw_pos'*"

// Random start-up fill of the memory models keeps only the word width.
lint_off -rule UNUSEDSIGNAL -file "*/fakeram7_*.v" -match "*'noise'*"

// Start positions wrap modulo four frames, so only the low latency bits matter.
lint_off -rule UNUSEDSIGNAL -file "*/fft_core.v" -match "*'latency'*"

// Each domain's reset is also data to the other domain's peer synchroniser.
lint_off -rule SYNCASYNCNET -file "*/fft_top.v" -match "*'fft_top.io_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*/fft_top.v" -match "*'fft_top.core_rst_n'*"
