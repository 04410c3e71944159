# conjugate_output with the tap fix on patch paths

A run of `make eco BLOCK=fft SIZE=full CHANGE=conjugate_output` with the code
of commit 824d661, after the release pass, on the release start
(fft-full-3ee60e8995df) and its band. It started at 16:03 UTC on
2026-12-23 beside the release pass's delay_bank_swap and combined ECO and a
CI run, and took 104.7 minutes. It is the fourth attempt at this change's
timing and is not part of the release pass.

## Cause it aimed at

The traces of the release run (its rounds 1 and 2) showed the `out_im` paths
running from the output FIFO's read mux through `net4559`, whose start driver
`_43543_` (AO21x1, R flavour) lost its one start load to the patch and took
eleven patch loads instead. Its output slew went from 35 ps to 165 ps and
its arrival rose by 46 to 59 ps. The loop put each endpoint down to the last
patch cell on the path, so it never buffered that net; the tap fix only ran on
paths without a patch cell. Commit 824d661 also buffers a tapped net on a
setup path through patch cells when the patch's loads on it outnumber the
start's own loads. Commit 17fce39, in the same run, keeps the round with the
fewest failing checks.

## Result

| figure | release pass (985bb10) | this run (824d661) |
|---|---|---|
| rounds, kept | 2, round 1 | 3 (the fourth repeated round 3's list), round 3 |
| setup WNS at SS, both modes | -93.4 ps, 15 ports | -63.1 ps, 11 ports |
| setup TNS at SS | -898 ps | -489 ps |
| setup WNS at FF (func), start 305 ps | 209.5 ps | 222.0 ps |
| setup WNS at TT (func), start 243.5 ps | 103.0 ps | 121.2 ps |
| io-mode hold at FF | -25.0 ps on a spare register | 8.0 ps, passes |
| new router markers (signoff) | 0 | 2 shorts on M2 |
| cells / baseline | 140 / 647 | 160 / 647 |
| bars failed | 20 of 62 | 12 of 62 |

Round 2 reported 17 `tap_buffer` fixes (the start nets `net4546` to
`net4561` ahead of the `out_im` bits, and `_09248_`), 74 faster cells and 18 nearer sites, and gained 14 ps by score.
The kept layout still misses by 63 ps. On the worst path (`out_im[9]`) the
patch spends 375 ps from the start net to the port: the tap buffer 24 ps,
two OR4x1 cells 61 and 40 ps, an OR3x2 that drives ten loads (22.4 fF, 71 ps,
121 ps of slew) and a NAND3x2 after it at 130 ps. The OR prefix of the
negation is built as a chain with a wide node, and no fix of the loop splits
a patch net that is within its slew limit.

Signoff's routing check found two shorts on M2 between patch nets and start
nets:

```
Short/M2: _09082_ and eco_P1_n_107 at 78.288 4.131 um
Short/M2: _32307_ and eco_P1_n_118 at 65.457 3.051 um
```

apply's route of the kept round ran six windows. The first left 54
violations and two later ones 4 and 1, the last one ended clean, and
violations.txt stayed empty, because after the windows apply checks the
spliced layout only around trimmed pins. How the two shorts got past the
windows' own checks was not traced. The release pass's ten ECOs showed no new
router marker.

Steps (from the record): apply 21.9 minutes at 4.5 GB for the kept round,
the loop's two other rounds 40.1 minutes together, replay 25.1 minutes,
signoff 9.1 minutes at 8.1 GB.
