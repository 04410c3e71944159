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
| `make eco BLOCK=fft CHANGE=NAME` | one ECO, judged |
| `make viterbi-block` | the Viterbi block through the flow, its start figures and its noise band |

A full-size ECO peaked near 16 GB in apply's route before the patch was
routed in cut windows (7.6 GB for round_half_even now, runs/apply-route)
and near 9 GB in signoff, so `scripts/eco/block_eco` starts each heavy step
only when enough memory is free, one start at a time on the machine.

## Status

Figures below name the run that made them. Runs are recorded in runs/.

| item | state | where it comes from |
|---|---|---|
| specification, formats, review table (15 rows), user guide | written | doc/ |
| FFT block RTL, full and reduced, smoke bench against a reference model in both modes, single-domain resets in mid-traffic, first-cycle transfers, a failing negative run, crossing assertions | met | `tests/cases/fft/run_smoke.sh`, `run_crossing_faults.sh` |
| Viterbi block RTL, bench, reduced configuration | met, but 11,822 cells by the specification's synthesis script against about 22,000 (17,424 in the flow's own synthesis, buffers included) | `tests/cases/viterbi/run_smoke.sh`, doc/blocks/viterbi.rst |
| Viterbi start on IHP SG13G2 at full size: 4 RM_IHPSG13_1P_64x64_c2_bm_bist, 9.3 ns near the limit found, 67.8% utilisation, 374 spares (22 flops) | routed; signoff timing (both modes, both corners), layout, logic and the kit's DRC deck pass, setup +61 ps and hold +26 ps at worst; noise band of three reroutes measured (at most 12 ps of setup WNS and 28 ps of hold WNS, slow corner); no reduced size | runs/viterbi-block/README.md (viterbi-full-7ce681d617a4, commit 091dcf1 with the flow files it was built from) |
| 25 late changes, each with differing key points at full size (the FFT's CI pair at reduced size too), frozen by checksum | met | runs/changes/fft.md, runs/changes/viterbi.md, `scripts/changes/check_frozen.sh` |
| full FFT start: 43,410 cells after synthesis, 52,444 placed without fill, decap and taps, 12 fakeram7_256x32, 916 spares (1.91%, 61 of them flops), clocks of 1450 ps and 2230 ps, 65.5% utilisation | routed; signoff timing (both modes, three corners, setup +2.9 ps and hold +7.9 ps at worst), layout and logic pass | runs/fft-block/README.md (fft-full-3ee60e8995df, flow files of commit c5ed8b6) |
| noise band of the full start, three reroutes | measured: at most 4.3 ps (setup WNS, func mode, SS), every TNS band zero | runs/fft-block/README.md, runs/fft-block/band.tsv |
| reduced FFT through the flow | signoff timing, layout and logic pass at 820 ps and 1260 ps | runs/fft-block/README.md (fft-reduced-18dca4502bcc) |
| baseline counts of the FFT changes on the 65.5% start | counted and proved equal for nine (82 to 35,270 cells; delay_bank_swap 4,720 counted, its ECO still running). Key points come from Yosys's sequential equivalence check (`scripts/baseline/stock_keypoints`), and `eco_engine compare` proves the result. twiddle_enable_polarity's and fifo_almost_full's counts are their cones alone, since the legaliser found no legal sites for the copies | runs/fft-drop1/README.md, summary.md, runs/baseline-stock-check.md |
| engine: readers, AIG, SAT, pairing with induction for merged, duplicated and inverted classes, net equivalence, patch (repeater-tree points), mapping (balanced remap of slow patches, timing cells sized for their load, patch nets split where the slew at their far sinks misses the limit and far loads given a trunk repeater, tap branches timed to their far loads, port inputs read through the port buffers, hold mended to the start's WNS), MCF routing, timing estimate, change list and report, `compare` for the baseline | built; 44 unit and acceptance tests pass, and phys_balance fails one check (a listed miss) | `make engine-test`, `make engine-balance-test` |
| Tcl layer: export, apply (scratch-session routing with held wires as drawn, trimmed nets rerouted when their stub breaks a rule, checks around lost pins merged into few windows), run with the remap round applied to the start, clock-wire check, replay | built; 16 tests pass on the gcd test bed, 44 unit checks; the wiring checks around clock wires fail 7 of 22 (listed misses) | `make tcl-test`, `make tcl-unit`, `make tcl-keepout-test` |
| judging: signoff configuration of a patched layout, comparison against the noise band, ideal-model excuse of endpoints, baseline script | built; 50 judge tests pass | `make judge-test`, runs/judge-bed.md, runs/judge-ideal.md |
| two FFT changes end to end on the reduced block (twiddle_saturation, frame_valid_off_by_one) | every bar passes (62 of 62 each); patches of 17 and 5 cells against baselines of 59 and 61. The reduced flow rebuilds its start byte for byte (CI's 6_final.odb equals the local one), so its noise band, measured once (at most 3.2 ps), is committed under the start's checksum in tests/cases/fft/bands/ | CI rehearsals on clean clones of f663306 and 169618e, with the committed band |
| the ten FFT changes end to end at full size | fifth pass, on the 65.5% start with the engine of 83d46ac: first_stage_halving, twiddle_enable_polarity, twiddle_saturation, channel_tag_order, reorder_address_swap and frame_valid_off_by_one pass every bar; fifo_almost_full misses one WNS by 0.2 ps against a band of 0.1 ps; round_half_even misses setup at three endpoints (-37.5 ps); conjugate_output misses setup on `out_im` (-139 ps) and leaves one bare port; delay_bank_swap was still running. Nine of ten meet the cell bar | runs/fft-drop1/README.md, summary.md (run from commit 83d46ac, 2026-12-22 20:44 to 00:20 UTC); the passes on the previous start in runs/fft-drop1/fourth-pass.md and earlier |
| the ten changes as one ECO (`make fft-combined`) | the engine gives a change list (653 cells) on the 65.5% start; apply was stopped to free memory, so it has no judged result (known issue 21) | build/eco/fft-full/drop1_combined of a clone at ea157b7 (not committed) |
| planted faults (engine, Tcl layer, FFT constraints) | all three caught (8 of 8 runner checks) | tests/faults/table.tsv, runs/faults.md |
| CI | every step passes but the two listed misses (engine-balance, tcl-keepout), the two reduced ECOs included; 1,381 s of wall time beside one full-size ECO, and 2,116 s on ea157b7 beside three full-size ECOs, the combined ECO and the FFT noise band | `.ci/run` on clean clones of commits eda7edb and ea157b7 with an empty HOME (later commits change only documents and records) |

## Known issues

Missed targets and parts not built:

1. The first drop at full size misses its bars (runs/fft-drop1/README.md,
   fifth pass, on the 65.5% start with the engine of commit 83d46ac). Six
   ECOs pass every bar (first_stage_halving, twiddle_enable_polarity,
   twiddle_saturation, channel_tag_order, reorder_address_swap,
   frame_valid_off_by_one), and nine of ten meet the cell bar.
   fifo_almost_full misses only the io-mode TT setup WNS, by 0.2 ps against
   a band of 0.1 ps (item 2). round_half_even misses setup at SS at two SRAM
   data inputs and a butterfly register (-37.5 ps), with no slew violation
   left. conjugate_output misses setup on `out_im` (-139 ps, item 20) and
   leaves one input port (`cfg_data[2]`) meeting patch logic with no
   buffer; the engine of commit 78cae2c reads such an input through the
   port buffer, but was not run at full size. delay_bank_swap was still in
   apply when the record was written, so it has no verdict in this pass
   (it missed only a TT hold WNS on the previous start). The combined ECO
   has no judged result (item 21), so the second drop was not run.
2. The noise band is narrow (at most 4.3 ps on the 65.5% start, and 0.1 to
   0.2 ps on several WNS figures), because every rerun routes the same
   guides, while an ECO's routing moves wires that no rerun moves. Apply
   routes a tapped net again whole, so a clock net's extracted coupling, and
   with it a launch clock's arrival, can move by a fraction of a
   picosecond. On the previous start this failed the func-mode TT hold WNS
   (band 0.0 ps) of three ECOs. In the fifth pass fifo_almost_full misses
   only the io-mode TT setup WNS, by 0.2 ps against a band of 0.1 ps.
   Routing only a branch of a tapped net and keeping patch wiring out of
   the extractor's reach of clock wires cut the clock nets that changed on
   the reduced frame_valid_off_by_one from 10 to 4, but not to none, and at
   full size it left a change list that the earlier routing applies with a
   violation no release cleared, so it was taken out (commits dcf553e to
   a456073). The same checks on the gcd bed are listed misses (item 19).
   apply times the flow's two corners only, so the tool never sees the TT
   corner that signoff judges.
3. The reduced FFT synthesises to 7,266 cells against the planned 5,000, and
   its detailed route is most of CI's time.
4. CI judges WNS and TNS of its two ECOs against a band committed under the
   reduced start's checksum, since the flow rebuilds that start byte for byte
   (checked once, on commit 0009a35). A flow change that moves the start
   leaves CI without a band, and both ECO steps then fail until the band is
   measured again (`flow/scripts/fft_noise.sh reduced`, 39 minutes).
5. CI's wall time depends on the load beside it: 1,069 s on a clean clone of
   commit c0f9e57 on a quiet machine, 1,097 to 1,198 s with one full-size
   ECO running, 1,634 s (834400a) and 2,077 s (6566078) with four or five
   beside it, and 2,039 s on 92420b9 beside three full-size ECOs, the noise
   band's reroutes and the Viterbi flow, and 2,116 s on ea157b7 beside three
   full-size ECOs, the combined ECO and the FFT noise band, and 1,381 s on
   eda7edb beside one. The reduced flow
   takes 658 to 1,176 s of it and the planted faults 408 to 1,000 s, so the
   twenty-minute aim holds only on a quiet machine.
6. The Viterbi block is 11,822 cells by the specification's synthesis script
   (17,424 in the flow's own synthesis, buffers included) against about
   22,000. The arithmetic is in its chapter. The block and its changes are
   frozen, so the size stays. Its start is routed and passes signoff, and
   its noise band is measured (runs/viterbi-block), but its baselines and its
   ten ECOs were not run (its changes wait for their release), and it has no
   reduced flow.
7. The baseline's key points come from Yosys's own check, but with two rules
   that the script adds (a register left unpaired by name in a scope pairs
   with the other side's lone register, and ports and macro pins are read
   through their own buffers); name pairing alone flagged 2,571 key points of
   first_stage_halving where 96 differ (runs/baseline-stock-check.md). The
   lone-register rule is a name rule and holds here because no scope has two
   such registers. The check takes 6 to 21 minutes a change at full size, and
   the baseline's proof is still `eco_engine compare`. The
   cones of fifo_almost_full (35,270 cells) and twiddle_enable_polarity
   (19,391) find no legal sites on the 65.5% start (the legaliser stops with
   DPL-0036), so their counts are the cones alone, a lower bound. The
   baseline's repair is confined to the copied cells and the nets that the
   copy made, and it stops early (RSZ-3006) where a copied net reaches an
   SRAM pin, so several repair counts are lower bounds too.
8. Patches for changes deep in the fan-in are large. On the Viterbi
    netlists (no routing) four of the ten changes gave 553 to 6,608 cells.
    Macros are paired by name, so delay_bank_swap (two identical SRAM banks
    that swap roles) is patched by moving each macro's control pins and
    inverting every bit's read select, not by renaming; signoff's equiv pairs
    macros by name as well.
9. Register pairing proves by induction only classes with more than one
    register on a side or members of opposite phase. One-to-one pairs found
    by signatures get no base case, a synchronous reset counts as no reset,
    and a class whose proof is undecided is dropped, so its registers become
    new or dead.
10. The engine times both corners with one extraction, because the kit's
    rules hold one RC model. Judging uses signoff's own extraction.
11. The engine places new cells only in existing gaps and never moves a
    neighbour, and it takes the width of a master that the block does not use
    from its Liberty area.
12. The proof after mapping reuses the logic session's solver, so it is
    sound but not an independent second check. The judged equivalence is
    signoff's.
13. The FFT RTL clears each domain's peer-ready flag asynchronously, and that
    flag feeds ordinary logic on the other clock (`step` in the core,
    `in_ready` and `cfg_ready` on the io side). A reset asserted near an edge
    of the other clock can leave the core's position counters or a
    configuration write half applied. Zero-delay simulation cannot show it.
    The block is frozen with its changes, so the fix waits for a new block
    revision.
14. The ideal model that excuses an endpoint is a heuristic (fastest cell per
    instance at its load, free buffer trees on high fanout), checked only
    against signoff on two layouts of one change (runs/judge-ideal.md).
15. apply at full size is slow and large on a loaded machine. A patch that
    spans the die routes over a window of most of the die. One apply took 6
    to 62 minutes in the drop's second pass, 14 to 51 minutes in the third
    and 5 to 39 minutes in the fourth, with route processes of up to 17 GB
    (twiddle_enable_polarity). In the fourth pass, judges that a finished
    noise band released together and applies beside them ran the 48 GB
    machine out of memory twice, and the kernel killed two signoff runs, a
    replay's route and a baseline; those steps were run again. Heavy steps
    now start one at a time under a machine-wide lock, but a step that grows
    after the three minutes the lock waits can still run the machine short,
    and the noise band's reroutes take no part in the lock. In the fifth
    pass the kernel ended a band reroute (14 GB) and round_half_even's final
    apply (9.5 GB) that way; both were run again. The patch is now routed in
    windows cut at 150 nets (runs/apply-route): round_half_even took 21 to
    24 minutes with its largest child at 7.6 GB (22 minutes and 10.0 GB
    before), and conjugate_output 22 minutes at 7.6 GB (27 minutes and
    6.4 GB before). The aim of 15 minutes is not met, because the router's
    own time did not fall, and twiddle_enable_polarity was not run again.
16. signoff's rtl check cannot judge the reduced FFT, because the design file
    carries no top-level parameters; it is a `tool:` row in signoff/pending,
    and equiv of the final netlist against the reduced synthesis stands in.
17. The checks on taps into block nets estimate the slew at the driver's
    output with the added load, and at the tap's farthest new load through
    the Elmore delay of the tap's own routed branch, but not through the
    block net's existing wire up to the tap point. A tap is moved to a
    nearer net of the same buffer tree by the distance to that net's
    nearest pin, so a root net whose wire passes near the loads could still
    take the load. Separate patches that tap one net each get their own
    buffer where one shared buffer would do, and in a test variant four
    buffers still left the net over its capacitance limit by the estimate of
    the test.
18. A patch input on a port's own net is read from the port buffer's tree,
    but when every net of that tree is at its fanout limit the engine falls
    back to the port net, so the port then meets logic with no buffer. A
    variant of the acceptance case port_buffer with the input buffer's net
    at a fanout limit of one showed it. The output side of the same variant
    was handled with a new buffer.
19. CI lists two steps as known misses in tests/known_misses.tsv, each line
    with what was seen. engine-balance: on the dev block's slow ripple patch
    the balanced cover that the flow chooses ends with hold at -26.6 ps,
    since every hold-mending pass that would reach the start's hold WNS takes
    setup below the margin by the estimate and is undone. tcl-keepout: seven
    wiring checks fail on the gcd bed, because patch routing reroutes a
    tapped net whole and keeps no distance from clock wires (item 2). A miss
    is matched by step, not by check, so a new failure inside a listed step
    would also read as the miss.
20. conjugate_output's revision may not meet the period on `out_im` at all:
    the revised RTL taken through the block's own flow from synthesis, with
    its repair steps, missed setup there by 15.3 ps after clock tree
    synthesis and 29.0 ps after global routing (20 endpoints), on the
    previous start's settings. That run was stopped in detailed routing to
    free the machine. By the specification's rule a failed stock run excuses
    no endpoint. The patch misses by 139 ps in the fifth pass.
21. The ten first-drop changes together (`make fft-combined`) now pass the
    engine: its guard against retimed revisions asks whether a dropped
    register's next state is a function of the added registers' next states
    (or the reverse), so a configuration bit that one change drops and a bit
    that another adds, both read by one frame register, are accepted, and
    the mapping no longer closes a loop through a relocated tap. On the 66%
    start the engine gave 653 cells (543 logic, 110 timing) in 1,000 s. The
    run was stopped in apply's routing to free memory for the noise band,
    so the combined ECO has no judged result, and the second drop, which
    starts from it, was not run.
22. Patches move the arrival of paths that they do not touch, through
    coupling. On the previous start, twiddle_enable_polarity's new enable
    wiring added 0.1 to 0.15 fF to the nets of the start's worst setup path
    and 1.3 ps to its arrival. Patch routing keeps no distance from nets of
    low slack, and the engine's estimate has no coupling term.