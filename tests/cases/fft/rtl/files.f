fft_clock_mux.v
fft_reset_sync.v
fft_peer_sync.v
fft_position.v
fft_async_fifo.v
fft_memory.v
fft_delay.v
fft_requantise.v
fft_butterfly.v
fft_twiddle_rom.v
fft_twiddle.v
fft_reorder.v
fft_core.v
fft_top.v
