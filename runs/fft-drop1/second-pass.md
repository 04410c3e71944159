# FFT first drop at full size, second pass

The ten changes of the first drop ran through `scripts/eco/block_eco` on the
full FFT start `fft-full-d9f0afadf2da` (1450 ps core clock, flow files of
commit 23a29ca), whose noise band is at most 2.3 ps (runs/fft-block). Each
ECO synthesises the patched RTL with the block's settings, exports the start,
runs the engine and apply (with the remap round when the first apply adds a
failing endpoint), applies the final list once more in a fresh process for
the replay bar, runs the baseline beside it, and is judged by signoff in its
own process against the start. `summary.md`, written by
`scripts/eco/drop_summary`, has every bar, every miss and the run times.

This was the second pass over the drop, kept as it was recorded; the
current one is in README.md. The first pass, with the engine and baseline of
commits d5f06c2 to 0009a35, is in first-pass.md.

## Verdicts

| change | verdict | equal | endpoints | WNS, TNS | DRC, routing | electrical | placement, frozen | clock wires | change list | replay | steps | cells / baseline | commit | run |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| round_half_even | FAIL | PASS | FAIL (1) | FAIL (4) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 80 / 4488 PASS | 1925ba6ff23e | 2026-12-21 21:06 UTC |
| first_stage_halving | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 0 / 955 PASS | 1925ba6ff23e | 2026-12-21 21:07 UTC |
| twiddle_enable_polarity | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 44 / 19391 PASS | f6633069bf4d | 2026-12-21 23:39 UTC |
| conjugate_output | FAIL | PASS | FAIL (7) | FAIL (18) | PASS | FAIL (1) | PASS | PASS | PASS | PASS | PASS | 80 / 644 PASS | f5c4490e4f97 | 2026-12-21 21:56 UTC |
| twiddle_saturation | FAIL | PASS | PASS | FAIL (1) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 66 / 198 PASS | f5c4490e4f97 | 2026-12-21 21:39 UTC |
| channel_tag_order | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 0 / 198 PASS | 1925ba6ff23e | 2026-12-21 21:07 UTC |
| fifo_almost_full | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 48 / 35270 PASS | 1925ba6ff23e-dirty | 2026-12-21 22:12 UTC |
| reorder_address_swap | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 3 / 93 PASS | 1925ba6ff23e | 2026-12-21 21:07 UTC |
| delay_bank_swap | FAIL | FAIL (1) | FAIL (2) | FAIL (4) | FAIL (4) | FAIL (1) | FAIL (2) | FAIL (1) | FAIL (2) | FAIL (1) | FAIL (2) | - / 4714 FAIL | 90761d3a7880 | 2026-12-21 16:14 UTC |
| frame_valid_off_by_one | FAIL | PASS | PASS | FAIL (1) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 27 / 82 PASS | f5c4490e4f97 | 2026-12-21 21:39 UTC |

delay_bank_swap's row is the first pass's record (commit 90761d3), since it
was not run again. fifo_almost_full's commit reads `-dirty` because its
baseline was run again with the baseline scripts of commit 7214312.

The cell bar is met by 9 of 10 (8 needed). Five ECOs pass every bar
(channel_tag_order, first_stage_halving, reorder_address_swap,
fifo_almost_full, twiddle_enable_polarity). The drop as a whole fails, since
five ECOs miss at least one other bar:

- twiddle_saturation and frame_valid_off_by_one miss only the hold WNS at TT
  in the func mode, whose noise band is 0.0 ps. They move it by 0.007 ps and
  0.1 ps. In frame_valid_off_by_one the worst path there
  (`u_core.g_stage[4].u_butterfly.u_delay.g_shift.chain[52]` to
  `out_data[20]`) has no patch cell or net on it, and its launch clock
  arrives 0.1 ps earlier. The clock wires equal the start's (the clock-wire
  bar passes), and the cause in the extraction was not traced further.
- round_half_even misses setup at 7 SRAM data inputs (WNS -123 ps at SS,
  func mode) and two hold WNS figures by 0.9 ps (TT) and 5.9 ps (FF) with
  no hold endpoint failing. The revised rounding reads the sum of the other
  adder through a NOR2x1 with 15 loads (190 ps slew), which the start's path
  to `wd_in[0]` did not cross (+51.7 ps at the start). The ideal model gives
  the revised logic +0.50 ns there, so no endpoint is excused.
- conjugate_output misses setup on `out_im` (16 endpoints, WNS -579 ps at
  SS), hold on the io spare flop that holds the new configuration bit
  (-7.5 ps at FF), hold WNS figures and one output port without its buffer
  (`electrical/ports`). The negation is a ripple chain copied from the
  revision, and the port budget is 0.4 of the io period. The ideal model
  gives +0.05 to +0.07 ns.
- delay_bank_swap was not run again. Its revision swaps the roles of the two
  identical SRAM banks of each delay, and the engine pairs macros by name, so
  452 key points differ. With the second pass's engine (a probe on the first
  pass's snapshot, commit 124e477) the search ended in 122 s after rounds
  whose options it priced at 8,254, 3,117 and more cells of copies, and
  mapping was stopped after 25 minutes.

