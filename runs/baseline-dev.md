# Baseline script on a reduced FFT and on gcd

The baseline script (`scripts/baseline/baseline`) was brought up on two starts
before the change set of the FFT existed, each with a revision made for the
purpose:

- gcd on ASAP7 (ORFS's design, our own flow settings at 30% utilisation), with
  the RTL comparator `<` changed to `<=` and resynthesised with the same flow,
  once with DFFHQ flops and once with DFFHQN flops in the revision.
- A reduced FFT build of an earlier flow configuration (5,400 cells, two
  fakeram7 macros, DFFASRHQN flops), with one NOR2 gate of its synthesised
  netlist swapped for an OR2, which changes one input FIFO bit.

| start | revision | key points | cone cells (buffers) | repair cells | total | proof | time |
|---|---|---|---|---|---|---|---|
| gcd | `<=`, DFFHQ | 18 | 244 (12) | 12 | 256 | equal | 23 s |
| gcd | `<=`, DFFHQN | 18 | 334 (15) | 9 | 343 | equal | 20 s |
| reduced FFT | NOR2 to OR2 | 1 | 19 (5) | 0 | 19 | equal | 130 s |

Each proof compares the baseline's netlist with the revision at every key
point; the same comparison against the start's own netlist was seen to fail
(18 and 1 key points differ). The gcd revision of the other flop phase finds
the same 18 key points, and its cone grows by the inverters that read the
start's registers in the other phase.

## What failed and what changed

- Key-point comparison ran past 30 minutes on the reduced FFT, although the
  two netlists differ in one gate: each SAT proof held both copies of a
  multiplier. Gates of both sides with the same function of the same signals
  are now merged first, and the comparison takes 47 s.
- That merge also merged the comparisons of sinks fed by one net. On a Viterbi
  change (reduced, from the change scripts' netlists) it reported one SRAM
  bank's 16 data pins where four banks differ (64, as the change scripts'
  own check finds). The comparisons are now kept apart, and a unit test with
  two registers on one net covers it.
- The change scripts' netlists name flops `_123_`. Such registers are now
  named after the net on their output, and both Viterbi netlists then pair
  every register.
- On the reduced FFT, hold repair stopped with RSZ-3009: 236 endpoints miss
  the flow's 20 ps hold margin at placement estimates, and all of them lie
  behind nets that the script holds so that only the change is repaired. The
  stop is now recorded in the baseline's line, and its repair count is a
  lower bound.

The key-point comparison alone was also run on the full Viterbi decoder's
netlists of the change acs_saturation (about 22,000 cells, from the change
scripts): 4,831 sinks compared and 256 found different in 64 s, the same 256
that the change scripts' own check reports.

## Not yet run

No baseline of the FFT's own changes: they and the current reduced and full
starts did not exist yet. The time on the full block is unknown; the
key-point comparison is the step to watch.
