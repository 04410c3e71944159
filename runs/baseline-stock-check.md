# Stock equivalence check for the baseline's key points

The baseline copies the revised fan-in cone of every key point that a stock
equivalence check finds different. Until now its list came from the engine's
own comparison (`eco_engine compare`), because a name-paired Yosys check had
flagged 2,575 key points on the full FFT's first_stage_halving where the
engine finds 96. We ran Yosys's own sequential check on the ten first-drop
changes of the full FFT to see whether it gives the engine's list.

`scripts/baseline/stock_keypoints` reads both synthesised netlists with the
functions of their Liberty cells, keeps the fakeram7 macros as black boxes cut
at their pins, and hides every net name except the ports, the macro pins and
the state of each register. Registers pair by instance name with Yosys's type
suffix removed. The check itself is the stock sequence:

```
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
opt_merge -share_all equiv/c:* equiv/t:$equiv %d
abc -g AND
equiv_simple -seq 2
equiv_status
```

Each key point is proved over two clock cycles, with every other key point
assumed equal, which is the engine's model of shared register values with one
step of reachability added.

## Results

Start `fft-full-synth-d9f0afadf2da` (the start's own synthesis, equal to the
flow's `1_2_yosys.v` apart from source attributes), slow-corner Liberty of the
start's snapshot. Each run used one core, with three runs side by side on the
shared machine. The time includes reading both netlists (about 30 s).

| change | stock | engine | both | wall time | peak memory |
|---|---|---|---|---|---|
| channel_tag_order | 32 | 32 | 32 | 6 min 38 s | 1,245 MiB |
| conjugate_output | 17 | 17 | 17 | 7 min 2 s | 1,243 MiB |
| delay_bank_swap | 452 | 452 | 452 | 8 min 1 s | 1,248 MiB |
| fifo_almost_full | 4,148 | 4,148 | 4,148 | 21 min 23 s | 1,234 MiB |
| first_stage_halving | 96 | 96 | 96 | 6 min 30 s | 1,243 MiB |
| frame_valid_off_by_one | 4 | 4 | 4 | 7 min 38 s | 1,248 MiB |
| reorder_address_swap | 12 | 12 | 12 | 6 min 49 s | 1,249 MiB |
| round_half_even | 40 | 40 | 40 | 6 min 12 s | 1,240 MiB |
| twiddle_enable_polarity | 213 | 213 | 213 | 11 min 42 s | 1,235 MiB |
| twiddle_saturation | 6 | 6 | 6 | 6 min 49 s | 1,247 MiB |

The counts are changed and new key points. On every change the register
pairs are those of the engine, and both key-point files are the same line for
line.

## What failed and what changed

- Pairing by name alone gave 2,571 key points on first_stage_halving (all 96
  and 2,475 more) in 14 min 25 s. The start keeps the output FIFO's Gray
  pointer bit `wr_gray[4]` and the revision keeps the binary bit `wr_binary[4]`
  of the same value, and through the FIFO's ready logic it reaches the enables
  of most registers. Deeper unrolling cannot close it, because the bit holds
  its value while nothing is written (`-seq 5` still failed on a shift-chain
  register), and eqy's induction (default partitioning, `sat` strategy,
  depth 5) left the partitions behind it undecided. A register that is alone
  in its scope on each side is now paired with the other, and the proof then
  confirms the pair. Where a scope has more than one, `--map` pairs them by
  hand.
- On fifo_almost_full the check gave 2,548 key points where the engine gives
  4,148, and on delay_bank_swap it flagged 15 position-counter bits and missed
  23 SRAM address pins and read registers. `equiv_make` feeds every reader of a
  matched net from its `$equiv` cell, so the logic behind an output port or a
  macro pin that is also read inside (the FIFO's `in_ready`, a bank address)
  saw the start's value there. Each output port and macro pin is now driven
  through a buffer of its own, so it is compared as a sink only. A unit test
  with a register behind a changed output port covers it.
- `equiv_induct -seq 4` over the 2,475 extra points of the name-only run,
  with the 96 real differences left out of its set, gave no result in the
  22 minutes that remained of the 40-minute limit.
- Without the ABC sweep, `equiv_simple` decided 3,231 of 5,019 points of
  first_stage_halving in 3 minutes, and its log showed no further point in the
  next 7 minutes, among the outputs of a twiddle multiplier. The run was
  stopped.
- eqy decided 332 of its 5,018 partitions of first_stage_halving in 38 minutes
  on one core (177 proved, 154 undecided, 1 failed). The failure is false: the
  partition takes the odd bank's address pin as its input where the revision
  drives both banks from one net. It was not pursued.
- The Yosys runs of the baseline stop at 20 minutes, which the check of a
  change that reaches thousands of registers exceeds, since each key point
  that differs costs three SAT calls. stock_keypoints allows 40 minutes.

## Not run

The decoder block, the reduced FFT and the second drop were not checked. The
baseline itself still takes its list from the engine; no baseline was placed
with the stock list.
