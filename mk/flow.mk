FFT_FLOW := flow/scripts/fft_flow.sh

.PHONY: fft-reduced fft-full fft-block
fft-reduced:
	$(FFT_FLOW) run reduced

fft-full:
	$(FFT_FLOW) run full

fft-block: fft-full
	flow/scripts/fft_block.sh
