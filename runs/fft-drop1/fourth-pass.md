# FFT first drop at full size, fourth pass

The ten changes of the first drop ran through `scripts/eco/block_eco` on the
full FFT start `fft-full-d9f0afadf2da` (1450 ps core clock, flow files of
commit 23a29ca), whose noise band is at most 2.3 ps (runs/fft-block). Each
ECO synthesises the patched RTL with the block's settings, exports the start,
runs the engine and apply (with the remap round when the first apply adds a
failing endpoint or leaves one below the start's WNS), applies the final list
once more in a fresh process for the replay bar, runs the baseline beside it,
and is judged by signoff in its own process against the start. `fourth-pass-summary.md`,
written by `scripts/eco/drop_summary`, has every bar, every miss and the run
times.

This is the fourth pass, run after the machine was replaced and the start
rebuilt (runs/fft-block). Every ECO ran with the engine of commit 92420b9;
the later commits named in the table change only how `block_eco` schedules
its steps and keeps its judges, not the engine, the Tcl layer or the judges.
The earlier passes are in third-pass.md, second-pass.md, first-pass.md and
first-full-eco.md.

## Verdicts

| change | verdict | equal | endpoints | WNS, TNS | DRC, routing | electrical | placement, frozen | clock wires | change list | replay | steps | cells / baseline | commit | run |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| round_half_even | FAIL | PASS | FAIL (1) | FAIL (4) | PASS | FAIL (2) | PASS | PASS | PASS | PASS | PASS | 74 / 4488 PASS | c7dd67ecdf6c | 2026-12-22 15:50 UTC |
| first_stage_halving | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 0 / 955 PASS | c7dd67ecdf6c | 2026-12-22 15:39 UTC |
| twiddle_enable_polarity | FAIL | PASS | PASS | FAIL (2) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 7 / 19391 PASS | a77a76191635 | 2026-12-22 17:04 UTC |
| conjugate_output | FAIL | PASS | FAIL (4) | FAIL (10) | PASS | FAIL (5) | PASS | PASS | PASS | PASS | PASS | 150 / 644 PASS | c7dd67ecdf6c | 2026-12-22 15:39 UTC |
| twiddle_saturation | FAIL | PASS | PASS | FAIL (3) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 67 / 198 PASS | c7dd67ecdf6c | 2026-12-22 15:39 UTC |
| channel_tag_order | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 0 / 198 PASS | a77a76191635 | 2026-12-22 15:50 UTC |
| fifo_almost_full | FAIL | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | FAIL (1) | 48 / - FAIL | a77a76191635 | 2026-12-22 16:20 UTC |
| reorder_address_swap | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 3 / 93 PASS | a77a76191635 | 2026-12-22 15:50 UTC |
| delay_bank_swap | FAIL | PASS | PASS | FAIL (1) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 24 / 4711 PASS | a77a76191635 | 2026-12-22 15:51 UTC |
| frame_valid_off_by_one | FAIL | PASS | PASS | FAIL (1) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 27 / 82 PASS | 92420b9f678a | 2026-12-22 14:12 UTC |

The cell bar is met by every ECO whose baseline was counted. The drop fails:
three ECOs pass every bar, fifo_almost_full passes every bar that was judged
but has no baseline count, and six miss at least one other bar.

## Misses

- twiddle_enable_polarity misses only the SS setup WNS and TNS of the func
  mode: the start's own failing endpoint `acc_im[31]` at -1.6 ps against
  -0.5 ps (band 0.27 ps), with 7 timing cells.
- twiddle_saturation misses that endpoint too (-0.8 ps) and the TT hold WNS
  of the func mode by less than 0.05 ps (band 0.0).
- frame_valid_off_by_one (31.0 ps) and delay_bank_swap (30.9 ps, 24 cells
  against the baseline's 4,711) miss only the TT hold WNS of the func mode,
  31.1 ps at the start with a band of 0.0, on the path from
  `u_core.g_stage[4].u_butterfly.u_delay.g_shift.chain[52]` to
  `out_data[20]` of that delay, which has no patch cell.
- fifo_almost_full passes every bar that was judged, but its baseline did
  not finish: the legaliser could not place the 35,270-cell copy of the
  cones (DPL-0036 after 4,741 s), and the baseline script counts a cone
  alone only after a time-out or when the cones exceed the free area, so
  the cell bar could not be judged. The third pass counted the cones alone
  (35,270) after its time-out, against 48 cells here.
- conjugate_output misses setup on `out_im` (16 endpoints, -340 ps at SS,
  against -371 ps in the third pass), leaves slew violations on two patch
  cells (`eco_P1_u_71`, `eco_P1_u_72`) whose nets drive one far sink each,
  and one output port without its buffer. The io spare flop's hold miss of
  the third pass is gone.
- round_half_even misses setup at three endpoints (a stage-0 butterfly
  register and two stage-2 SRAM data inputs, -25 ps at SS, against -70 ps
  and seven endpoints in the third pass), the FF and TT hold WNS of the func
  mode (9.0 ps against 15.1 ps, band 1.2 ps), and leaves six slew
  violations at SS, two on a block net that the patch taps (`_44324_/Y`)
  and four on the input pins of patch cells that read tapped nets
  (`eco_P13_u/A`, `eco_P29_u/A`). The checks on taps into block nets hold
  the slew at the driver's output only, so a tapped net's far sinks are not
  checked.

## Runs that decided something

- twiddle_enable_polarity failed the third pass with 269 slew violations:
  its 342 moved enable pins hung on 2 BUFx12f buffers sized for their load,
  and the slew at the far pins, after the wire, broke the limit although
  the slew at the buffers' outputs met it. The engine now times each patch
  net on its routed wire tree and splits a net whose far sinks miss 80% of
  the limit by recursive bisection of its loads by place (db2951d). The
  first count of groups, the excess to the power 1.5, put 200 pins on 202
  buffers in a widened copy of the acceptance case far_sinks; the excess to
  the power 2/3, since the wire term falls with about the 1.5th power of
  the group count, gave 18 buffers and +48.6 ps of setup estimate (92420b9).
  On the full block the 342 pins now hang on 7 buffers (BUFx24 and
  BUFx12f), signoff finds no new slew, capacitance or fanout violation and
  no new failing endpoint, and only the SS setup WNS of the func mode
  misses: the start's own failing endpoint `acc_im[31]` went from -0.5 ps
  to -1.6 ps (band 0.27 ps). Its path has no patch cell. Comparing the
  start's and the patched signoff path, the nets `_78901_`, `_78927_` and
  `_78937_` gained 0.1 to 0.15 fF, coupling to the new enable wiring, and
  the arrival grew by 1.3 ps from there.
- The ECOs were first run four side by side while the noise band was
  measured. When the band ended, five judges that waited on it started
  together, each seeing enough free memory, and the kernel killed two
  signoff runs, three OpenROAD processes (a replay's route, a baseline's
  placement) and later one more route. Judges that had lost their reports
  had still written a verdict and were kept by the next run. block_eco now
  takes its memory check under one lock for the machine and holds it three
  minutes after each start (c7dd67e), and a judge with an unreadable report
  is not kept (a77a761). The affected steps were run again; the rows below
  come from those runs.
- The ten changes together stop in the engine's guard against retimed
  revisions (README, known issues), so `make fft-combined` gave no patch.

## How the runs went

The ECOs ran from a clone of the repository, four side by side with the
noise band's reroutes, two CI rehearsals and the Viterbi flow, between 13:58
and 18:22 UTC, so the times are those of a loaded machine. Steps lost to the
kernel were run again, and the figures below are those of the runs kept.

| change | cells | baseline | apply (first, final) | peak | remap |
|---|---|---|---|---|---|
| channel_tag_order | 0 | 198 | 4.7 min | 2.0 GB | not needed |
| first_stage_halving | 0 | 955 | 4.7 min | 2.3 GB | not needed |
| reorder_address_swap | 3 | 93 | 16.4 min | 4.6 GB | not needed |
| frame_valid_off_by_one | 27 | 82 | 15.1 min | 7.4 GB | not needed |
| delay_bank_swap | 24 | 4,711 | 8.5 + 10.1 min | 5.7 GB | endpoints below the start's WNS |
| twiddle_saturation | 67 | 198 | 23.5 + 20.5 min | 10.7 GB | `acc_im[31]` below the start's WNS, unchanged after |
| twiddle_enable_polarity | 7 | 19,391 (cones alone) | 39.2 + 32.3 min | 16.2 GB | `acc_im[31]` and one FF hold endpoint, unchanged after |
| fifo_almost_full | 48 | not counted | 11.9 + 14.2 min | 7.5 GB | a stage-4 delay register at -4.1 ps after the first apply, none after |
| conjugate_output | 150 | 644 | 23.8 + 34.7 min | 9.2 GB | `out_im` failing after both |
| round_half_even | 74 | 4,488 | 46.4 + 45.8 min | 21.0 GB | four new failing setup endpoints after the first apply, three after the final |

## Not checked

- The combined ECO gave no patch (the engine's retiming guard), and the
  second drop was not run.
- fifo_almost_full's cell bar was not judged (its baseline did not place).
- The Viterbi block's ten ECOs were not run.
