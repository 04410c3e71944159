# delay_bank_swap and the combined ECO after the release

Both stopped in apply's patch routing in the release pass (release-pass.md),
and their violations were never read. These runs repeat them with fixes to
the routing rounds and with `ECO_KEEP_FAILED=1`, so that a failed apply keeps
its router reports. They started on 2026-12-23 at 21:54 UTC on a new
machine, side by side and not alone, since one session could not hold the
two one after the other.

## Start

The machine had no build folder, so `make fft-full` at commit 0eb5cc7 built
the start again: 48 minutes on 12 threads with nothing beside it, 16.2 GB at
peak, and the same 6_final.odb as before (SHA-256 f4293f79c2f065f0d9e2...),
the third byte-for-byte rebuild. The band of the release pass is committed
under that checksum (tests/cases/fft/bands/f4293f79c2f065f0.tsv) and was not
measured again.

## Routing changes

| commit | change | why |
|---|---|---|
| 886c424 | a violation also sends back the patch nets of the same round that an earlier stage routed and named in it; a net sent back or released gets a window 5 um wider for each earlier return, up to 20 um | the later stage's router held those wires fixed, so the same violation could repeat in every round (review row 24) |
| 6688f51 | each window's router stops after five iterations, before its stubborn-tiles pass | seen in the runs below: that pass took routers from 4-8 GB to 11-14 GB, and ran 34 of one window's 61 minutes to go from 15 markers to 9 |

Runs named run2 use commit 4efbdbc (the first change); run3 uses 6688f51
(both changes, and the shared tap buffer of the closure loop, 464256a).

## The combined ECO (run2)

The engine mapped the ten changes in 654 cells (127 spares, 4 reclaimed, 523
new; 99 of them timing cells) with nothing unmapped, in 11.5 minutes. The
first apply then routed every patch net, where the release pass's had
stopped with 5 violations after three rounds:

| round | nets routed | windows (stages) | violations left | wall time |
|---|---|---|---|---|
| 1 | 1,368 | 21 (6) | 149, releasing 462 signal nets | 67 min |
| 2 | 572 | 8 (4) | 11, releasing 74 | 26 min |
| 3 | 84 | 1 | 2, releasing 10 | 4.5 min |
| 4 | 12 | 1 | 0 | 1.6 min |

The check around trimmed pins then sent 3 trimmed nets to be routed again,
which routed clean. The apply took 106 minutes, and its largest router 14.3
GB, in the stubborn-tiles pass of a round-1 window; that pass took three
windows from 4-8 GB to 11.6-14.0 GB while cutting their markers from 10, 17
and 9 to 7, 7 and 6. Of round 1's 149 markers, 145 were on M2, 106 of them
shorts between a patch net and a start net.

apply's timing of that layout (slow corner unless named):

| mode | setup WNS | setup TNS | failing setup | hold WNS | failing hold |
|---|---|---|---|---|---|
| func | -346.6 ps | -8,223 ps | 147 | -91.4 ps | 2 |
| io | -346.6 ps | -5,394 ps | 16 | -30.0 ps | 1 |
| func, typical | -76.5 ps | -1,121 ps | 17 | -83.5 ps | 2 |
| func, fast | +11.9 ps | 0 | 0 | -78.0 ps | 2 |

250 endpoints entered the closure loop and none was excused. The worst are
the 16 `out_im` ports (-290 to -347 ps at SS, start slack 219 to 256 ps),
where the changed rounding and the negation of conjugate_output now sit on
one path; conjugate_output alone missed by 63 to 93 ps. The stage-0 delay
SRAMs' write data lose up to 87 ps. The hold misses are
`u_out_fifo.rd_sync1[4]`, fed from a spare flop on the core clock through one
patch gate, and the core reset synchroniser's RESETN pins. The loop's second
round (796 cells: faster cells on 13 patches, 12 tap buffers) was applying
at the time of writing, with the code of 4efbdbc like the first (stubborn-
tiles pass included): its first routing round left 192 markers on 1,509 nets
and its second 24.

## Not finished and not checked

- Neither delay_bank_swap run had finished routing when this was written
  (run2 in its third round with 239 nets, run3 in its second), so neither
  has a verdict; both keep their scratch folders.
- The combined ECO's closure loop, its replay and its signoff judge had not
  run to the end, so it has no verdict either.
- The three runs shared the machine with each other, with the combined
  baseline and with a CI rehearsal, so their wall times are not those of a
  quiet machine, and the combined ECO did not run alone as planned.


## The combined baseline

