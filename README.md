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
| baseline counts of the ten FFT changes | counted and proved equal for nine (82 to 35,270 cells). Key points and proof come from `eco_engine compare`; fifo_almost_full's and twiddle_enable_polarity's counts are their cones alone, since placement and repair did not finish in 1800 s. delay_bank_swap's baseline was not run again (the first pass's 4,714 was not proved equal) | runs/fft-drop1/README.md, summary.md |
| engine: readers, AIG, SAT, pairing with induction for merged, duplicated and inverted classes, net equivalence, patch, mapping, MCF routing, timing estimate, change list and report, `compare` for the baseline | built; 36 unit and acceptance tests pass | `make engine-test` |
| Tcl layer: export, apply (scratch-session routing with held wires as drawn, trimmed nets rerouted when their stub breaks a rule, checks around lost pins merged into few windows), run with the remap round applied to the start, clock-wire check, replay | built; 16 tests pass on the gcd test bed, 44 unit checks | `make tcl-test`, `make tcl-unit` |
| judging: signoff configuration of a patched layout, comparison against the noise band, ideal-model excuse of endpoints, baseline script | built; 44 judge tests pass | `make judge-test`, runs/judge-bed.md, runs/judge-ideal.md |
| two FFT changes end to end on the reduced block (twiddle_saturation, frame_valid_off_by_one) | every bar passes (62 of 62 each); patches of 17 and 5 cells against baselines of 59 and 61. The reduced flow rebuilds its start byte for byte (CI's 6_final.odb equals the local one), so its noise band, measured once (at most 3.2 ps), is committed under the start's checksum in tests/cases/fft/bands/ | CI rehearsals on clean clones of f663306 and 169618e, with the committed band |
| the ten FFT changes end to end at full size | second pass on nine: channel_tag_order, first_stage_halving, reorder_address_swap, fifo_almost_full and twiddle_enable_polarity pass every bar; twiddle_saturation and frame_valid_off_by_one miss only a TT hold WNS whose band is 0.0 ps; round_half_even and conjugate_output miss setup; delay_bank_swap was not run again. The cell bar is met by 9 of 10 | runs/fft-drop1/README.md, summary.md (commits 1925ba6 to f663306) |
| planted faults (engine, Tcl layer, FFT constraints) | all three caught (8 of 8 runner checks) | tests/faults/table.tsv, runs/faults.md |
| CI | every step passes, the two reduced ECOs included, with no listed miss; 1,069 s of wall time | `.ci/run` on a clean clone of commit c0f9e57 with an empty HOME on a quiet machine (later commits change only documents and records); 1,198 s on 169618e beside a full-size ECO |

## Known issues

Missed targets and parts not built:

1. The first drop at full size misses its bars, though the cell bar is met by
   9 of 10. Five ECOs pass every bar (channel_tag_order, first_stage_halving,
   reorder_address_swap, fifo_almost_full, twiddle_enable_polarity).
   twiddle_saturation and frame_valid_off_by_one miss only the TT hold WNS of
   item 4. round_half_even misses setup at 7 SRAM data inputs (WNS -123 ps),
   where the revised rounding reads a slow net with 15 loads, and
   conjugate_output misses setup on `out_im` (WNS -579 ps), where the
   negation is a ripple chain copied from the revision. round_half_even's
   recorded patch reads a late block net through one inverter rather than a
   copy; the rule that now keeps late nets out of a patch (commits cdf65d9
   and 169618e) came after that run, and moves the engine's worst estimate on
   the same snapshot from -94 ps to -51 ps. A full-size run with it left 9
   failing endpoints (WNS -75 ps) after its first apply, and its final apply
   stopped on 4 routing violations after three rounds. The remap round only
   replaces and resizes cells, so it cannot close either change.
   delay_bank_swap was not run again (item 10). The combined ECO and the
   second drop were not run. Every run and its cause is in
   runs/fft-drop1/README.md.
2. The full FFT start misses setup by 0.5 ps on one endpoint at SS in the func
   mode (`u_core.g_stage[1].g_twiddle.u_twiddle.acc_im[31]`), since its core
   clock sits at the limit found for it (1450 ps). It is listed in
   signoff/pending. Its io-mode hold at FF has 0.5 ps of margin, and two of
   the three noise reruns took that endpoint below zero.
3. The full FFT's utilisation is 59.7% (cells, taps and SRAMs over the core),
   against about 65%. Raising it needs a new start, a new noise band and new
   runs of every ECO.
4. The noise band of a func-mode hold WNS at TT is 0.0 ps, because none of
   the three reroutes moved it. twiddle_saturation, frame_valid_off_by_one
   and round_half_even move it by 0.007 ps, 0.1 ps and 0.9 ps, which fails
   the WNS bar there. In frame_valid_off_by_one the worst path has no patch
   cell or net on it and its clock wires equal the start's, yet its launch
   clock arrives 0.1 ps earlier; the cause was not traced further.
5. The reduced FFT synthesises to 7,266 cells against the planned 5,000, and
   its detailed route is most of CI's time.
6. CI judges WNS and TNS of its two ECOs against a band committed under the
   reduced start's checksum, since the flow rebuilds that start byte for byte
   (checked once, on commit 0009a35). A flow change that moves the start
   leaves CI without a band, and both ECO steps then fail until the band is
   measured again (`flow/scripts/fft_noise.sh reduced`, 39 minutes).
7. CI's wall time depends on the load beside it: 1,069 s on a clean clone of
   commit c0f9e57 on a quiet machine, 1,198 s on 169618e and 1,097 s on
   f663306, each with one full-size ECO running, and 1,213 s and 1,456 s on
   commits c973ff5 and fe9a6df with three to six. The reduced flow takes 658
   to 922 s of it and the planted faults 408 to 529 s, so the twenty-minute
   aim holds only on a quiet machine.
8. The Viterbi block is 11,822 cells after synthesis against about 22,000.
   The arithmetic is in its chapter. The block and its changes are frozen, so
   the size stays. Its flow has not been run, so it has no placement picture.
9. The baseline takes its key points and its proof from the engine's own
   `compare`, since a name-paired Yosys check flagged every register of a
   merged class that two syntheses name differently (first_stage_halving
   2,575 key points against 96). It is therefore not a stock check. The
   cones of fifo_almost_full (35,270 cells) and twiddle_enable_polarity
   (19,391) did not finish placement and repair in the 1800 s that the drop
   gave them, so their counts are the cones alone, a lower bound. The
   baseline's repair is confined to the copied cells and the nets that the
   copy made, and it stops early (RSZ-3006) where a copied net reaches an
   SRAM pin, so several repair counts are lower bounds too.
10. Patches for changes deep in the fan-in are large. On the Viterbi
    netlists (no routing) four of the ten changes gave 553 to 6,608 cells.
    delay_bank_swap swaps the roles of two identical SRAM banks; the engine
    pairs macros by name, so 452 key points differ, its search ends in
    copies priced at thousands of cells, and its mapping ran 25 minutes
    without a result before it was stopped. Pairing macros by function would
    show the revision equal to the start under a bank swap.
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
    spans the die routes over a window of most of the die. One apply took 6
    to 62 minutes in the drop's second pass, with route processes of up to
    16 GB (round_half_even).
18. signoff's rtl check cannot judge the reduced FFT, because the design file
    carries no top-level parameters; it is a `tool:` row in signoff/pending,
    and equiv of the final netlist against the reduced synthesis stands in.
19. The tap checks estimate slew at the driver's output alone, so they hold
    it to 80% of the limit. A tap is moved to a nearer net of the same
    buffer tree by the distance to that net's nearest pin, so a root net
    whose wire passes near the loads could still take the load. Separate
    patches that tap one net each get their own buffer where one shared
    buffer would do, and in a test variant four buffers still left the net
    over its capacitance limit by the estimate of the test.

Known misses in CI would be listed, with their reasons, in tests/known_misses.tsv, which is empty now.
