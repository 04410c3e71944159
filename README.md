# celje-eco

An engineering-change tool for routed blocks. It reads a block after routing
and extraction together with a revised netlist from a fresh synthesis, finds
the smallest logic patch that makes the block equal to the revision, maps it
onto spare cells, cells made dead and free sites within the routing capacity
left in each gcell, and writes a change list that replays in a fresh OpenROAD
process. The engine (`eco_engine`, C++17) does matching, patch computation and
mapping. The Tcl package `eco`, sourced in `openroad`, exports the design and
applies the changes.

The documents are in doc/: the specification (the tool, and the two test
blocks), the file formats, the design review table and a user guide.

## Layout

| path | contents |
|---|---|
| engine/ | the engine and its unit tests (CMake) |
| tcl/eco/ | the Tcl package: `eco::export`, `eco::apply`, `eco::run` |
| flow/ | ORFS settings, constraints and hooks of the test blocks |
| scripts/ | the change checks, baseline, judging, planted faults and CI runner |
| signoff/ | signoff configurations of the blocks and of a patched layout |
| tests/cases/ | the test blocks' RTL, benches and late changes, and the engine's cases |
| runs/ | figures and records of the runs that decided something |

## Building and testing

The test command is `make test`, which `.ci/run` calls after installing the
Debian packages it needs (libcadical-dev, liblemon-dev, zlib1g-dev, cmake,
tcl-dev). The other tools (OpenROAD, Yosys, Verilator, `signoff`, ORFS in
`$FLOW_HOME`) are taken as installed. `make test` runs the steps of
tests/ci_steps.tsv and compares the outcome with tests/known_misses.tsv: a
listed miss may fail, and an unlisted failure or a listed step that passes
fails the run. Results go to build/, which may be a link to a cache folder.

Full-size runs are make targets, run outside CI:

| target | what it runs |
|---|---|
| `make fft-block` | the FFT block through the flow, its start figures and its noise band |
| `make fft-drop1` | the ten first-drop ECOs on the FFT block, with their baselines |
| `make fft-combined` | the ten first-drop changes together as one ECO |
| `make fft-congestion` | round_half_even with routing margins of 0.5 and 0.85, judged, and where the margin moved the patch |
| `make eco BLOCK=fft CHANGE=NAME` | one ECO, judged |
| `make viterbi-block` | the Viterbi block through the flow, its start figures and its noise band |