The release pass's combined baseline was not equal to the revision by its
own proof. Its key points showed why: the start's `cfg_scale[0]` (set at
reset, SETN on the reset) and the revision's new `cfg_conjugate` (cleared at
reset) were the only unpaired registers of the top scope, so the lone-
register rule paired them, and the baseline's copied cones read the new
register through a start register that resets to the other value; the proof
then found all 16 `out_im` ports changed and `cfg_conjugate` new. With the
rule held to registers that reset alike (9216d7e, tests in 3a979bb) the
baseline, run alone with that commit's scripts on the same start and revised
netlist, lists `cfg_conjugate` as new and `cfg_scale[0]` as dead and is
equal to the revision: 38,503 cone cells (3,538 buffers), in 83 minutes at
1.3 GB. The legaliser found no legal sites for the copied cones, as for
fifo_almost_full and twiddle_enable_polarity, so the count is the cones alone
and a lower bound, and the combined ECO's 654 cells are 1.7% of it.

## delay_bank_swap (run2 and run3)

Both engines gave the release pass's patch again, 448 cells (25 spares, 423
new) in 16 to 18 minutes, and both applies plan 632 routed nets into seven
windows in five stages. Their first rounds, with times in minutes:

| stage | nets | run2 (4efbdbc) | run3 (6688f51) |
|---|---|---|---|
| 1 | 192, 72 x 60 um | 61, 9 markers left, 8.2 GB | 24, 15 left, 4.7 GB |
| 2 | 207, 52 x 42 um | 73, 92 left (1,426 after its first iteration) | 46, 120 left |
| 3 to 5 | 233 in 5 windows | 13 | 10 |
| round 1 | 632 | 150 markers, 302 signal nets released | 181 markers, 358 released |

The routers read the same inputs and give the same markers up to their fifth
iteration, so the difference is the two last passes. Stage 2's window is the
patch's core, where the first iteration leaves 1,426 markers on 207 nets.
135 of run2's 150 markers were on M2, and every one involved a patch net.
(This record first placed the core at the delay SRAMs' pins; the markers'
positions, read later, put it in the die's centre, see "Where
delay_bank_swap's markers are".)

In round 2 the nets sent back got windows 10 um past their pins, which
merged most of them into one window of 120 x 99 um, nearly the die, with 138
nets (under the 150 that would cut it). That router took 59 minutes in run2
(10 markers left) and 23 minutes in run3 (3 left). The wider windows thus
cost whole-die routers in the second round; the 150-net cut, made for round
1's dense windows, does not part them.

## Third combined attempt (run4, 2026-12-24)

This run used the routing of 6688f51 (routers stopped before their
stubborn-tiles pass) with the step keeping of eco::run, from a clean clone at
da941cc, beside delay_bank_swap, a Viterbi band run and a CI rehearsal. The
engine gave the same 654 cells (127 spares, 4 reclaimed, 523 new) in 12
minutes. apply then stopped with no layout:

| routing round | nets | windows | minutes | markers left |
|---|---|---|---|---|
| 1 | 1,368 | 21 in 6 stages | 44 | 216 |
| 2 | 827 | 12 in 5 stages | 29 | 72 |
| 3 | 406 | 5 in 3 stages | 17 | 28 |
| 4 | 144 | 4 in 2 stages | 8 | 29 |
| 5 | 149 | 3 in 2 stages | 7 | 26 |

```
ECO-ERROR: patch routing still leaves 26 routing violations after 5 rounds
```

The step took 110 minutes at 9.5 GB. Against the second attempt, whose
routers ran their stubborn-tiles pass (149, 11, 2 and 0 markers in 99
minutes at 14.3 GB), the first round was 23 minutes shorter, but the later
rounds kept 26 to 72 markers that moved from net to net rather than falling.
Of round 5's 26 markers, 7 are metal spacing between released start nets
and the stage-0 delay SRAMs, 17 are end-of-line rules between pairs of
released start nets (net13483 and net13484, _32683_ and _32744_ among them),
2 are shorts, and only one names a patch net, so releasing more nets did not
help; only 15 more were released. The
combined baseline, run beside it, is equal again at 38,503 cone cells.

The fix taken into the fourth attempt (487598f) keeps the stopped routers for
the first rounds and, where the round rules would end the routing, goes on
with full routers for up to three rounds while each sends fewer nets back.
The fourth attempt also starts each window's router as soon as threads,
memory and the net cap allow (57fe52e). It was started at 06:09 UTC in
run5, with the baseline carried over by its content hash.

## delay_bank_swap, fourth attempt (run4, 2026-12-24)

The same code as run3 (routers stopped before their stubborn-tiles pass),
from a clean clone at da941cc, resumed once after a restart with its export
and engine run kept. The engine gave the same 448 cells (25 spares, 423 new)
in 17 minutes, and apply routed as run3 did, so its first round is the same
to the marker:

| routing round | nets | windows | minutes | markers left |
|---|---|---|---|---|
| 1 | 632 | 7 in 5 stages | 87 (stage 2: 51) | 181 |
| 2 | 467 | 7 in 5 stages | 100 (stage 1: 27, stage 2: 65) | 122 |

Round 2's windows spanned 120 x 99 um (138 nets) and 101 x 83 um (164 nets),
the wider windows of nets sent back having merged them. Of its 122 markers,
108 are on M2 and 56 name a patch net (55 shorts and 61 end-of-line rules in
all). The run was stopped in round 3 (410 nets) at 07:27 UTC to leave the
machine to the combined ECO's fourth attempt, since an apply that has not
finished is not kept and could not have finished before the session's end.
So delay_bank_swap still has one attempt with a verdict (the release pass)
and three that ran out of time in patch routing.

## Fourth combined attempt (run5, 2026-12-24)

The code of 487598f: the stopped routers of the third attempt, routers of
one stage started as room frees up, and full routers once the stopped ones
stall. It ran from a clean clone with the baseline carried over by its
content hash (kept, equal, 38,503 cone cells) and, from 07:27 UTC, alone
but for CI rehearsals. The engine gave the same 654 cells. apply's routing
repeated the third attempt's five rounds marker for marker (216, 72, 28, 29
and 26), which shows that the new scheduler leaves the routers' results as
they were; its first round took 41 minutes against 44 under other load.
Then:

