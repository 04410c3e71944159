# Patch routing at full size

One apply of the first-drop `round_half_even` list (831 operations, 263
routed nets) on the 65.5% FFT start (fft-full-3ee60e8995df) took 22 minutes
and a 10 GB router child, and `twiddle_enable_polarity` had taken 33 minutes
and 16 GB. We profiled the old apply, tried four ways of windowing the route,
and kept the last. Every run below used the block file and final change list
of the fifth pass (build-p5), `scripts/eco/apply` from a copy of the tree at
the commit named, `/usr/bin/time -v` and a sampler of the process tree every
2 s. Other full-size runs shared the machine throughout, so wall times move
by 15% between runs of the same code, and the router's CPU time by as much.

## Where the time goes

With the old code (1391ba2) the route was 1,208 of the 1,315 s, in two
router children of the whole die:

| step | seconds | largest process |
|---|---|---|
| validation, edits, refill | 16 | 1.3 GB |
| round 1: 203 nets, one window of 133 x 133 um | 565 | 9.8 GB |
| round 2: 211 nets (11 violations released 8 nets), the whole die again | 519 | 9.6 GB |
| stub checks and 2 trimmed nets rerouted | 108 | 1.5 GB |
| extraction, two corners | 24 | |
| timing, four scenes side by side | 63 | 1.4 GB each |

Inside a router child, pin access took 81 s, the first iteration 200 s and the
second 256 s (694 violations to mend), and the rest about a minute. The router
used 25 min of CPU for the second round. We then timed single children on the
unrouted layout:

- One die-spanning net alone over the whole die took 105 s and 3.9 GB, since
  the first iteration loads every gcell of the die (about 0.1 s of CPU each)
  whether or not a net crosses it.
- Taking away every cell and wire more than 3 um from the nets' guides
  (60% of the die kept) left the first iteration at 3:04 against 3:20, so the
  cost follows the die, not what is in it.
- The memory grows by about 30 MB for every net routed (1.7 GB to 8.8 GB during
  the first iteration with 203 nets, 0.9 GB to 2.3 GB with 40), and
  `MALLOC_ARENA_MAX=2` changed nothing (2.95 GB against 2.9 GB).

A gcell that two windows share is loaded by both routers, so cutting a dense
patch into windows costs router time, and only the memory falls.

## What was tried

| commit | windows | route s | wall | largest process | whole tree | router CPU |
|---|---|---|---|---|---|---|
| 1391ba2 | merged while they overlap (one of the die) | 1,208 | 22:03 | 10.0 GB | 10.6 GB | 25 min in round 2 (round 1 not kept) |
| 1391ba2 again, load average 0.5 to 4 | the same | 1,272 | 23:05 | 10.0 GB | 10.6 GB | 57 min (28 and 28 in the two rounds) |
| 86779ca | each net's own, merged up to 50 um, overlaps checked afterwards | stopped | | 3.9 GB | 8.8 GB | 66 min in round 1 |
| 36e65f4 | cut above 40 nets, crossing nets after both sides | stopped | | 4.6 GB | 8.8 GB | 60 min in round 1 |
| before 9de7799 | cut above 150 nets, crossing nets first, halves side by side | 1,146 | 21:12 | 7.2 GB | 14.1 GB | 48 min |
| 9de7799 | the same, halves in turn with all four threads | 1,152 | 20:59 | 7.6 GB | 8.3 GB | 49 min |
| ffcffce | the same, with the release fix below | 1,311 | 23:52 | 7.6 GB | 8.3 GB | 56 min |
| ffcffce without the cut, load average 2 to 4 | one window of the die, only the nets at violations routed again | 978 | 18:04 | 13.4 GB | 14.0 GB | 42 min (37 in round 1) |