## Runs that decided something

- twiddle_enable_polarity inverts one enable over 213 registers. The first
  pass's batch of options took per-bit copies beside free rewires (152
  cells), because a batch took every independent option. A batch now takes
  only zero-cell options while the best option is free, and no option that
  costs more than four times the best per mended key point (124e477). The
  same snapshot then mapped to 342 pin moves onto the existing inverted
  enable and no logic cell. fifo_almost_full went from 173 to 48 cells.
- Those 342 moves loaded one inverter at the root of the pipeline enable.
  The tap check had judged each patch's load alone. It now judges the total
  that all patches add to a block net (124e477). The first apply of that run
  (54 buffers from the root) still left 655 failing setup endpoints, since
  every register enable of the pipeline hangs off that root. A tap that
  overloads a distant net now reads a net of the same buffer tree beside its
  loads through a local buffer or inverter (e4a7ede). The next run had no
  failing endpoint after its first apply, but 54 sinks measured up to
  351 ps of slew against 320 ps at SS, where the estimate of the driver's
  output slew had stayed within. Tap and patch-net slew are now held to 80%
  of the limit (f663306), and the run on that commit passed every bar with
  44 timing cells and no logic cell.
- The first pass's baseline took its key points from a name-paired Yosys
  check, which flagged 2,575 key points of first_stage_halving where the
  engine proves 96. Two syntheses keep different members of merged register
  classes (the sign bits of a delay word, the top bit of a Gray pointer),
  and only induction shows them equal. The baseline now takes its key points
  and its proof from `eco_engine compare` (1925ba6), and its copied cones
  read each revised register through the start register paired with it, so
  a merged duplicate is not copied as a new flop. first_stage_halving's
  baseline then took 128 s (949 cone and 6 repair cells, proved equal),
  where the first pass's was killed after 127 minutes.
- The cones of fifo_almost_full (35,270 cells) and twiddle_enable_polarity
  (19,391) fit the free area by area but kept the legalizer busy for more
  than 50 minutes. place_repair now writes the cone netlist first, and the
  baseline counts the cones alone, proved equal, when placement and repair
  do not finish in their time limit (7214312). The drop ran them with a
  limit of 1800 s (`BASELINE_PLACE_SECONDS`); both counts are then the cones
  alone, a lower bound.
- round_half_even's recorded patch reads the half-way condition from an
  existing net of the other adder's rounding, one inverter away but about
  120 ps late for the SRAM data input behind it. The search now skips a
  block net that arrives later than a point's sinks can take, and the copy
  that stands in reads only nets early enough (cdf65d9, 169618e). A run at
  cdf65d9 (the copy rule of 169618e maps this change the same way) left 9
  failing setup endpoints after its first apply, WNS -75 ps at the stage-2
  SRAM data inputs instead of -123 ps at stage 0. Its remap list then failed
  its final apply: the patch routing left 4 violations after three rounds,
  so apply wrote nothing, and that run has no judged layout. The table keeps
  the judged run of 1925ba6.
- apply checked the layout around each pin that a trimmed net lost with its
  own checker call. Windows within 2 um now merge into boxes of at most
  40 um (f5c4490).

## How the runs went

The ECOs ran from clones of the commit they name, three to six side by side
with other work, between 21:05 and 01:37 UTC. fifo_almost_full's baseline was
stopped in its legalizer and run again with the baseline scripts of 7214312
(the record's commit shows `-dirty` for that reason); its ECO stages were kept.

| change | cells | baseline | apply | remap | commit |
|---|---|---|---|---|---|
| twiddle_saturation | 66 | 198 | 21 min, 6.0 GB | not needed | f5c4490 |
| channel_tag_order | 0 (64 pin operations) | 198 | 6 min, 1.9 GB | not needed | 1925ba6 |
| first_stage_halving | 0 (17 pin operations) | 955 | 6 min, 2.1 GB | not needed | 1925ba6 |
| reorder_address_swap | 3 | 93 | 19 min, 4.4 GB | not needed | 1925ba6 |
| fifo_almost_full | 48 | 35,270 (cones alone) | 19 + 17 min, 9.7 GB | 98 failing endpoints after the first apply, none after the final | 1925ba6 |
| frame_valid_off_by_one | 27 | 82 | 16 min, 7.2 GB | not needed | f5c4490 |
| round_half_even | 80 | 4,488 | 62 + 45 min, 16.4 GB | 12 failing endpoints after the first apply, 7 after the final | 1925ba6 |
| twiddle_enable_polarity | 44 timing cells, no logic cell | 19,391 (cones alone) | 20 min, 12.5 GB | not needed | f663306 |
| conjugate_output | 80 | 644 | 23 + 23 min, 7.2 GB | 46 failing endpoints after the first apply, 43 after the final | f5c4490 |

## Not checked

- No combined ECO of the ten changes was run, and the second drop was not
  run.
- The baselines of fifo_almost_full and twiddle_enable_polarity are the
  cones alone; their placement and repair did not finish in 1800 s.
- The remap round of round_half_even and conjugate_output did not close
  timing, and no third round exists.