```
ECO: routing round 6 and later with full detailed routers, since stopped ones left 26 routing violations
ECO: routing 25 nets in round 6: 1 windows in 1 stages, largest predicted 4.5 GB
ECO: round 6 stage 1: 0 of 1 windows clean (565.4 s)
ECO: round 6 left 2 routing violations; releasing 24 more signal nets
ECO: round 7 stage 1: 1 of 1 windows clean (84.6 s)
ECO: WARNING: the router's checker still finds 55 violations on patch wires, see violations.txt
```

Every patch net was routed in seven rounds, and the apply step took 117
minutes at 9.6 GB. The check around trimmed pins that follows still lists
55 violations on patch wires (14 on M2, 25 on M3, 16 on M4), which signoff's
routing check will count unless the loop's later rounds clear them. Timed by
apply, round 1 scores -338.2 ps at SS on the `out_im` ports (248 endpoints
enter the loop, none excused), close to the second attempt's -346.6 ps. The
loop's second engine run and round 1's replay ahead were running when the
session ended; export, engine1 and apply1 are kept for the next run.

## Where delay_bank_swap's markers are

The routers' DRC reports, logs and net lists of run4's two finished rounds
(and run2's first) were read after the stop, with the round-1 DEF and the
change list. The markers are not at the delay SRAMs: 293 of the 303 markers
of run4's two rounds lie in one 40 x 30 um area of standard cells in the
die's centre (x 50 to 90 um, y 50 to 80 um).

| | round 1 | round 2 |
|---|---|---|
| markers (distinct places) | 181 (107) | 122 (73) |
| on M2 / M3 | 144 / 33 | 108 / 14 |
| shorts / end-of-line / spacing / cut | 77 / 84 / 18 / 2 | 55 / 61 / 6 / 0 |
| patch-start / patch-patch / patch-tie / start-tie / start-start | 72 / 81 / 21 / 7 / 0 | 12 / 29 / 21 / 14 / 46 |
| against wiring the router held fixed | 164 | 118 |

- The 35 patch nets on SRAM pins (25 `addr_in`, 6 `we_in`, `ce_in`) carry
  no marker in either round. The fakeram7_256x32 pins are M4 squares on the
  macro's edge, and the macro is obstructed on M1 to M4.
- P20, 408 new cells for stage 1's `out_im`, fills the centre (96 new cells,
  100 reclaimed cells, 452 patch pins and 263 tie pins in the 10 x 10 um tile
  at (70, 60) um, 80% cell use). The worst spot (x 59 to 63, y 65.5 to 69.5
  um, 38 and 53 markers) is `eco_P20_b_2`, 17 pins on 14 new AO21/AO22 cells
  within 3 x 3 um, whose 56 neighbouring patch nets were routed in four
  different windows (stages 1, 2, 3 and 5).
- The engine ties the inputs of every dead cell that the patch leaves, used
  or not: 441 dead cells left 1,060 tied inputs, which apply put on two tie
  nets of 530 and 555 pins (`spare_11_lo`, `spare_13_lo`). One marker on
  `spare_13_lo` sends its 555 pins back.
- The 505 patch nets with a pin in the centre went to six windows over all
  five stages. The planner predicted the four largest at the 8 GB budget (30
  MB a net), while their routers peaked at 3.7 to 6.2 GB (9 to 19 MB a net),
  so the memory model is what cut the centre into stages, and 91% and 97% of
  the markers are against wiring that an earlier stage left fixed.