The 86779ca run spent 1,211 s in its first round: 31 windows, 17 of them a
single long net that paid for every gcell of its own window, and the check of
the 81 places where windows overlapped ran for over ten minutes on false
markers, so it was stopped. The 36e65f4 run spent 1,349 s in its first round
and left violations in five of eleven windows, mostly in the later stages,
whose router could not move the patch wires that earlier stages had fixed.
The 9de7799 and ffcffce runs wrote the same database, DEF and timing byte for
byte, two hours apart. Without the cut (the limit of 150 nets raised in a copy
of the tree) the whole-die router of the first round took 10:05 and 13.1 GB,
more than the old code's 7:43 and 9.7 GB for the same nets on a similar load,
and the second round routed only 12 nets. That apply was the fastest, 18:04,
but the largest, so the cut stays.

The kept version plans each net's window (5 um past its pins), merges those
that come within 1 um, and cuts a merged window over 40 um with more than 150
nets at the median. On `round_half_even` that gives 9 crossing nets in one
94 x 105 um window (179 s, 5.3 GB), then the two halves of 98 and 96 nets in
turn (376 s at 6.7 GB and 282 s at 7.4 GB). Only the 7 nets at the 14
violations left, with the 8 signal nets released beside them, went to the
second round (165 s), where before every net was routed again.

| figure | 1391ba2 | 9de7799 |
|---|---|---|
| wall time of the apply | 22:03 | 20:59 |
| route | 1,208 s | 1,152 s |
| second round | 519 s, 211 nets | 165 s, 15 nets |
| largest process | 10.0 GB | 7.6 GB |
| whole process tree | 10.6 GB | 8.3 GB |
| routed.txt, violations.txt | 263, empty | 263, empty |
| signoff routing, placement | pass (fifth pass's judge, same list) | pass |
| signoff router violations, opens, shorts | 0, 0, 0 | 0, 0, 0 |
| signal wire length, vias | 206,969.9 um, 473,089 | 206,967.4 um, 473,167 |
| clock and dont-touch wiring | equal (fifth pass) | equal (506 nets, 504 of them clock) |

The signoff run was `signoff run signoff/fft_eco.toml --only
routing,placement` with the start, the patched database and the revised
netlist of the fifth pass, and took 2:53 and 7.3 GB.

## conjugate_output

The first apply of `conjugate_output` (907 operations, 183 patch nets) with
the new code failed in its third round: a patch net of the first stage
shorted a net that the halves routed, and it was never released, because the
nets to release were taken as the tail of a sorted list rather than the new
names. With that fixed (ffcffce) it routed in three rounds, with 37 violations
after the first, which released 74 signal nets, and one after the second.

| figure | fifth pass (old code) | ffcffce |
|---|---|---|
| wall time of the apply | 27:21 | 22:20 |
| largest process | 6.4 GB | 7.6 GB |
| whole process tree | not recorded | 8.3 GB |
| router CPU | not recorded | 44 min |
| routed.txt, violations.txt | 214, empty | 261, empty |
| signoff routing, placement | pass | pass, 0 violations, opens and shorts |
| signal wire length, vias | 206,341.3 um, 473,703 | 206,356.6 um, 473,946 |
| clock and dont-touch wiring | equal | equal |

## A spacing record at full size

We added `spacing P13 eco_P13_b_1` to the `round_half_even` list (a four-pin
patch net of 43 x 35 um) and applied it with 9de7799. The net was routed in
the first half under `eco_apart`, and only that net gained a rule (the 20
clock nets had theirs from the flow). Measured on the patched database by
`tests/tcl/spacing_gaps.tcl` without its checker step, every segment that
carries the rule keeps twice the layer's spacing, where the same net without
the record comes to the minimum:

| layer | spacing | least gap with the record | least gap without |
|---|---|---|---|
| M2 | 18 nm | 63 nm (27 nm on the three tapered pin segments) | 18 nm |
| M3 | 18 nm | 54 nm | 18 nm |
| M4 | 24 nm | 72 nm | 72 nm |
| M5 | 24 nm | 72 nm | 72 nm |
| M6 | 32 nm | 96 nm | 32 nm |

Signoff's routing and placement checks passed on it (0 router violations,
opens and shorts, 206,967.0 um and 473,166 vias), with the note that nets
with a rule are held to the LEF's spacing, and the clock wiring equalled the
start's. The apply took 24:24, and its largest child 9.0 GB, against 20:59
and 7.6 GB without the record. The half that held the ruled net took 8.8 GB
and 24 min of router CPU against 6.7 GB and 19 min, so one ruled net costs
its whole window.