A full-size ECO peaked near 16 GB in apply's route before the patch was
routed in windows (7.6 GB for round_half_even since, runs/apply-route) and
near 9 GB in signoff, so every heavy step (each apply of the closure loop, the
replay, signoff, the baseline and the noise band's reruns) starts only when
enough memory is free, one start at a time on the machine
(`scripts/eco/memory_gate`). Two ECOs run side by side in a drop.

A full-size ECO with its closure loop takes longer than one working session,
so a stopped `make eco`, `make fft-drop1` or `make fft-combined` goes on
where it stopped when run again in the same checkout: the export and each
round's engine run and apply are kept while what they read is the same by
content, and each round's list is replayed beside the loop as soon as its
apply has finished, so the kept round's replay is mostly done when the loop
ends (doc/user_guide.rst, Running one ECO and Judging the result).

## Status

Figures below name the run that made them. Runs are recorded in runs/.
The release commit is 985bb10: the release pass ran its code from a clean
clone with an empty build folder (runs/fft-drop1/release-pass.md). Every
first-drop ECO and the combined ECO ran in it to a verdict: seven pass every
bar, two miss timing, and delay_bank_swap and the combined ECO stopped in
apply's patch routing, so the release's targets are not met (known issues 1,
19 and 20).

Later commits change the window planner of patch routing, the congestion
record's input checks, the block description's layer RC script on IHP and
the baseline bar's text, none of which a full-size FFT run has used, and the
closure loop's choice of the round to keep and its tap fix on patch paths,
which one full-size run of conjugate_output has used (commit 824d661,
runs/fft-drop1/conjugate-tap-trial.md). The patch routing rounds (up to six
while they fall, earlier-stage patch nets sent back with a violation, wider
windows for nets sent back, routers stopped before their stubborn-tiles
pass), the closure loop's shared tap buffer and the baseline's lone-register
rule were run at full size on delay_bank_swap and the combined ECO after the
machine was replaced (runs/fft-drop1/after-release.md). CI gained a step for
the noise band's reroutes.

Since then a stopped full-size run resumes from its last finished step, and
each round's list is replayed beside the closure loop. Both ran at full size
in run4 (clean clone of da941cc, 2026-12-24): a restart kept the export and
engine steps of delay_bank_swap and the combined ECO, whose third attempt
then stopped in patch routing (known issue 20). Routers of one stage now
start as room frees up, with results unchanged on the cases compared, and
routing goes on with full routers once the stopped ones stall; the combined
ECO's fourth attempt (run5, 487598f) uses both: it routed every patch net
in each of its three loop rounds, kept round 2 and was judged (34 bars fail,
replay identical; known issue 20). Since then a routing round that releases
nothing goes on with full routers, full routers run one at a time, and
`route_minutes` bounds an apply's patch routing; no full-size run has used
these yet.

The FFT's reset crossings were then mended (doc/blocks/fft.rst, Resets):
each domain samples the other's synchronised reset through two flops of its
own clock, and no register takes a term that the other domain's reset
changes between its edges. That gave both FFT starts a new layout
(runs/fft-block/reset-mend.md). Every FFT ECO result in this README, the
release pass, the combined ECO, the congestion runs and CI's results before
the mend, was obtained on the previous starts (full `fft-full-3ee60e8995df`,
6_final.odb f4293f79c2f065f0..., reduced `fft-reduced-18dca4502bcc`,
d7df6ae8b3755541...). Their scripts and bands stay in the tree, and `make
fft-drop1`, `make fft-combined` and `make fft-congestion` at commit 4f4c774
rebuild those starts and rerun them.

On the new starts the engine's tap rules changed (runs/tap-floor.md): a tap
is held to the start's setup WNS of its scene, counting the next cell's
added delay from the slower slew; the closure loop buffers every tapped net
of a traced path; and a buffer that reads a block net is sized with what
its input costs the net. That took frame_valid_off_by_one on the reduced
start from one failed bar to none. The full start's noise band was then
measured (7.3 ps at most), and the first drop ran on it with the engine
of e510456: eight ECOs pass every bar and two miss (runs/fft-drop1/new-start.md).

| item | state | where it comes from |
|---|---|---|
| specification, formats, review table (38 rows; rows 16 to 20 review the closure loop and the noise band, rows 21 to 28 the windowed patch route, rows 29 to 38 resumed runs, replays ahead, the router scheduler and the full-router fallback, and the out-of-date figures of rows 2, 4 and 8 are marked), user guide | written | doc/ |
| FFT block RTL, full and reduced, smoke bench against a reference model in both modes, single-domain resets in mid-traffic, first-cycle transfers, a failing negative run, crossing assertions; reset crossings through peer synchronisers, with directed resets in the gap before each side sees the other's reset and a structural reset-crossing check of the RTL | met; the structural check finds 14 first stages and no violation at reduced size (118 violations on the RTL before the mend), the bench passes with 24 directed gap cases a run, and its fault run catches all 13 faults | `tests/cases/fft/run_smoke.sh`, `run_crossing_faults.sh`, `scripts/rtl/reset_crossings.sh` |
| Viterbi block RTL, bench, reduced configuration | met, but 11,822 cells by the specification's synthesis script against about 22,000 (17,424 in the flow's own synthesis, buffers included) | `tests/cases/viterbi/run_smoke.sh`, doc/blocks/viterbi.rst |
| Viterbi start on IHP SG13G2 at full size: 4 RM_IHPSG13_1P_64x64_c2_bm_bist, 9.3 ns near the limit found, 67.8% utilisation, 374 spares (22 flops) | routed; signoff timing (both modes, both corners), layout, logic and the kit's DRC deck pass, setup +61 ps and hold +26 ps at worst; noise band by the four-rerun rule (at most 123.6 ps of setup WNS at the slow corner, set by the route from nothing, which fails setup on two endpoints; the other reruns within 21 ps; 28 ps of hold WNS); no reduced size | runs/viterbi-block/README.md (viterbi-full-7ce681d617a4, commit 091dcf1 with the flow files it was built from; band from a clean clone of da941cc, 2026-12-24) |
| 25 late changes, each with differing key points at full size (the FFT's CI pair at reduced size too), frozen by checksum | met; three FFT patches (conjugate_output, dc_blank, in_ready_config_stall) were rebased onto the mended reset crossings and keep what they change (key points checked again at both sizes) | runs/changes/fft.md, runs/changes/viterbi.md, `scripts/changes/check_frozen.sh` |
| full FFT start with the mended reset crossings: 43,594 cells after synthesis, 49,650 instances without fill, decap and taps, 12 fakeram7_256x32, 883 spares (1.90%, 58 of them flops), clocks of 1490 ps and 2290 ps, 64.4% utilisation | routed; signoff timing (both modes, three corners, setup +15.6 ps and hold +3.3 ps at worst), layout and logic pass; two builds at 1450 ps missed setup by 0.24 ps and 14.8 ps; noise band by the four-rerun rule at most 7.3 ps (setup WNS, func mode, SS, set by the route from nothing; every other figure within 2.7 ps, every TNS band zero), committed under the start's checksum | runs/fft-block/README.md, reset-mend.md (fft-full-abf3bc46dae4, commit 69ef272; band measured on a8cee15, 2026-12-25) |
| full FFT start before the mend: 43,410 cells after synthesis, 52,444 placed without fill, decap and taps, 916 spares, clocks of 1450 ps and 2230 ps, 65.5% utilisation | routed; signoff timing, layout and logic pass (setup +2.9 ps, hold +7.9 ps); every full-size ECO result below was judged on it | runs/fft-block/README.md (fft-full-3ee60e8995df, flow files of commit c5ed8b6; rebuilt by commit 4f4c774) |
| noise band of the full start before the mend by the specification's rule: the route stage from nothing, the guide reroute and two samples of 2,000 nets through apply (the combined list makes 1,335 nets gain pins) | measured: at most 4.3 ps (setup WNS, func mode, SS), every TNS band zero; measured again with the windowed patch route (samples 36 to 39 minutes at up to 11.8 GB), which narrowed three hold figures | runs/fft-block/README.md, band.tsv, sample_nets.txt (release pass, clean clones of c6add22 and 985bb10, 2026-12-23) |
| release pass: start rebuilt from a clean clone with an empty build folder | `make fft-full` gave the same 6_final.odb (SHA-256 f4293f79c2f065f0...) in 62 minutes and 15.0 GB; `make fft-block` measured the band twice (the second time with the windowed patch route, 1 h 43 min); `make fft-drop1` and `make fft-congestion` finished over two sessions (resumed from kept stages in the same clone), and `make fft-combined` ran beside them rather than alone (known issues 1 and 20) | runs/fft-block/README.md, runs/fft-drop1/release-pass.md |
| reduced FFT through the flow, with the mended reset crossings | signoff timing, layout and logic pass at 820 ps and 1260 ps (setup +30.5 ps, hold +10.1 ps at worst), after a setup repair with a 20 ps margin after global route; band of four reruns at most 4.7 ps (setup WNS, func mode, SS) | runs/fft-block/reduced.md, reset-mend.md (fft-reduced-45ca11c66a04) |
| baseline counts of the FFT changes on the 65.5% start | counted and proved equal for nine (82 to 35,270 cells; delay_bank_swap 4,720); the combined changes' baseline was not equal to the revision in the release pass, because the lone-register rule paired two registers of opposite reset values; with the rule fixed it is equal, 38,503 cone cells, a lower bound since the cones found no legal sites (runs/fft-drop1/after-release.md). Key points come from Yosys's sequential equivalence check (`scripts/baseline/stock_keypoints`), and `eco_engine compare` proves the result. twiddle_enable_polarity's and fifo_almost_full's counts are their cones alone, since the legaliser found no legal sites for the copies | runs/fft-drop1/README.md, summary.md, runs/baseline-stock-check.md |
| engine: readers, AIG, SAT, pairing with induction for merged, duplicated and inverted classes and a base case (reset values) for pairs found by signatures, with undecided classes and parted reset values reported by name, net equivalence, patch (repeater-tree points), mapping (balanced remap of slow patches, timing cells sized for their load, patch nets split where the slew at their far sinks misses the limit and far loads given a trunk repeater, tap branches timed to their far loads, port inputs read through the port buffers, a new buffer where the port buffer's tree is at its limit, new cells held to the block's dont-use list, hold mended to the start's WNS), measured rounds of the closure loop (attribution of traced endpoints to patch paths, taps and coupling, a tap on a patch path buffered where the patch's loads outnumber the start's, the taps of one net sharing a buffer at each tap point, every tapped net of a traced path buffered, with their fixes and the cell limit), taps held to the start's setup WNS with the next cell's added delay, buffers on block nets sized with what their input costs the net, MCF routing with a routing margin and keep-out boxes, residual capacity of each patch net, timing estimate, change list and report, `compare` for the baseline | built; 59 unit and acceptance tests pass; phys_balance (three checks) and accept_pairing_reset (one estimate, whose case's revision misses its own period) are listed misses | `make engine-test`, `make engine-balance-test`, `make engine-miss-test`, runs/fft-drop1/congestion.md |
| Tcl layer: export, apply (scratch-session routing with held wires as drawn, trimmed nets rerouted when their stub breaks a rule, `reroute` and `spacing` records), timing of every corner and mode that signoff judges (typical included), the closure loop in `eco::run` (entering endpoints against the band, ideal-model excuse, worst paths and coupling traced, up to four fresh applies, the round with the fewest failing checks kept, finished steps kept when a run resumes), noise sample lists, clock-wire check, the router's figures on the patch routes, replay | built; 30 tests pass on the gcd test bed (a run resumed into its own folder and a patch route stopped at its time limit among them), the unit checks (558, the round kept, the routing rounds, the nets that violations send back, the steps that a resumed run keeps, the lines of a block description, the limits of the routers run side by side, the fallback on full routers after a stalled round and the routing time limit among them), 11 checks of the noise band's reroutes, 26 congestion checks (the blocker comparison included), 18 checks of margin_moves, 29 record checks and 5 spacing checks; the wiring checks around clock wires fail 7 of 22 (listed misses) | `make tcl-test`, `make tcl-unit`, `make noise-fresh-test`, `make tcl-congestion-test`, `make tcl-record-test`, `make tcl-spacing-test`, `make tcl-keepout-test` |
| judging: signoff configuration of a patched layout, comparison against the noise band, ideal-model excuse of endpoints, baseline script, the noise band's refusals | built; 67 judge tests pass | `make judge-test`, runs/judge-bed.md, runs/judge-ideal.md |
| two FFT changes end to end on the reduced block (twiddle_saturation, frame_valid_off_by_one) | on the reduced start rebuilt after the reset mend, both pass every bar: twiddle_saturation with 19 cells against a baseline of 59 (setup WNS at SS func 25.8 ps, on the edge of its bar; known issue 18), frame_valid_off_by_one with 20 cells against 65 after two loop rounds (30.3 ps against 30.5 ps at the start). Before the tap fixes frame_valid_off_by_one failed one of 62 bars (+0.1 ps). On the previous start both passed every bar (patches of 17 and 5 cells against baselines of 59 and 61, commit 092b613) | runs/tap-floor.md (runs of 970e195 and e510456, 2026-12-25) |
| the ten FFT changes at full size on the start after the reset mend (engine of e510456) | eight pass every bar: round_half_even for the first time (57 cells against 4,567, two loop rounds), first_stage_halving, twiddle_enable_polarity, twiddle_saturation, channel_tag_order, fifo_almost_full, reorder_address_swap and frame_valid_off_by_one; conjugate_output fails 10 of 62 bars, all setup (-58.7 ps at SS on 8 `out_im` ports, its best judged figure); delay_bank_swap reaches a layout for the first time (15 cells against 4,800) and fails one bar, hold WNS at FF func 8.8 ps against 12.5 ps (band 0.5 ps); all ten meet the cell bar, so the drop misses by two ECOs | runs/fft-drop1/new-start.md, new-start-summary.md (2026-12-25) |
| the ten FFT changes end to end at full size | release pass (985bb10, band of four reruns): first_stage_halving, twiddle_enable_polarity, twiddle_saturation, channel_tag_order, fifo_almost_full, reorder_address_swap and frame_valid_off_by_one pass every bar; round_half_even fails the SS func setup bars (7 endpoints, -7.4 ps after four loop rounds); conjugate_output fails 20 bars (`out_im` setup -93.4 ps at SS, one spare register's hold at FF and TT in the io mode); delay_bank_swap has no layout, since apply's routing left 35 violations after three rounds. Nine of ten meet the cell bar. After the release, conjugate_output with commit 824d661 (tap fix, round kept by failing checks) judged -63.1 ps on 11 ports, 12 bars failed, two of them new M2 shorts | runs/fft-drop1/release-pass.md, release-summary.md, conjugate-tap-trial.md |
| routing margin at full size (`make fft-congestion`) | at a margin of 0.5 eight patch cells of round_half_even moved or were added and the routes left no edge past the margin (eight before), judged like the plain run (same three SS setup bars fail); at 0.85 six patches do not fit, the report gives 12 blockers with their bound, and the router routing the block under the same adjustment overflows and finds all 12 short; judged, it fails equivalence and the unmapped bar as it must, and 15 slew limits that the engine did not flag (known issue 22) | runs/fft-drop1/release-pass.md |
| the ten changes as one ECO (`make fft-combined`) | fails after four attempts. The fourth (run5, clean clone of 487598f, alone on the machine from 09:25 UTC on 2026-12-24 but for unit tests and one judge by hand) routed every patch net in three loop rounds, kept round 2 (759 cells against the baseline's 38,503, equivalent, placement legal, clock wires unchanged, replay identical) and fails 34 bars: setup at SS -82.5 ps on 151 endpoints (`out_im`), hold -94.2 ps on the output FIFO's synchroniser, 10 SS slews and one M2 short. Earlier attempts: no layout (release pass), routed but not judged (-346.6 ps), no layout (26 markers) | runs/fft-drop1/after-release.md |
| planted faults (engine, Tcl layer, FFT constraints) | all three caught (8 of 8 runner checks) | tests/faults/table.tsv, runs/faults.md |
| CI | every step passes but the three listed misses (engine-balance, engine-misses with accept_pairing_reset, tcl-keepout), with the reduced flow rebuilding that start's layout (same DEF, netlist and extraction; its database differs in 156 bytes from the one the band was measured on, so bands are named by the layout), both reduced ECOs passing every bar, the reset-crossing check and its own test, the noise band's reroutes on the bed (noise-fresh) and the planted faults all caught; 1,790 s of wall time beside two full-size ECOs | `.ci/run` on a clean clone of commit cbd03c7 with an empty HOME, 2026-12-25; later commits change documents and run records only |

## Known issues

Missed targets and parts not built:

1. On the start after the reset mend (runs/fft-drop1/new-start.md), the
   first drop fails by two ECOs: eight pass every bar, round_half_even
   among them, conjugate_output fails 10 bars (-58.7 ps at SS), and
   delay_bank_swap fails the FF func hold WNS (8.8 ps against 12.5 ps, band
   0.5 ps; its loop's second round, with faster flavours of three patch
   inverters, lost more hold and was not kept). The combined ECO and the second drop were
   not run on this start. On the previous start: the first drop at full size misses its bars in the release pass (commit
   985bb10, runs/fft-drop1/release-pass.md). Seven of ten ECOs pass every bar
   and nine of ten meet the cell bar. round_half_even fails the SS func setup
   bars after three attempts (fifth pass -37.5 ps, loop trial -8.9 ps, release
   -7.4 ps with 7 endpoints, against a band of 4.3 ps); the worst endpoint, a
   stage-2 delay SRAM's write data with 40.2 ps of slack at the start, runs
   through the rounding adder's carry chain into three patch cells, and six
   more are start paths whose repeater trees the patch taps (their taps
   buffered in the last round, which gained 0.5 ps). conjugate_output fails 20
   bars (item 19; a fourth attempt after the release cut that to 12).
   delay_bank_swap has no layout: its engine gave 448 cells against a baseline
   of 4,720, and apply's patch routing of 664 nets left 73, 31 and 35
   violations in its three rounds and stopped after 164 minutes; the
   violations were not read. That is its first attempt with a verdict. Two
   more attempts ran on 2026-12-23 with failed scratch kept: the routing
   rounds' fix for violations against earlier-stage patch nets with wider
   windows for nets sent back (commit 4efbdbc), and the same with routers
   stopped before their stubborn-tiles pass (6688f51). Their first rounds
   left 150 and 181 markers, all on patch nets and 135 of run2's 150 on M2,
   and the first took its second round to 41; neither finished routing
   before the session ended. A fourth run on 2026-12-24 with run3's code
   repeated run3's first round exactly, took its second round to 122 markers
   in 100 minutes (windows of 120 x 99 and 101 x 83 um), and was stopped in
   its third round to free the machine (runs/fft-drop1/after-release.md).
   Its patch routing, not its engine, is what limits it. Reading that run's
   router reports afterwards put 293 of its 303 markers in one 40 x 30 um
   area of the die's centre, not at the delay SRAMs: 408 new cells of one
   patch, 1,060 inputs of unused dead cells tied onto two tie nets of 530
   and 555 pins, and a window plan whose memory model (30 MB a net against
   9 to 19 MB measured) cut that area into stages routed against each
   other's fixed wiring (91% and 97% of the markers). Leaving unused dead
   cells wired and capping a tie net's new pins is not built. The combined ECO has missed in
   four attempts, the best a judged layout 82.5 ps short of setup at SS
   (item 20), and the second drop was not run.
2. The noise band follows the specification's rule (route stage from
   nothing, guide reroute, two 2,000-net samples through apply). On the full
   start after the reset mend it is at most 7.3 ps, with its hold figures
   between 0.5 and 2.7 ps; on the previous start it was at most 4.3 ps, with
   some figures under 0.2 ps (func TT hold 0.09 ps, io SS and func SS hold
   0.16 ps). An ECO's routing can still move a
   figure by more than a rerun does: on the previous start a tapped net
   rerouted whole moved a clock net's coupling and failed the func-mode TT
   hold WNS (band 0.0 ps) of three ECOs, and in the fifth pass
   fifo_almost_full missed the io-mode TT setup WNS by 0.2 ps against 0.1 ps.
   The closure loop now traces such endpoints and asks for the coupled net to
   be routed apart (`spacing` records, routed at twice the spacing), and the
   loop was not run on fifo_almost_full. The guide reroute itself moves clock
   wires (481 differences on the reduced start), so it is not a pure signal
   reroute.
3. The reduced FFT synthesises to 7,266 cells against the planned 5,000, and
   its detailed route is most of CI's time.
4. CI judges WNS and TNS of its two ECOs against a band committed under the
   checksum of the reduced start's DEF and netlist, since the flow rebuilds
   that layout exactly. The database was the same byte for byte in the CI
   rehearsals of 31ebd52 and 1089a31 (5485e20b485e549f...), but the
   rehearsal of 3d08390 on 2026-12-25 wrote the same DEF, netlist and
   extraction (but for its date) into a database that differed in 156
   bytes, so its ECO steps found no band and failed 13 of 51 bars each;
   bands are since named by the layout. The band follows the four-rerun rule and is at most 4.7
   ps, from the route from nothing at SS in the func mode. A flow change that
   moves the start leaves CI without a band, and both ECO steps then fail
   until it is measured again (`flow/scripts/fft_noise.sh reduced`, 24
   minutes alone on the machine).
5. CI's wall time depends on the load beside it: 1,069 s on a clean clone of
   commit c0f9e57 on a quiet machine, 1,097 to 1,381 s with one full-size ECO
   running, 1,634 to 2,116 s with three to five full-size runs beside it, and
   1,810 s on f4c10bf beside two looping full-size ECOs and apply experiments.
   The reduced flow takes 658 to 1,176 s of it and the planted faults 408 to
   1,000 s, and the closure loop, the record tests and the congestion test
   added about five minutes of steps that run side by side, so the
   twenty-minute aim holds only on a quiet machine.
6. The Viterbi block is 11,822 cells by the specification's synthesis script
   (17,424 in the flow's own synthesis, buffers included) against about
   22,000. The arithmetic is in its chapter. The block and its changes are
   frozen, so the size stays. Its start is routed and passes signoff, and its
   noise band is measured (runs/viterbi-block), but its baselines and its ten
   ECOs were not run (its changes wait for their release), and it has no
   reduced flow.
7. The baseline's key points come from Yosys's own check, but with two rules
   that the script adds (a register left unpaired by name in a scope pairs
   with the other side's lone register, and ports and macro pins are read
   through their own buffers); name pairing alone flagged 2,571 key points of
   first_stage_halving where 96 differ (runs/baseline-stock-check.md). The
   lone-register rule is a name rule and holds here because no scope has two
   such registers. It paired the start's cfg_scale[0], set at reset, with the
   combined revision's new cfg_conjugate, cleared at reset, which made the
   combined baseline unequal to the revision; a lone pair now needs the same
   cell with its asynchronous set and clear pins tied alike
   (runs/fft-drop1/after-release.md). The check takes 6 to 21 minutes a change at full size, and
   the baseline's proof is still `eco_engine compare`. The cones of
   fifo_almost_full (35,270 cells) and twiddle_enable_polarity (19,391) find
   no legal sites on the 65.5% start (the legaliser stops with DPL-0036), so
   their counts are the cones alone, a lower bound. The baseline's repair is
   confined to the copied cells and the nets that the copy made, and it stops
   early (RSZ-3006) where a copied net reaches an SRAM pin, so several repair
   counts are lower bounds too.
8. Patches for changes deep in the fan-in are large. On the Viterbi netlists
   (no routing) four of the ten changes gave 553 to 6,608 cells. Macros are
   paired by name, so delay_bank_swap (two identical SRAM banks that swap
   roles) is patched by moving each macro's control pins and inverting every
   bit's read select, not by renaming; signoff's equiv pairs macros by name as
   well.
9. Register pairing proves by induction only classes with more than one
   register on a side or members of opposite phase. Pairs found by signatures
   now need a base case (asynchronous reset values, or a synchronous reset
   term recognised on an input of the reset network); a class whose members
   reset to other values is parted and reported (`reset_differs`), and a class
   whose proof is undecided is reported by name (`undecided`) and left new and
   dead. Any input port counts as a possible synchronous reset, at most 32
   candidate inputs are searched for each class, and a register that feeds
   back on itself and changes its reset value is not found as a pair and gets
   no `reset_differs` record. The acceptance case accept_pairing_reset still
   fails one check (item 18).
10. The engine times both corners with one extraction, because the kit's rules
    hold one RC model. Judging uses signoff's own extraction.
11. The engine places new cells only in existing gaps and never moves a
    neighbour, and it takes the width of a master that the block does not use
    from its Liberty area.
12. The proof after mapping reuses the logic session's solver, so it is sound
    but not an independent second check. The judged equivalence is signoff's.
13. The ideal model that excuses an endpoint is a heuristic (fastest cell per
    instance at its load, free buffer trees on high fanout), checked only
    against signoff on two layouts of one change (runs/judge-ideal.md).
14. apply at full size is slow. The patch is routed in a window around each
    net's own pins, windows merged up to 50 um and cut where they hold more
    than 150 nets (runs/apply-route). round_half_even took 21 to 24 minutes
    with its largest route child at 7.6 GB, against 22 to 23 minutes and 10.0
    GB before, and conjugate_output 22 minutes at 7.6 GB, so the aim of 8 GB
    is met on those two and the aim of 15 minutes is not: the router's own
    time barely fell (49 to 56 against 57 minutes of CPU), because its first
    iteration loads every gcell of a window whether or not a net crosses it.
    Cut plans leave more violations to the router's later rounds
    (conjugate_output 37 against 22), and a ruled net's window can reach 9 GB.
    Before this, one apply took 19 to 41 minutes on 2026-12-23 at up to 14 GB
    (a 2,000-net noise sample), and the kernel ended steps that grew after
    they had started; every heavy step now waits for free memory under one
    lock, but a step that grows after it starts can still run the machine
    short. In the release pass one apply took 5.4 to 35.5 minutes on a loaded
    machine, and twiddle_enable_polarity's route process peaked at 15.6 GB, so
    neither aim holds for every ECO. On 2026-12-23 the combined ECO's apply
    took 106 minutes at 14.3 GB, and single windows of delay_bank_swap took
    61 and 73 minutes; without the stubborn-tiles pass the same windows took
    24 and 46 minutes, the first at 4.7 GB, while the wider windows of nets
    sent back made a second round whose router spans nearly the die (23 to
    59 minutes). On 2026-12-24 the combined ECO's apply without that pass
    took 110 minutes at 9.5 GB and did not converge (item 20), and
    delay_bank_swap's stage-2 window took 51 minutes in round 1 and 65 in
    round 2 beside other runs. Routers of one stage now start as room frees
    up rather than batch by batch; the combined ECO's first routing round
    gave the same 216 markers with it, in 41 minutes against 44 under
    different load, so no gain is measured yet.
15. signoff's rtl check cannot judge the reduced FFT, because the design file
    carries no top-level parameters; it is a `tool:` row in signoff/pending,
    and equiv of the final netlist against the reduced synthesis stands in.
    Run again on 2026-12-23 with signoff 1.6d on CI's reduced layout, it
    failed the same way (12 SRAMs of the RTL against the reduced netlist's
    macros, 471 registers of the RTL without a partner).
16. The checks on taps into block nets estimate the slew at the driver's
    output with the added load, and at the tap's farthest new load through the
    Elmore delay of the tap's own routed branch, but not through the block
    net's existing wire up to the tap point. A tap is moved to a nearer net of
    the same buffer tree by the distance to that net's nearest pin, so a root
    net whose wire passes near the loads could still take the load. Separate
    patches that tap one net over its limits each get their own buffer where
    one shared buffer would do, and in a test variant four buffers still left
    the net over its capacitance limit by the estimate of the test. The
    closure loop's tap fix shares one buffer among the taps of an isolated net
    whose tap points lie within 5 um (accept_loop_tap_split,
    accept_loop_tap_far), but that buffer drives their joint load, so on the
    eight-tap case the traced patch's estimate is 4.0 ps lower than with a
    buffer each (-6.5 against -2.5 ps). The timing side of the tap check
    holds each load of the tapped net to the start's WNS of its scene (or the
    margin), with the next cell's added delay from the slower slew, but only
    at the setup corner. Where even the buffer still takes a load below that
    floor, the buffer is kept and nothing else is tried (accept_tap_floor_wns
    shows such a case by its own Liberty arithmetic, about 40 ps against a
    WNS of 50 ps). The loop's attribution record names one tapped net of a
    path while its fixes cover each.
17. A patch input on a port's own net is read from the port buffer's tree, and
    where every net of that tree is at its fanout limit through a new buffer
    beside the port buffer (accept_port_buffer_limit). The port net's slew is
    not estimated again when that buffer is added, and the buffer can be a
    spare some way off.
18. CI lists three steps as known misses in tests/known_misses.tsv, each line
    with what was seen. engine-misses: accept_pairing_reset's merged product
    register estimates setup at -33.0 ps at the fast corner, because the
    case's revision itself misses its 500 ps period (the start's prod_a_q/D
    already fails by 30.2 ps there), and the test asks for no negative
    estimate. engine-balance: on the dev block's slow ripple patch the
    balanced cover ends at hold -23.0 ps with setup 23.8 ps, since every
    hold-mending pass that would reach the start's hold WNS takes setup below
    the margin by the estimate and is undone (three checks). tcl-keepout:
    seven wiring checks fail on the gcd bed, because patch routing reroutes a
    tapped net whole and keeps no distance from clock wires (item 2). A miss
    is matched by step, not by check, so a new failure inside a listed step
    would also read as the miss. fft-eco-ci2 (frame_valid_off_by_one) left
    the list once the tap fixes of runs/tap-floor.md made it pass all 62
    bars. twiddle_saturation passes, but its setup WNS at SS in the func mode
    (25.8 ps against 30.5 ps at the start and a band of 4.7 ps) sits on the
    edge of its bar: the worst path runs through three patch cells, and the
    engine holds patch paths to its 10 ps setup margin, not to the start's
    WNS. Raising the margin to the start's WNS, as the hold target already
    is, was tried and undone, since six engine tests whose small cases have
    start WNS far above the margin changed outcome; it is not built.
19. conjugate_output misses setup on `out_im` after three attempts. On the
    start after the reset mend it judged -58.7 ps at SS on 8 ports, TNS
    -297.5 ps, 10 bars failed and no hold miss (runs/fft-drop1/new-start.md);
    the loop's second round gained 0.3 ps. In the
    release pass (the same engine as the third attempt) signoff judged -93.4
    ps at SS on 15 ports, TNS -898 ps, lower setup WNS at FF and TT, and a new
    hold failure in the io mode at FF and TT on a spare register's data input
    (-25.0 ps). That register takes the new configuration bit from
    `cfg_data[2]` through the port's hold buffer and two patch gates; the
    engine estimated +9.8 ps of hold there at FF in the io mode, and the
    loop's second round mended it (no failing hold, 8.0 ps) but lost 5 ps of
    setup on `out_im` (-98.7 ps), and the loop keeps the round with the least
    worst deficit, so the round with the hold miss was kept. A fourth attempt,
    after the release, buffers the start nets ahead of the `out_im` bits,
    whose drivers carried up to eleven patch loads (a slew of 165 ps against
    35 ps), and keeps the round with the fewest failing checks (commit
    824d661): signoff judged -63.1 ps at SS on 11 ports, TNS -489 ps, no hold
    miss, 12 bars failed, but two new shorts on M2 (item 27). There the OR
    prefix of the negation still ends in a node of ten loads and a slow NAND3
    (runs/fft-drop1/conjugate-tap-trial.md). Before that: best judged figure
    -133.6 ps at SS on 16 ports (closure-loop trial, kept round 1), best
    measured figure -94.3 ps (third attempt, not judged), with the fast and
    typical setup WNS lowered by the same paths (198 ps against 305 ps at FF).
    The first attempt was the single remap round of the fifth pass (-139 ps).
    The second was the closure loop: its second round took faster flavours of
    the path's cells and gained nothing (-1.3 ps). Tracing the kept layout
    showed the patch's five levels built of new NOR4xp25 cells, the block's
    most used master of that function (a spare master) though the flow's
    dont-use list bars it; the engine now honours the dont-use list for new
    cells and turns each cell of a traced path into a new cell of the fastest
    master, which moves the first estimate from -169 to -152 ps, so that fix
    alone cannot close it. The patch copies the revision's negation after the
    output FIFO's read mux, five levels deep, onto a path that had 256 ps of
    slack; the ideal model, with zero wire delay, meets the period, so no
    endpoint is excused, and the revised RTL through the block's own flow had
    missed by 15 to 29 ps (previous start, stopped in detailed routing). A
    third run with those fixes kept its first round at -94.3 ps by apply's
    timing (not yet judged by signoff); its second round, with the path's
    cells made new cells of the fastest master, lost 11.5 ps. Restructuring
    the negation with the read mux, or moving it ahead of the output register,
    has not been tried.
20. The ten first-drop changes together (`make fft-combined`) fail. In the
    release pass (commit 985bb10, started beside other full-size runs, not
    alone) the engine mapped them in 654 cells with nothing unmapped, but
    apply's patch routing of 1,418 nets left 151, 15 and 5 violations after
    its three rounds and stopped after 144 minutes at 13.9 GB, so there was no
    layout to judge. The second attempt (commit 4efbdbc, beside two
    delay_bank_swap runs, again not alone) sends back the earlier stage's
    patch nets that a violation names and widens the windows of nets sent
    back, and its first apply routed every net in four rounds (149, 11, 2 and
    0 violations, 106 minutes, 14.3 GB in a router's stubborn-tiles pass,
    which routers now skip). That layout misses setup at SS by 346.6 ps on the
    16 `out_im` ports, where the changed rounding and the negation share one
    path, and hold by up to 91 ps on an output-FIFO synchroniser fed by a
    patch flop; 250 endpoints entered the closure loop, whose second round
    was still applying when the session ended, so that attempt has no
    verdict. The third attempt (run4, clean clone of da941cc, routers stopped
    before their stubborn-tiles pass, beside delay_bank_swap and the Viterbi
    band) gave the same 654 cells and again no layout: apply's routing left
    216, 72, 28, 29 and 26 markers in five rounds and stopped after 110
    minutes at 9.5 GB. Of the last 26 markers only one names a patch net; the
    others lie between released start nets, or between them and the stage-0
    delay SRAMs, and moved from net to net (runs/fft-drop1/after-release.md).
    So three attempts have missed, and the best figure is the second
    attempt's routed layout (-346.6 ps). A fourth attempt, with full routers
    once the stopped ones stall (487598f, run5, 2026-12-24), routed every
    patch net: the same five stopped rounds, then full routers left 2
    markers and a seventh round none (117 minutes, 9.6 GB). The check around
    trimmed pins still lists 55 violations on patch wires, and apply's timing
    gives -338.2 ps at SS on `out_im` with 248 endpoints in the loop.
    Resumed alone on the machine, its loop made two more rounds (-290.4 ps
    with 759 cells, then -296.7 ps, which stopped it), kept round 2 and was
    judged: equivalent, placement legal, clock wires unchanged, 759 cells,
    replay identical, and 34 bars fail (setup at SS -82.5 ps on 151
    endpoints, hold -94.2 ps on the output FIFO's synchroniser `rd_sync1[4]`
    and on one spare register, 10 slews at SS on start pins that the patch
    loads, one M2 short between `eco_P7_b_1` and `net13838` that apply did
    not report, and WNS bars where positive slack fell by more than the
    band). Its loop's fixes are faster cells and nearer sites; the hold of
    the synchroniser and the slews were not acted on, and restructuring the
    `out_im` path was not tried. So four attempts have missed, and the best
    figure is this judged layout (-82.5 ps at SS). The combined baseline is
    equal to the revision (item 7), at 38,503 cone cells, a lower bound. The second drop, which starts from a
    passing combined layout, was not run.
21. Patches move the arrival of paths that they do not touch, through
    coupling. On the previous start, twiddle_enable_polarity's new enable
    wiring added 0.1 to 0.15 fF to the nets of the start's worst setup path
    and 1.3 ps to its arrival. Patch routing keeps no distance from nets of
    low slack, and the engine's estimate has no coupling term.
22. The engine counts more free routing tracks than OpenROAD's global router
    does. On round_half_even's 3,631 patch edges at full size the engine saw
    at least 5 free tracks on each, while the router, counting the patched
    wiring as blockage, found none free on 12 and about 3.5 fewer on average
    (runs/fft-drop1/congestion.md); on conjugate_output's trial the router
    found no edge full. The routing margin and keep-out boxes steer only the
    engine, since apply routes the patch with OpenROAD's own routers, and the
    margin cases of the release pass (0.5 and 0.85, both judged) are the only
    full-size runs with a margin; no box was run at full size. The placement
    rounds steer patch cells to the side of a cut that holds their pins, but
    overflow without a cut relies only on a penalty around blocked gcells.
    Under a margin of 0.5 the engine left one long tap of round_half_even
    without its repeaters, with a setup estimate of -162 ps, and did not flag
    it, and under 0.85 start nets that the applied patches load took no
    repeater and failed the slew limit at SS (15 pins, up to 434 ps against
    320 ps) unflagged. Running the engine again on that snapshot shows its
    check passing P13's 149 um branch on `_09778_`, planned on the upper
    layers, at 30.7 ps of Elmore delay (121 ps for the plain run's 174 um
    branch, which took repeaters); apply's router did route it mostly on M5
    and M6 (165 um), and signoff measured 376 to 385 ps at its loads. Where
    the slew estimate falls short was not traced. At 0.85 the router, routing
    the block itself under the same adjustment, overflows by 156,728 and finds
    all 12 blocker edges short; its congestion report names 3 of them. A
    keep-out box over a pin that the change must reach leaves the patch
    unmapped. The engine's own tests of these options were written with the
    code; an independent acceptance test (accept_route_capacity) was added and
    passes.
23. The closure loop is new. A `spacing` record routes its net under a rule of
    twice each layer's minimum spacing (eco_apart), which signoff's routing
    check holds to the LEF's own spacing only. A deficit seen at a corner the
    mapper does not act on (typical, fast setup) is asked of the setup or hold
    corner, which over-asks where the corners differ. Cells are told apart
    between rounds by their order within their patch, so a round that
    restructures a patch can apply a fix to another cell. The loop's excuse of
    endpoints runs the ideal model each round, and a model that cannot be
    timed excuses nothing. The loop keeps the best round's layout only; the
    others keep their timing and traces.
24. The Viterbi block's band now follows the four-rerun rule (run on
    2026-12-24 from a clean clone of da941cc, runs/viterbi-block), and it is
    wide: 123.6 ps of setup WNS and 117 ps of setup TNS at the slow corner,
    all of it from the route stage from nothing, which ends with 4
    metal-spacing violations (the flow's own route ends with none) and fails
    setup on two endpoints. The guide reroute and the two 800-net samples
    through apply stay within 21 ps. Why the route from nothing under the
    package's held wiring routes worse than the flow was not traced. No
    Viterbi ECO has been judged against the band yet.
25. The review of the windowed patch route (rows 21 to 28 of the review table)
    found five faults that the release commit does not fix. Since then the
    planner cuts a window whose predicted peak passes 8 GB at any size (tool
    chapter), but that prediction misses measured peaks by up to 4.3 GB, and
    in the combined ECO's first apply with it a window's router reached 14.0
    GB in its stubborn-tiles pass (runs/fft-drop1/after-release.md), which
    routers now skip. A violation against a patch net that an earlier stage
    of the round routed now sends that net back too, and a net sent back gets
    a wider window (row 24); the other three are open. A start clock net that
    loses coupling to a rerouted tapped net fails hold, and the loop traces
    only coupling that is present after apply. A spare whose pin is covered by
    clock wiring stops every round of its window. A window 5 um past the pins
    can hold no free path where the engine's route detours farther beyond the
    widest window of 20 um. The `eco_apart`
    rule is held as plain special wiring by nets routed after the ruled net
    and by a later ECO below the clock routing layers. The hold case was seen
    on the previous start (item 2), and the others have not been seen at full
    size.
26. The route from nothing of the noise band calls the package's own hold of
    wiring, and the merge of the windowed route changed that procedure's
    arguments without a test noticing; the release pass's first start of `make
    fft-block` stopped on it within a second and the script was mended. A CI
    step (noise-fresh) now runs that route (`rerun_fresh`, as fft_noise.sh
    calls it) on the gcd bed and fails on the script of the release pass's
    first start. The guide reroute, the samples through apply and the band's
    arithmetic have no CI step of their own (apply and the band's comparison
    have theirs), because the shortest full rerun takes 24 minutes at reduced
    size.
27. apply's route can leave shorts that it does not report. In the fourth
    attempt at conjugate_output (commit 824d661) signoff found two shorts on
    M2 between patch nets and start nets (`eco_P1_n_107` with `_09082_`,
    `eco_P1_n_118` with `_32307_`), while the last of the route's six windows
    ended clean and violations.txt was empty: after the windows, apply checks
    the spliced layout only around trimmed pins, because a check of every
    window took 23 to 29 GB at full size. How the shorts got past the windows'
    own checks was not traced. The judge's routing check fails such a layout,
    and the release pass's ECOs showed no new marker.
28. The closure loop's tap fix on a patch path is forced, not weighed: in the
    acceptance case accept_loop_tap_on_path the engine's own setup estimate of
    the traced path falls from +0.46 ps to -13.5 ps with it, since the buffer
    adds a stage where the tap's load was light. The loop keeps the round with
    the fewest failing checks, but its stop rule still reads the worst deficit
    alone.
29. The fourth review (rows 29 to 38 of the review table) found faults in
    the resumed runs, the replays ahead and the full-router fallback. Full
    routers are now costed at the whole memory budget and run one at a
    time, a round that releases no further net goes on to full routers
    instead of failing, and patch routing stops at a time limit
    (`route_minutes`, 240 minutes by default) with the round and the nets
    left named. None of the three has run at full size, and a full router
    alone can still pass the 8 GB budget. Still open: a resumed run's step
    inputs leave out relative paths of a block description, the Liberty
    files that the engine reads through the snapshot, tool versions and the
    environment that the SDC reads, and a run stopped after the loop chose
    its round reruns every apply.
    Fixes for those last faults, and for the tie nets of known issue 1
    (unused dead cells left wired, at most 16 new pins a tie net), were
    written but never landed, and they are not in the repository. The independent tests of the time limit found
    three weaknesses that stay open: `route_memory` reads `Inf` and `NaN`
    as budgets, a router child that leaves a process holding its output
    keeps `run_jobs` waiting past the limit (KILL reaches only the direct
    child; the installed `openroad` wrapper execs the router, so real
    routers are not affected), and, by reading only, the grace timer is set
    before the kill time is computed, so a clock tick between the two could
    leave a child that ignores TERM unkilled.
30. signoff's crossings check cannot describe the FFT's core reset, which is
    sampled by the io peer synchroniser's first stage and also pulls
    `in_ready`, `out_valid` and `cfg_ready` low at once: its synchroniser
    scheme allows only first stages as sinks. The crossing is listed as
    `other` with its reason, so signoff prints it as not verified, and
    `scripts/rtl/reset_crossings.sh` checks its register side. That check
    reads the RTL with `read_verilog`, not with slang as the flow does, and
    does not look at clock cones or at input ports other than the resets.
    The bench runs in zero delay, so the gap before a side sees the other's
    reset is always two edges. A first stage that resolves late and stretches
    it by one edge is not modelled, nor is `cfg_ready` checked to be high
    outside reset. The structure was not checked on the netlist or the
    routed block, beyond signoff's crossings check.
