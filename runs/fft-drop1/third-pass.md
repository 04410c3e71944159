# FFT first drop at full size: third pass

The ten changes of the first drop ran through `scripts/eco/block_eco` on the
full FFT start `fft-full-d9f0afadf2da` (1450 ps core clock, flow files of
commit 23a29ca), whose noise band is at most 2.3 ps (runs/fft-block). Each
ECO synthesises the patched RTL with the block's settings, exports the start,
runs the engine and apply (with the remap round when the first apply adds a
failing endpoint, and from commit 388542e also when an endpoint falls below
the start's WNS), applies the final list once more in a fresh process for the
replay bar, runs the baseline beside it, and is judged by signoff in its own
process against the start. The third pass's `summary.md` (as of commit 2e0dfb6), written by
`scripts/eco/drop_summary`, has every bar, every miss and the run times.

This is the third pass. It reran the five ECOs that missed bars in the second
pass (second-pass.md). channel_tag_order, first_stage_halving,
reorder_address_swap and fifo_almost_full keep their second-pass rows
(commit 1925ba6). twiddle_enable_polarity, which passed every bar on
f663306 (second-pass.md), ran again on a456073 and now fails.

## Verdicts

| change | verdict | equal | endpoints | WNS, TNS | DRC, routing | electrical | placement, frozen | clock wires | change list | replay | steps | cells / baseline | commit | run |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| round_half_even | FAIL | PASS | FAIL (1) | FAIL (4) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 73 / 4488 PASS | a0e1a252ad4f | 2026-12-22 06:06 UTC |
| first_stage_halving | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 0 / 955 PASS | 1925ba6ff23e | 2026-12-21 21:07 UTC |
| twiddle_enable_polarity | FAIL | PASS | FAIL (1) | FAIL (2) | PASS | FAIL (6) | PASS | PASS | PASS | PASS | PASS | 2 / 19391 PASS | a456073e8290 | 2026-12-22 05:25 UTC |
| conjugate_output | FAIL | PASS | FAIL (5) | FAIL (16) | PASS | FAIL (3) | PASS | PASS | PASS | PASS | PASS | 150 / 644 PASS | 3fbb398fd1ad | 2026-12-22 03:16 UTC |
| twiddle_saturation | FAIL | PASS | PASS | FAIL (3) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 67 / 198 PASS | a456073e8290 | 2026-12-22 06:35 UTC |
| channel_tag_order | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 0 / 198 PASS | 1925ba6ff23e | 2026-12-21 21:07 UTC |
| fifo_almost_full | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 48 / 35270 PASS | 1925ba6ff23e-dirty | 2026-12-21 22:12 UTC |
| reorder_address_swap | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 3 / 93 PASS | 1925ba6ff23e | 2026-12-21 21:07 UTC |
| delay_bank_swap | FAIL | PASS | PASS | FAIL (1) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 22 / 4711 PASS | 388542e387ab | 2026-12-22 06:35 UTC |
| frame_valid_off_by_one | FAIL | PASS | PASS | FAIL (1) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | 27 / 82 PASS | a456073e8290 | 2026-12-22 05:25 UTC |

The cell bar is met by all ten. Four ECOs pass every bar, and the drop fails
because six miss at least one other bar:

- twiddle_enable_polarity (a456073) leaves 269 new slew violations on the
  moved enable pins and one setup endpoint failing by 1.9 ps (SS WNS
  -10.2 ps), with 2 timing cells; on f663306 it passed every bar with 44.

- frame_valid_off_by_one misses only the func-mode hold WNS at TT (0.0310 ns
  against 0.0311 ns, band 0.0).
- twiddle_saturation misses that (by 0.02 ps) and the setup WNS and TNS at
  SS in the func mode, where the start's own failing endpoint went from
  -0.5 ps to -0.8 ps (band 0.3 ps).
- delay_bank_swap misses only the func-mode hold WNS at TT (30.93 ps against
  31.11 ps, band 0.0), with 22 cells against the baseline's 4,711.

All three TT misses are the same path, from
`u_core.g_stage[4].u_butterfly.u_delay.g_shift.chain[52]` to `out_data[20]`
of that delay, which has no patch cell on it (item on the cause below).
- round_half_even misses setup at 6 SRAM data inputs and one butterfly
  register (WNS -70 ps at SS) and the hold WNS at FF and TT.
- conjugate_output misses setup on `out_im` (WNS -371 ps at SS), hold on the
  io spare flop that holds the new configuration bit (-4.9 ps at FF), two
  slew limits on patch cells and one output port without its buffer.

## Runs that decided something

- delay_bank_swap swaps the roles of two identical SRAM banks. With macros
  paired by name, the fix is each macro's control pins moved to the other
  bank's nets, which the search found in its first rounds, and every bit of
  the read select inverted. The select reaches the 32 bits through a buffer
  tree, and in two of the four delays each bit reads it in both phases. No
  single net carries it, so every plain point failed and the search ended in
  copies of about 22,000 cells. The leaves of a net's repeater tree are now
  one point, a leaf behind an odd number of inverters reads its complement,
  and a leaf that needs the other phase takes it from another input of its
  own cell (a4441fe). The search then ends in 4 rounds with 6 logic cells and
  every key point proved. The first run (a4441fe) left 51 setup endpoints
  failing at SS (-46.7 ps): the 51 flipped leaves of stage 3 hung on a weak
  inverter through two-drive buffers. Timing cells are now sized for the
  load they take (3fbb398, 8110dcb). The run on 3fbb398 had no new failing
  endpoint and 19 cells against the baseline's 4,711, and missed only the
  hold WNS at FF (2.4 ps against 15.1 ps at the start) and at TT (25.2 ps
  against 31.1 ps). Hold mending now aims at the start's hold WNS of the
  scene instead of zero (4b1abea); on a456073 the FF hold WNS came to 6.8 ps,
  set by a macro's `we_in` whose estimate had been 20 ps, and since no
  endpoint failed the remap round was skipped. It is now also taken for an
  endpoint below the start's WNS (388542e), and the run on that commit took
  it for 7 such endpoints, added 4 hold cells and brought the FF hold WNS to
  14.9 ps, inside the band. It passes 61 of 62 bars with 22 cells and misses
  only the TT hold WNS (30.9 ps against 31.1 ps).
- conjugate_output negates the imaginary output after the output FIFO, on a
  path from the FIFO's memory to the port with 0.56 ns of budget, and the
  revision's own synthesis gives the negation as a ripple chain of about 14
  levels. A patch short of the setup margin is now mapped again from a
  balanced AIG (a0e1a25), which turns the chain into a prefix network. The
  engine's estimate went from -710 ps (79 cells) to -498 ps (147 cells), and
  the run on 3fbb398 measured -371 ps at SS with 150 cells against 644. It
  also left two slew violations on patch cells, a hold miss on the io spare
  flop that holds the new configuration bit (-4.9 ps at FF) and one output
  port without its buffer. The stock flow does no better on the revision:
  the revised RTL taken through the block's own flow from synthesis missed
  setup on `out_im` after its repair steps, -15.3 ps after clock tree
  synthesis and -29.0 ps after global routing (20 endpoints). That run was
  stopped in detailed routing to free the machine; by the rule of the
  specification a failed stock run excuses no endpoint.
- round_half_even on a0e1a25 left 7 failing setup endpoints after its first
  apply (-70 ps at SS, stage-2 SRAM data inputs and one butterfly register,
  against -123 ps in the second pass), and its remap gave the same list.
- twiddle_saturation and frame_valid_off_by_one missed only the func-mode
  hold WNS at TT in the second pass, whose noise band is 0.0 ps. Comparing
  the start's SPEF with the patched one traced it. In frame_valid_off_by_one
  `clknet_2_2_0_core_clock` lost 0.45 fF of coupling to `_00446_`, an
  existing net that the patch tapped and that apply routed again whole, and
  the launch clock of the worst TT hold path arrived 0.1 ps earlier. New
  patch nets, tie nets routed again and long tapped nets changed the
  capacitance of 20 to 80 clock nets in the two ECOs. A tapped net then kept
  its wiring with only a branch routed, and patch wiring kept out of the
  extractor's reach of clock wires (dcf553e to 1870e35). On the reduced
  frame_valid_off_by_one the clock nets whose capacitance changed went from
  10 (largest 0.199 fF) to 4 (0.025 fF); on the reduced twiddle_saturation
  the keep-out routing failed and the fallback routed as before. At full
  size frame_valid_off_by_one's change list, which the earlier routing had
  applied, left one violation after every fallback round, so the routing was
  restored (a456073). On a456073 frame_valid_off_by_one again misses only
  the TT hold WNS (0.0310 ns against 0.0311 ns). twiddle_saturation on a456073 misses that and its setup WNS at SS by
  0.3 ps; its first replay read a SPEF cut short when the machine's disk
  filled, and the replay was run again.

- twiddle_enable_polarity ran again on a456073, where timing cells are sized
  for their load. The 342 enable pins that move onto the existing inverted
  enable then hang on 2 BUFx12f buffers, where f663306 spread them over 44
  smaller ones, and its final apply left
  `u_core.g_stage[1].g_twiddle.u_twiddle.acc_re[31]` failing setup by 1.9 ps
  and the func-mode WNS at SS at -10.2 ps, and signoff finds 269 new slew
  violations on the moved pins. The remap round gave the same two cells. So the sizing that closed delay_bank_swap's select tree costs this
  change its pass; the load a sized buffer may take should be bounded by the
  delay it adds, and that was not built.

## How the runs went

The ECOs ran from clones of the commit they name, four to six side by side
with CI rehearsals and other work, between 02:33 and 07:15 UTC, so the times
are those of a loaded machine.

| change | cells | baseline | apply | remap | commit |
|---|---|---|---|---|---|
| delay_bank_swap | 22 (6 logic, 16 timing) | 4,711 | 13 + 10 min, 5.6 GB | 7 endpoints below the start's WNS after the first apply, none after the final | 388542e |
| frame_valid_off_by_one | 27 | 82 | 16 min, 7.2 GB | not needed | a456073 |
| twiddle_saturation | 67 | 198 | 35 min, 10.5 GB | not needed | a456073 |
| conjugate_output | 150 | 644 | 48 + 28 min, 7.1 GB | 36 new failing endpoints after the first apply, 33 after the final | 3fbb398 |
| round_half_even | 73 | 4,488 | 51 + 51 min, 8.3 GB | 7 after the first apply, 6 after the final | a0e1a25 |

Each ECO's patch also ran through the final engine alone on the same
snapshot. channel_tag_order, first_stage_halving and reorder_address_swap
give the same operations as their second-pass lists. fifo_almost_full gives
48 cells as well, but one timing buffer is now a new BUFx12f sized for its
load where the second pass took a spare BUFx2.

## Not checked

- No combined ECO of the ten changes was run, and the second drop was not
  run.
- The baselines of fifo_almost_full and twiddle_enable_polarity are the
  cones alone; their placement and repair did not finish in 1800 s.
- round_half_even and conjugate_output were not run again on the final
  commit; their rows name the commits they ran on.