## Not met and not checked

- The aim of 15 minutes was not met. The router used 49 to 56 min of CPU for
  `round_half_even`, about the 57 min of the old code's two whole-die
  rounds: the cut adds in the first round what the local second round saves.
  The gain is the memory. None of the new code's runs had a quiet machine
  (load averages of 2 to 29 on 15 cores).
- A dense patch still routes fastest as one window of the die. Cutting at 150
  nets trades some router time for memory, and a window can still hold more
  than 150 nets when no cut along either side separates them.
- The halves' routers treat the first stage's wires as fixed, so they leave
  more violations than one whole-die router (37 against 22 on
  `conjugate_output`), and more start nets are released and routed again
  (47 more in its routed.txt), which moves more of the start's wiring.
- A window that holds a net with the rule can pass 8 GB (9.0 GB above).
- `twiddle_enable_polarity` (713 nets) and `twiddle_saturation` were not run
  with the new code, and neither was the replay bar or timing against the
  band for any of these layouts.

## Predicted and measured peaks

The planner now predicts each session's peak as 1.3 GB, plus 3.7 GB for the
whole die in proportion to the window's gcells, plus 30 MB a net, and keeps
every session and every group of sessions run side by side within 8 GB
(tool chapter, Patch routing). We set that prediction beside the router's
own peak (the largest `peak` of its DRT-0267 lines) in every child of the
ffcffce runs above. No apply was run for this.

| apply | window (um) | nets | predicted GB | measured GB |
|---|---|---|---|---|
| round_half_even | 94 x 106 | 9 | 3.7 | 5.3 |
| round_half_even | 77 x 131 | 98 | 6.4 | 6.9 |
| round_half_even | 41 x 132 | 96 | 5.3 | 7.4 |
| round_half_even | 38 x 126 | 13 | 2.7 | 2.6 |
| round_half_even | 19 x 14 | 2 | 1.4 | 1.5 |
| round_half_even | 20 x 24 | 1 | 1.4 | 1.4 |
| round_half_even | 11 x 11 | 1 | 1.4 | 1.2 |
| round_half_even, no cut | 132 x 132 | 203 | 11.1 | 13.1 |
| conjugate_output | 45 x 101 | 151 | 6.8 | 4.1 |
| conjugate_output | 18 x 11 | 24 | 2.1 | 3.0 |
| conjugate_output | 63 x 119 | 8 | 3.1 | 7.4 |
| conjugate_output | 62 x 34 | 97 | 4.7 | 4.4 |
| conjugate_output | 52 x 46 | 2 | 1.9 | 2.2 |
| conjugate_output | 16 x 14 | 2 | 1.4 | 1.8 |

The prediction misses by 2.7 GB one way and 4.3 GB the other. The worst
miss is the 8-net window of conjugate_output, which stayed near 4.1 GB
until the router's sixth iteration (stubborn tiles) and then reached 7.4 GB.
Fitting the same three parts to these windows by least squares gives
1.34 GB, 8.4 GB for the die and 15 MB a net, and still leaves misses of
2.3 GB, so the form of the model, not only its figures, is rough. The
figures of the tool chapter stay those of the old whole-die router until
an apply is measured with the new planner.

With the new planner, the windows of both ECOs were planned again from
their patched databases, with the nets that each round routed (the
children's net lists kept beside the runs). Every round's plan, two of
round_half_even and three of conjugate_output, equals the old planner's,
stage by stage, and so does the grouping of each stage's sessions: no
window of either ECO is predicted over 8 GB, and the halves of
round_half_even still run in turn.
