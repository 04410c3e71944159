# FFT first drop at full size, first pass

This is the record of the first pass over the drop, with the engine and
baseline of commits d5f06c2 to 0009a35. The second pass, in README.md beside
this file, replaces its verdicts. The ten changes of the first drop ran
through `scripts/eco/block_eco` on the full FFT start `fft-full-d9f0afadf2da`
(1450 ps core clock, flow files of commit 23a29ca), whose noise band is at
most 2.3 ps (runs/fft-block). Each ECO synthesises the patched RTL with the
block's settings, exports the start, runs the engine and apply with its remap
round, applies the final list once more in a fresh process for the replay bar,
runs the baseline beside it, and is judged by signoff in its own process
against the start. The table (`summary.md`, written by
`scripts/eco/drop_summary`) gives every bar.

Verdicts at the end of the first pass (its summary table was replaced by the second pass's):

| change | verdict | equal | endpoints | WNS, TNS | DRC, routing | electrical | placement, frozen | clock wires | change list | replay | steps | cells / baseline | commit | run |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| round_half_even | FAIL | FAIL (1) | FAIL (2) | FAIL (4) | FAIL (4) | FAIL (1) | FAIL (2) | FAIL (1) | FAIL (2) | FAIL (1) | FAIL (1) | 125 / 4488 FAIL | 0009a350320f | 2026-12-21 18:21 UTC |
| first_stage_halving | FAIL | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | FAIL (1) | 0 / - FAIL | af6d576f7a87 | 2026-12-21 18:21 UTC |
| twiddle_enable_polarity | FAIL | FAIL (1) | FAIL (2) | FAIL (4) | FAIL (4) | FAIL (1) | FAIL (2) | FAIL (1) | FAIL (2) | FAIL (1) | FAIL (2) | 152 / - FAIL | 0009a350320f | 2026-12-21 18:38 UTC |
| conjugate_output | FAIL | PASS | FAIL (4) | FAIL (12) | FAIL (3) | FAIL (5) | PASS | PASS | PASS | FAIL (1) | FAIL (1) | 116 / - FAIL | 9850a87083fe | 2026-12-21 16:00 UTC |
| twiddle_saturation | FAIL | PASS | PASS | FAIL (1) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 66 / 198 PASS | bef472ce2b0a | 2026-12-21 15:40 UTC |
| channel_tag_order | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 0 / 198 PASS | af6d576f7a87 | 2026-12-21 18:08 UTC |
| fifo_almost_full | FAIL | FAIL (1) | FAIL (2) | FAIL (4) | FAIL (4) | FAIL (1) | FAIL (2) | FAIL (1) | FAIL (2) | FAIL (1) | FAIL (2) | 173 / - FAIL | bef472ce2b0a | 2026-12-21 15:59 UTC |
| reorder_address_swap | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 7 / 93 PASS | af6d576f7a87 | 2026-12-21 17:59 UTC |
| delay_bank_swap | FAIL | FAIL (1) | FAIL (2) | FAIL (4) | FAIL (4) | FAIL (1) | FAIL (2) | FAIL (1) | FAIL (2) | FAIL (1) | FAIL (2) | - / 4714 FAIL | 90761d3a7880 | 2026-12-21 16:14 UTC |
| frame_valid_off_by_one | FAIL | PASS | PASS | FAIL (1) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 27 / 82 PASS | 90761d3a7880 | 2026-12-21 16:14 UTC |

## How the runs went

The drop ran from two checkouts on a machine shared with other work, three to
eight ECOs side by side on 15 cores, between 15:18 and 20:03 UTC. Fixes went
in between runs, so the ECOs do not all carry the same commit. Each record
(`build/eco/fft-full/CHANGE/record.md`) names the commit it started from.

| change | commit at start | notes |
|---|---|---|
| round_half_even | 0009a35 (a second run; the first, at 90761d3, lost its apply to the memory limit) | first apply done, 12 new failing setup endpoints at SS (SRAM `wd_in` pins, WNS -124 ps); stopped by hand in its final apply at 20:03 |
| first_stage_halving | af6d576 (a second run; the first, at bef472c, passed every bar but its baseline) | its baseline was killed (exit 137) after 127 minutes in placement and repair, by no OOM kill that the kernel logged, so the cause was not found; the replay was run by hand after the drop's replay had been stopped |
| twiddle_enable_polarity | 0009a35 (a second run; the first lost its route process, stopped by hand when memory ran out) | engine 213 targets, 152 cells; first apply left 3,226 failing setup endpoints at slow func (WNS -1319 ps); stopped by hand in its remap round at 20:03 |
| conjugate_output | 9850a87 | replay stopped by hand when memory ran out |
| twiddle_saturation | bef472c | |
| channel_tag_order | af6d576 (its first run crashed the global router) | replay from a second run of the same commit |
| fifo_almost_full | bef472c, engine of 9850a87 built in at 16:00 before its engine step | stopped by hand in its remap round |
| reorder_address_swap | af6d576 (a second run; the first, at 90761d3, left 8 EOL markers on trimmed nets) | |
| delay_bank_swap | 90761d3 | engine stopped by hand after 58 minutes |
| frame_valid_off_by_one | 90761d3 | apply's check from 14ce0a8 |

## Runs that decided something

- First start of the drop (commit d5f06c2). `round_half_even` and
  `twiddle_enable_polarity` stopped in the engine's own proof after mapping:
  `disconnect _47497_/A1 _12552_ of P13: pin is not on that net`. One patch
  retied the inputs of a cell that the patch set left dead, while another
  moved one of those inputs. A dead cell whose input a kept patch moves is
  now left as that patch wired it (1361072). `round_half_even` then mapped
  40 targets to 94 cells in 62 s.
- The baselines of `first_stage_halving`, `round_half_even` and
  `conjugate_output` stopped on macro pins. A key point named
  `u_ram.wd_in[0]` found no pin, and a cone that read an SRAM output named
  the whole bus `rd_out`. Both now take the bit of the bus connection
  (bef472c, 9850a87).
- The first runs also carried 29 new corner-spacing markers at full size
  (one stand-in ECO on an older start) and 7 and 2 on the reduced CI pair.
  The scratch session held neighbours as special wires without a shape type,
  and the router then drew every held box half a width longer at both ends,
  so it checked the wrong corners. With the shape type set (88e3982) the
  reduced pair has no new routing marker, and `first_stage_halving` and
  `twiddle_saturation` at full size have none either.
- `conjugate_output` adds a register on `clk_io`. The engine first found no
  block net for its RESETN pin, because it kept one net per AIG node and that
  one had the other phase. Then it found no spare flop, because a spare's
  tied SETN pin (the flop's clear) was taken as its reset. Then the mapped
  flop failed its proof at reset, since the storage phase assumed a clear.
  All three were fixed in 9850a87, and the register went onto an io spare
  flop (77 cells).
- `channel_tag_order` crashed the global router in the scratch session
  (`initBlockedIntervals`, signal 11) on a window that cut an SRAM. The
  scratch die now grows to hold every kept cell and obstruction (90761d3),
  and the same scratch routes with 0 violations.
- `twiddle_saturation`'s apply peaked at 18 GB in the check of the spliced
  layout. The check's copy now also drops special wiring away from the routed
  nets and shrinks its die (14ce0a8). `reorder_address_swap` then peaked at
  8.4 GB.
- `reorder_address_swap` left 8 new EOL keep-out markers on M2, all on two
  spare tie nets that apply had trimmed: the stub left where the via to a
  taken spare's input was removed breaks the end-of-line rule. apply now
  routes such a trimmed net again whole when the check names it (af6d576).
  The same list on the same start then left no violation in apply's check.
- `delay_bank_swap` (452 differing key points, 316 of them SRAM pins) kept
  the engine busy for 58 minutes without a result on a loaded machine, and we
  stopped it. The engine's budget at full size is 5 minutes.
- With up to eight ECOs and their signoff runs side by side, memory ran out
  twice, with a 24 GB swap file added by hand. The kernel killed
  round_half_even's check of the spliced window (17 GB resident, 23 GB at
  its peak), and we stopped the replays of conjugate_output,
  channel_tag_order and first_stage_halving and the route of
  twiddle_enable_polarity to keep fifo_almost_full's check (29 GB) alive.
  apply now checks only around the pins that trimmed nets lost, and goes on
  when that check cannot finish (0009a35). The heavy steps of a full-size ECO
  wait for 14 GB of free memory (d5f06c2), which does not cover a process
  that grows after its step started.

## Not checked

- round_half_even and twiddle_enable_polarity were stopped in their remap
  rounds, so neither final layout is judged. round_half_even's first apply
  met every scene but slow func, where 12 SRAM data inputs missed setup by up
  to 124 ps. twiddle_enable_polarity's first apply broke timing badly: 3,226
  failing setup endpoints at slow func (WNS -1319 ps) and 2,968 at slow io,
  with its 152 cells on 102 spares. The cause was not analysed.
- fifo_almost_full's first apply left 685 failing setup endpoints at slow
  func (WNS -226 ps, the butterflies' output registers among them). Its
  4,148 targets span the pipeline, and the cause of the timing loss was not
  analysed. Its remap round was stopped, so no final layout was judged.
- twiddle_enable_polarity's apply spent most of its time in the check around
  trimmed pins: its 102 spares left several hundred lost-pin windows, each
  checked by its own checker call.
- conjugate_output's final layout fails timing (16 new failing endpoints at
  SS, WNS -436 ps on `out_im`), slew at 24 pins, and one short between a
  patch net and a spare's tie net on M2. Its baseline did not fit (12,025
  copied cells failed detailed placement), so its cell bar is not judged.
- twiddle_saturation and frame_valid_off_by_one pass every bar but the hold
  WNS at TT in the func mode, whose band is 0.0 ps. They moved it by 0.007 ps
  and 0.1 ps.
- first_stage_halving (0 cells, 17 operations that retie and move pins)
  passes every bar but the cell bar, whose baseline never finished: it
  stopped on a macro pin in the first run and was killed after 127 minutes
  in the second. Its key-point list (2,575) is inflated, see the README's
  known issues.
- The cell bar is met by 4 of 10 (channel_tag_order, reorder_address_swap,
  twiddle_saturation, frame_valid_off_by_one), against 8 needed.
- No combined ECO of the ten changes was run.