- Markers stay in place but change nets: 83 of round 2's 122 lie within 1 um
  of a round-1 marker, and only 36 nets are named in both rounds.

The combined ECO has no such cluster (32 new cells in its densest tile, 440
tied inputs, largest tie net 129 pins), so its routing with full routers
does not show that they would clear this centre. The changes that follow
from these figures are: leave dead cells that the patch does not use wired as
in the start, cap the pins that one apply adds to a tie net, and route a
dense centre in one router rather than in stages against each other's fixed
wiring.

## Fourth combined attempt, resumed (run5, 2026-12-24)

The run was started again at 09:25 UTC into the same folder, alone on the
machine but for unit tests. export, engine1 and apply1 were kept by content,
and the loop went on:

| step | seconds | peak MB |
|---|---|---|
| engine2 | 1,432 | 1,346 |
| apply2 | 6,589 | 9,794 |
| engine3 | 1,869 | 1,352 |

apply2 routed every patch net in six rounds on stopped routers (285, 79, 28,
5, 4 and 0 markers; the full routers were not needed), and its check around
trimmed pins lists 56 violations on patch wires. Round 2 scores -290.4 ps
against round 1's -338.2 ps, with 258 endpoints entering, so the loop made a
third round. The engine's fixes of round 2 are faster cells of the same
function and nearer sites; the patch grew from 654 to 759 cells.

Round 2's layout was judged by hand while apply3 ran, with the run's own
judge script, start, revised netlist, block description, band and baseline
(`scripts/judge/judge_eco --size full --change drop1_combined ...`, 22
minutes including the start's own signoff). It fails 34 bars:

```
FAIL  drc                      1 new router markers: Short/M2: eco_P7_b_1 and net13838 at 14.075 49.059 um
FAIL  electrical/func/SS       10 new limit violations: slew _45353_/A1, slew _45381_/A1, slew _45776_/A1, slew _45782_/A1
FAIL  endpoints/setup/func/SS  151 new failing endpoints: out_im[10], out_im[11], out_im[13], out_im[14]
FAIL  wns/setup/func/SS        -0.0825 ns against 0.0029 at the start, band 0.0043
FAIL  endpoints/hold/func/FF   2 new failing endpoints: spare_22_15_DFFASRHQNx1/D, u_out_fifo.rd_sync1[4]$_DFF_PN0_/D
FAIL  wns/hold/func/SS         -0.0942 ns against 0.0480 at the start, band 0.0002
PASS  equiv                    signoff passed
PASS  cells                    759 cells against the baseline's 38503 (at most half)
JUDGE FAIL drop1_combined
```

Equivalence, frozen logic, legal placement, clock and dont-touch wires, the
unmapped items and the cell bar pass. Setup at SS is -82.5 ps (151
endpoints, `out_im` among them) where the loop's own score, which also
counts the endpoints that lost more than the band, read -290.4 ps. Hold
fails by up to 94 ps on the output FIFO's synchroniser `rd_sync1[4]`, which
a patch register feeds, and on one spare register. The WNS bars also fail
where slack stays positive but fell by more than the band (FF setup from
305 ps to 13.8 ps). This is the first verdict on a routed layout of the ten
changes together.

apply3 (5,220 s, 9.9 GB) then scored -296.7 ps, worse than round 2, so the
loop stopped and kept round 2. The clock-wire check passed, round 2's replay
made ahead beside apply3 was taken (6,037 s, 10.1 GB), and the run's own
judge (310 s, the start's signoff reused from the judge by hand) gave the
same 34 failed bars and 28 passed as the judge by hand, with
`PASS replay a second apply in a fresh process wrote identical outputs`.
The eco step took 15,581 s in this run at 10.1 GB, after 7,727 s of export,
engine1 and apply1 kept from the earlier session; `make fft-combined` ends
with an error because bars fail.

| | attempt 2 (4efbdbc) | attempt 4, round 1 | attempt 4, round 2 (kept) | round 3 |
|---|---|---|---|---|
| cells | 654 | 654 | 759 | 784 |
| loop score at SS (ps) | -346.6 | -338.2 | -290.4 | -296.7 |
| endpoints entering | 250 | 248 | 258 | 228 |
| judged | no | no | 34 bars fail | no |

So the ten changes together fail after four attempts. What limits them is
the `out_im` path at SS, where the changed rounding and the negation share
one path, the hold of the output FIFO's synchroniser fed by a patch
register, ten SS slews on start pins that the patch loads, and one M2 short
that apply's windows did not report (as in known issue 27).
