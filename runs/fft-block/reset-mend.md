# FFT block: both starts rebuilt after the reset-crossing mend

The FFT RTL's peer chains were cleared asynchronously by either domain's
reset, and their outputs were ordinary enables on the other clock (the
configuration write, the FIFO push, pop and clear, and the core's `step`). A
reset landing near an edge of the other clock could leave some registers
stepped or written and others not. The mend (doc/blocks/fft.rst, Resets)
samples each domain's synchronised reset through a two-flop peer synchroniser
of the other clock, keeps the ready ports falling at the instant of either
reset through a core-reset term, takes back configuration writes made in the
gap, and drops the reset of the FIFO storage. The structural check
`scripts/rtl/reset_crossings.sh` found 118 violations on the old RTL at
reduced size (230 at full size) and none on the mended one.

The RTL change moves every later stage of the flow, so both starts were
rebuilt with `make fft-reduced` and `make fft-full` and signed off again
(signoff 1.6d, timing, layout and logic each with its own `--out`).

## Runs

| build folder | change | result |
|---|---|---|
| fft-reduced-4ba0eaa74ac8 | mended RTL, flow files unchanged | routed clean in 1,160 s (3 threads); signoff slack fails: setup -15.5 ps at SS in the func mode on 8 twiddle registers (`u_core.g_stage[1].g_twiddle.u_twiddle.acc_im[16]`); crossings fails on an unlisted pointer bit and on the core reset reaching the ready ports |
| fft-reduced-535e4bc9aaa8 | `SETUP_SLACK_MARGIN = 25` in reduced.mk | the same 6_final.odb (f7a3cdcddde2ff01...), because config.mk sets the margin to zero after it reads the size's file |
| fft-reduced-45ca11c66a04 | setup repair with a 20 ps margin after global route (reduced.grt.tcl) | routed clean in 1,011 s (5 threads); timing, layout and logic pass, setup +30.5 ps and hold +10.1 ps at worst |
| fft-full-42060c370c53 | mended RTL, flow files unchanged | routed clean in 3,523 s (10 threads); layout and logic pass; signoff slack fails: setup -0.24 ps at SS in the func mode on 2 twiddle registers (`u_core.g_stage[1].g_twiddle.u_twiddle.acc_im[32]`), hold +8.6 ps |
| fft-full-5bbd07ee5614 | setup repair margin of 10 ps (full.mk) | routed clean in 3,188 s (11 threads); the repair after global route stopped at -35.5 ps against -31.2 ps before, on the same accumulators; signoff slack fails: setup -14.8 ps at SS func on 2 endpoints (`acc_im[30]`) |
| fft-full-abf3bc46dae4 | core clock 1490 ps, clk_io 2290 ps, no margin | routed clean in 2,893 s (12 threads); timing, layout and logic pass, setup +15.6 ps and hold +3.3 ps at worst; the start |

The two starts before the mend had met setup by +0.2 ps (reduced) and +2.9
ps (full), with no margin in the repair, so the misses are the flow's
placement noise on the twiddle multipliers' accumulators rather than the few
new registers. The reduced size skips the flow's repair after global route
for CI's run time, so its fix is a setup repair alone at that point. The full
size keeps that repair, and a margin there did not move the point where it
stopped (-31 and -35.5 ps on the same stage-1 twiddle accumulators, whose
logic alone takes about 1.40 ns), so the limit of that path now lies above
1450 ps and the core clock went to 1490 ps, with clk_io kept at 1/0.65 of
it. The margin was taken out again.

The crossing list gained two entries. The reduced netlist keeps the top bit
of the output FIFO's write pointer in the binary count (`u_out_fifo.wr_binary`),
which the synchroniser entry now names. signoff's synchroniser scheme does
not allow a synchronised reset to reach anything but first stages, so the core
reset, which also pulls the ready ports low, is listed as `other` with its
reason, and signoff prints it as not verified. The reset-crossing check covers
its register side.

The full start's noise band was started after signoff and had not finished
when these figures were committed, so no band is committed for it and an ECO
on it fails the band bar until `make fft-block` finishes.
