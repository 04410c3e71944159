# FFT first drop at full size

The ten changes of the first drop ran through `scripts/eco/block_eco` on the
full FFT start `fft-full-3ee60e8995df` (65.5% utilisation, 1450 ps core
clock, flow files of commit c5ed8b6), whose noise band is at most 4.3 ps
(runs/fft-block). Each ECO synthesises the patched RTL with the block's
settings, exports the start, runs the engine and apply (with the remap round
when the first apply adds a failing endpoint or leaves one below the start's
WNS), applies the final list once more in a fresh process for the replay bar,
runs the baseline beside it, and is judged by signoff in its own process
against the start. `summary.md`, written by `scripts/eco/drop_summary`, has
every bar, every miss and the run times.

This is the fifth pass, the first on the 65.5% start. Every ECO ran with the
engine of commit 83d46ac (functional retiming guard, trunk repeaters for far
loads, tap branches timed to their far loads). The passes on the previous
start are in fourth-pass.md, third-pass.md, second-pass.md, first-pass.md and
first-full-eco.md.

## Verdicts

Six ECOs pass every bar: first_stage_halving, twiddle_enable_polarity,
twiddle_saturation, channel_tag_order, reorder_address_swap and
frame_valid_off_by_one. Three of them (twiddle_enable_polarity,
twiddle_saturation, frame_valid_off_by_one) failed the fourth pass on the
previous start. Nine of ten meet the cell bar. delay_bank_swap was still in
apply when this record was written, so it has no verdict. The drop fails.

| change | verdict | cells / baseline | bars failed | what misses |
|---|---|---|---|---|
| first_stage_halving | PASS | 0 / 964 | 0 of 62 | |
| twiddle_enable_polarity | PASS | 20 / 19,391 (cones alone) | 0 of 62 | |
| twiddle_saturation | PASS | 68 / 198 | 0 of 62 | |
| channel_tag_order | PASS | 0 / 202 | 0 of 62 | |
| reorder_address_swap | PASS | 4 / 90 | 0 of 62 | |
| frame_valid_off_by_one | PASS | 26 / 82 | 0 of 62 | |
| fifo_almost_full | FAIL | 41 / 35,270 (cones alone) | 1 of 62 | io-mode TT setup WNS, 265.8 ps against 266.0 ps, band 0.1 ps |
| round_half_even | FAIL | 88 / 4,485 | 3 of 62 | setup at SS (func), 3 new failing endpoints, WNS -37.5 ps |
| conjugate_output | FAIL | 142 / 647 | 11 of 62 | setup on `out_im` (16 endpoints, -139 ps at SS), one bare port |
| delay_bank_swap | not judged | | | still running at the time of writing |

`summary.md` has every bar of the judged nine.

## Misses

- round_half_even misses setup at SS in the func mode at two stage-2 SRAM
  data inputs (`wd_in[16]` of both banks) and a stage-3 butterfly register,
  -37.5 ps at worst (-25 ps and three endpoints in the fourth pass). Its six
  slew violations of the fourth pass are gone: the tapped net's branch is now
  timed to its far loads.
- conjugate_output misses setup on `out_im` (16 endpoints, -139 ps at SS,
  against -340 ps in the fourth pass), and the input port `cfg_data[2]`
  meets patch logic with no buffer between. The slew violations of the two
  far single loads are gone (a repeater halfway along each). The port is
  fixed in the engine of commit 78cae2c (a patch input on a port's own net
  is read from the port buffer's side), which was not run at full size.
- fifo_almost_full misses only the io-mode TT setup WNS, by 0.2 ps against
  a band of 0.1 ps. Its patch cells are not on that path.
- The baselines of twiddle_enable_polarity and fifo_almost_full count their
  cones alone (19,391 and 35,270 cells), since the legaliser found no legal
  sites for the copies. The count is then a lower bound of the baseline.

## Runs that decided something

- The drop first ran beside the noise band's reroutes and the combined ECO.
  The kernel ended one reroute and round_half_even's final apply for memory
  (14 GB and 9.5 GB processes). The combined ECO was stopped to let the band
  finish, and round_half_even and the three ECOs judged while no band
  existed (first_stage_halving, twiddle_enable_polarity, conjugate_output)
  were run again; kept steps were reused and only the lost ones ran.
- The drop's make was stopped after its first seven ECOs had started, and
  the last three were started by hand with the same command, so that they
  did not wait for a free slot.

## How the runs went

The ECOs ran from a clone of the repository at 83d46ac, three or more side
by side with the noise band, the combined ECO and a CI rehearsal, between
20:44 and 00:20 UTC, so the times are those of a loaded machine.

| change | apply (first, final) | peak | remap |
|---|---|---|---|
| first_stage_halving | 2.8 + 2.9 min | 2.0 GB | run |
| channel_tag_order | 3.3 min | 2.1 GB | not needed |
| frame_valid_off_by_one | 5.5 + 5.3 min | 4.2 GB | run |
| reorder_address_swap | 9.1 + 9.2 min | 5.0 GB | run |
| fifo_almost_full | 14.7 + 16.0 min | 10.8 GB | run |
| twiddle_saturation | 18.4 + 19.1 min | 9.6 GB | run |
| conjugate_output | 20.8 + 27.3 min | 6.2 GB | run |
| round_half_even | 22.2 + 23.8 min | 9.6 GB | run |
| twiddle_enable_polarity | 24.6 + 32.8 min | 15.2 GB | run |

## Not checked

- delay_bank_swap has no verdict in this pass (still running).
- The combined ECO has an engine result only (README, known issues), and the
  second drop was not run.
- The Viterbi block's ten ECOs were not run.
