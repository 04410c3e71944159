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
| `make eco BLOCK=fft CHANGE=NAME` | one ECO, judged |

## Status

Figures below name the run that made them. Runs are recorded in runs/.

| item | state | where it comes from |
|---|---|---|
| specification, formats, review table (15 rows), user guide | written | doc/ |
| FFT block RTL, full and reduced, smoke bench against a reference model in both modes, single-domain resets in mid-traffic, first-cycle transfers, a failing negative run, crossing assertions | met | `tests/cases/fft/run_smoke.sh`, `run_crossing_faults.sh` |
| Viterbi block RTL, bench, reduced configuration | met, but 11,822 cells after synthesis against about 22,000 | `tests/cases/viterbi/run_smoke.sh`, doc/blocks/viterbi.rst |
| 25 late changes, each with differing key points at full size (the FFT's CI pair at reduced size too), frozen by checksum | met | runs/changes/fft.md, runs/changes/viterbi.md, `scripts/changes/check_frozen.sh` |
| full FFT start: 43,410 cells after synthesis, 51,796 placed without fill, decap and taps, 12 fakeram7_256x32, 904 spares (1.92%, 64 of them flops), clocks of 1450 ps and 2230 ps | routed; signoff layout and logic pass, timing passes but for one endpoint 0.5 ps short at SS in the func mode; utilisation 59.7% | runs/fft-block/README.md (build folder fft-full-d9f0afadf2da, flow files of commit 23a29ca, 83 minutes on 6 threads) |
| noise band of the full start, three reroutes | measured: at most 2.3 ps (hold WNS, io mode, SS) | runs/fft-block/README.md, runs/fft-block/band.tsv |
| reduced FFT through the flow | signoff timing, layout and logic pass at 820 ps and 1260 ps | runs/fft-block/README.md (fft-reduced-18dca4502bcc) |
| baseline counts of the ten FFT changes | counted and proved equal for five changes (82 to 4,488 cells); delay_bank_swap's (4,714) is not proved equal, conjugate_output's did not fit, and three were stopped or unfinished | runs/fft-drop1/summary.md |
| engine: readers, AIG, SAT, pairing with induction for merged, duplicated and inverted classes, net equivalence, patch, mapping, MCF routing, timing estimate, change list and report | built; 30 unit and acceptance tests pass | `make engine-test` |
| Tcl layer: export, apply (scratch-session routing with held wires as drawn, trimmed nets rerouted when their stub breaks a rule), run with the remap round applied to the start, clock-wire check, replay | built; 16 tests pass on the gcd test bed | `make tcl-test`, `make tcl-unit` |
| judging: signoff configuration of a patched layout, comparison against the noise band, ideal-model excuse of endpoints, baseline script | built; 29 judge tests pass | `make judge-test`, runs/judge-bed.md, runs/judge-ideal.md |
| two FFT changes end to end on the reduced block (twiddle_saturation, frame_valid_off_by_one) | every bar passes (62 of 62 each); patches of 17 and 5 cells against baselines of 59 and 61. The reduced flow rebuilds its start byte for byte (CI's 6_final.odb equals the local one), so its noise band, measured once (at most 3.2 ps), is committed under the start's checksum in tests/cases/fft/bands/ | `make eco SIZE=reduced` on commit 0009a35 with the committed band |
| the ten FFT changes end to end at full size | run on all ten: channel_tag_order (0 cells) and reorder_address_swap (7) pass every bar, twiddle_saturation and frame_valid_off_by_one every bar but one TT hold WNS, first_stage_halving (0 cells) every bar but the cell bar; the other five fail their timing or did not finish (round_half_even, twiddle_enable_polarity and fifo_almost_full were stopped in their remap rounds, delay_bank_swap in its engine); cell bar met by 4 of 10 | runs/fft-drop1/README.md, summary.md |
| planted faults (engine, Tcl layer, FFT constraints) | all three caught (8 of 8 runner checks) | tests/faults/table.tsv, runs/faults.md |
| CI | every step passes, the two reduced ECOs included, with no listed miss; 1,450 s of wall time | `.ci/run` on a clean clone of commit ad8f919 (later commits change only documents and records) |

## Known issues

Missed targets and parts not built:

1. The first drop at full size misses its bars. Two ECOs pass every bar
   (channel_tag_order, reorder_address_swap), and the cell bar is met by 4 of
   10 against 8. round_half_even (12 SRAM inputs missed setup by up to
   124 ps after its first apply) and twiddle_enable_polarity (3,226 failing
   endpoints, WNS -1319 ps, after its first apply) were stopped in their
   remap rounds. fifo_almost_full (173 cells, 4,148
   targets) left 685 failing setup endpoints after its first
   apply and was stopped. conjugate_output fails timing on `out_im` (WNS
   -436 ps), slew at 24 pins and one M2 short. delay_bank_swap kept the
   engine busy 58 minutes without a result. Every run and its cause is in
   runs/fft-drop1/README.md. The combined ECO and the second drop were not
   run.
2. The full FFT start misses setup by 0.5 ps on one endpoint at SS in the func
   mode (`u_core.g_stage[1].g_twiddle.u_twiddle.acc_im[31]`), since its core
   clock sits at the limit found for it (1450 ps). It is listed in
   signoff/pending. Its io-mode hold at FF has 0.5 ps of margin, and two of
   the three noise reruns took that endpoint below zero.
3. The full FFT's utilisation is 59.7% (cells, taps and SRAMs over the core),
   against about 65%. Raising it needs a new start, a new noise band and new
   runs of every ECO.
4. The noise band of a func-mode hold WNS at TT is 0.0 ps, because none of
   the three reroutes moved it. Patches that route near the core reset tree
   move it by 0.007 ps (twiddle_saturation) and 0.1 ps
   (frame_valid_off_by_one), which fails the WNS bar there.
5. The reduced FFT synthesises to 7,266 cells against the planned 5,000, and
   its detailed route is most of CI's time.
6. CI judges WNS and TNS of its two ECOs against a band committed under the
   reduced start's checksum, since the flow rebuilds that start byte for byte
   (checked once, on commit 0009a35). A flow change that moves the start
   leaves CI without a band, and both ECO steps then fail until the band is
   measured again (`flow/scripts/fft_noise.sh reduced`, 39 minutes).
7. CI's wall time is 1,450 s against its twenty-minute aim (commit ad8f919,
   partly beside two full-size ECOs). The reduced flow took 968 s of it, the planted
   faults 478 s and each reduced ECO about 420 s. On a busier machine
   (commit 0009a35, up to five full-size ECOs beside it) it took 2,728 s.
8. The Viterbi block is 11,822 cells after synthesis against about 22,000.
   The arithmetic is in its chapter. The block and its changes are frozen, so
   the size stays. Its flow has not been run, so it has no placement picture.
9. The baseline lists the key points that a name-paired Yosys check finds
   different between the start's netlist and the revision's, both from the
   flow's synthesis. Where the two syntheses name the registers of a delay
   shift chain differently, it finds far more than the stock check of the
   change itself (first_stage_halving 2,575 against 117, conjugate_output
   2,528 against 17), and its count is then too high. conjugate_output's
   baseline also did not fit: detailed placement failed on 12,025 copied
   cells. The baseline's repair is confined to the copied cells and the nets
   that the copy made.
10. Patches for changes deep in the fan-in are large. On the Viterbi netlists
    (no routing) four of the ten changes gave 553 to 6,608 cells. On the FFT
    the inverted twiddle enable gave 152 cells where the review case expects
    two, and the engine ran 58 minutes on delay_bank_swap (452 differing key
    points, 316 of them SRAM pins) without a result before it was stopped.
11. Register pairing proves by induction only classes with more than one
    register on a side or members of opposite phase. One-to-one pairs found
    by signatures get no base case, a synchronous reset counts as no reset,
    and a class whose proof is undecided is dropped, so its registers become
    new or dead.
12. The engine times both corners with one extraction, because the kit's
    rules hold one RC model. Judging uses signoff's own extraction.
13. The engine places new cells only in existing gaps and never moves a
    neighbour, and it takes the width of a master that the block does not use
    from its Liberty area.
14. The proof after mapping reuses the logic session's solver, so it is
    sound but not an independent second check. The judged equivalence is
    signoff's.
15. The FFT RTL clears each domain's peer-ready flag asynchronously, and that
    flag feeds ordinary logic on the other clock (`step` in the core,
    `in_ready` and `cfg_ready` on the io side). A reset asserted near an edge
    of the other clock can leave the core's position counters or a
    configuration write half applied. Zero-delay simulation cannot show it.
    The block is frozen with its changes, so the fix waits for a new block
    revision.
16. The ideal model that excuses an endpoint is a heuristic (fastest cell per
    instance at its load, free buffer trees on high fanout), checked only
    against signoff on two layouts of one change (runs/judge-ideal.md).
17. apply at full size is slow and large on a loaded machine. A patch that
    spans the die routes over a window of most of the die: 20 to 45 minutes
    for 200 to 340 nets (142 minutes for fifo_almost_full's 333), with route
    processes of 6 to 14 GB. The check of the whole spliced window took 18 to
    29 GB, so apply now checks only around the pins that trimmed nets lost,
    but it makes one checker call for each, which took most of an hour with
    hundreds of them (twiddle_enable_polarity).
18. signoff's rtl check cannot judge the reduced FFT, because the design file
    carries no top-level parameters; it is a `tool:` row in signoff/pending,
    and equiv of the final netlist against the reduced synthesis stands in.

Known misses in CI would be listed, with their reasons, in tests/known_misses.tsv, which is empty now.
