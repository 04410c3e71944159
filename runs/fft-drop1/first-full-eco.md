# First full-size ECO on the FFT block

We ran one change of the first drop, `twiddle_saturation` (the twiddle products
clip symmetrically), through `scripts/eco/block_eco` on the full FFT block, to
time every step end to end and to see which bars hold at full size. It is also
one of the two CI changes, so the same change runs on the reduced block in CI.

| item | value |
|---|---|
| tools | commit acfb488, engine built from it |
| start | `fft-full-3850f18a8c10` (about 43,400 cells after synthesis, core period 1400 ps) |
| change | `tests/cases/fft/changes/twiddle_saturation.patch` as committed in 263cc68 |
| revised netlist | ORFS synthesis of the patched RTL with the block's settings |
| cores | 5 (`taskset`), 4 threads for apply, shared with the flow runs of other work |

The start was built with the flow files of acfb488, so we ran from a checkout
of that commit. Commit 23a29ca later moved the full core period to 1450 ps, and
a start built with it would not match the synthesis settings of acfb488.

## Steps

| step | wall time | peak memory |
|---|---|---|
| synthesis of the patched RTL | 3.4 min | 0.8 GB |
| export | 2.3 min | 1.5 GB |
| engine | 46 s | 1.0 GB |
| apply | 30.7 min | 32.5 GB |
| route (two rounds, scratch process) | 28.2 min | 10.3 GB |
| extraction (apply process) | 27 s | 32.5 GB |
| timing of six scenes | 81 s | 1.4 GB |
| replay (second apply) | killed after 31.7 min | 33.2 GB |
| signoff of the start | 8.3 min | 8.0 GB |
| signoff of the patched layout | 11.9 min | 8.5 GB |
| baseline | stopped after 69 min | 1.2 GB |

The engine found six targets, the output registers of the three twiddle
multipliers (stages 1, 3 and 5), paired 4,478 registers and mapped the patch to
66 cells (18 spares, 48 new). No endpoint failed after the first apply, so no
remap round ran. The ECO took 73 minutes of wall time until its record.

## Bars

| bar | result | detail |
|---|---|---|
| equal to the revision | PASS | signoff equiv |
| frozen, placement | PASS | placement, clock tree, pins and outline kept |
| clock and dont-touch wires | PASS | wires and vias as at the start |
| new failing endpoints | PASS | none in any of the six scenes |
| electrical | PASS | no new slew, capacitance or fanout violation |
| routing opens, shorts | PASS | 0 against 0 |
| DRC | FAIL | 29 new router markers, Corner Spacing on M2 |
| WNS, TNS | FAIL | no noise band was measured for this start |
| cells | FAIL | not judged: the baseline did not finish |
| replay | FAIL | the second apply was killed by the kernel's OOM killer |
| synthesis check | FAIL | a fault of the check, see below |
| change list | PASS | 473 operations, nothing unmapped |

signoff figures of the start and of the patched layout:

```
start:   setup_slack_ns=-0.037038 hold_slack_ns=-0.007934 wire_length_um=2.1162e+05
patched: setup_slack_ns=-0.037583 hold_slack_ns=-0.007858 wire_length_um=2.1262e+05
```

## What failed and why

The apply process itself grows from 0.9 GB to 33 GB in the eight minutes after
the second route round returns, before it reports the patch routed and
spliced. That is where it checks the spliced layout with the router's checker.
The first apply survived at 32.5 GB. The replay hit the same peak while other
work on the machine held memory too, and the kernel killed it:

```
Out of memory: Killed process 2126 (openroad.bin) total-vm:33464112kB, anon-rss:33222288kB
```

The plan budgets 10 GB an ECO with three side by side. At 33 GB one ECO at a
time is the most that this machine holds, so `make fft-drop1` cannot run three
side by side until the check works on the patch's windows alone.

The router's checker still found 34 violations on patch wires after the second
round (`violations.txt`), and signoff counted 29 new Corner Spacing markers on
M2 against the start. Commit 8b1e43c changed the patch routing after acfb488
and has not yet been run at full size.

The baseline's key-point comparison had proved 1,231 of about 20,000 key
points after 65 minutes, so it would have needed about 15 hours, and a second
comparison of the same size proves the result. We stopped it, and the cell bar
could not be judged. The baseline script now stops each Yosys run after 20
minutes and leaves the proof undecided, which at this size still leaves the
cell bar unjudged.

The synthesis check failed although the block's RTL synthesises to exactly the
start's logic. The two netlists differ only in the source attributes, which
carry the path of the checkout (`/tmp/...` against `/work/main/...`).
Commit 7ba76f9 compares them without those attributes, and with it the same
two netlists compare equal.

No noise band exists for this start, because the flow moved on to the 1450 ps
period before its reroutes were measured, so WNS and TNS were not judged. The
start itself misses setup by 37 ps at this period, which is why the period
was raised.

## Not checked

The cell bar, the replay bar and the noise band are open for this change at
full size. The next full-size run is on the 1450 ps start, once its noise
band exists, with the apply of the current commit.
