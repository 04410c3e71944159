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
| `make viterbi-block` | the Viterbi block through the flow and its start figures |

A full-size ECO peaks near 16 GB in apply's route and 9 GB in signoff, so
`scripts/eco/block_eco` starts each heavy step only when enough memory is
free, one start at a time on the machine.

## Status

Figures below name the run that made them. Runs are recorded in runs/.

| item | state | where it comes from |
|---|---|---|
| specification, formats, review table (15 rows), user guide | written | doc/ |
| FFT block RTL, full and reduced, smoke bench against a reference model in both modes, single-domain resets in mid-traffic, first-cycle transfers, a failing negative run, crossing assertions | met | `tests/cases/fft/run_smoke.sh`, `run_crossing_faults.sh` |
| Viterbi block RTL, bench, reduced configuration | met, but 11,822 cells by the specification's synthesis script against about 22,000 (17,424 in the flow's own synthesis, buffers included) | `tests/cases/viterbi/run_smoke.sh`, doc/blocks/viterbi.rst |
| Viterbi start on IHP SG13G2 at full size: 4 RM_IHPSG13_1P_64x64_c2_bm_bist, 9.3 ns near the limit found, 67.8% utilisation, 374 spares (22 flops) | routed; signoff timing (both modes, both corners), layout, logic and the kit's DRC deck pass, setup +68 ps and hold +26 ps at worst; no noise band, no reduced size | runs/viterbi-block/README.md (viterbi-full-7ce681d617a4, commit 091dcf1 with the flow files it was built from) |
| 25 late changes, each with differing key points at full size (the FFT's CI pair at reduced size too), frozen by checksum | met | runs/changes/fft.md, runs/changes/viterbi.md, `scripts/changes/check_frozen.sh` |
| full FFT start: 43,410 cells after synthesis, 51,796 placed without fill, decap and taps, 12 fakeram7_256x32, 904 spares (1.92%, 64 of them flops), clocks of 1450 ps and 2230 ps | routed; signoff layout and logic pass, timing passes but for one endpoint 0.5 ps short at SS in the func mode; utilisation 59.7%. Rebuilt from committed files on a new machine with identical signoff figures | runs/fft-block/README.md (build folder fft-full-d9f0afadf2da, flow files of commit 23a29ca; rebuilt on 2e0dfb6 in 45 minutes) |
| noise band of the full start, three reroutes | measured: at most 2.3 ps (hold WNS, io mode, SS); the rebuilt start gave the same band to the last digit | runs/fft-block/README.md, runs/fft-block/band.tsv |
| reduced FFT through the flow | signoff timing, layout and logic pass at 820 ps and 1260 ps | runs/fft-block/README.md (fft-reduced-18dca4502bcc) |
| baseline counts of the ten FFT changes | counted and proved equal for all ten (82 to 35,270 cells; delay_bank_swap 4,711). Key points come from Yosys's sequential equivalence check (`scripts/baseline/stock_keypoints`), which gives `eco_engine compare`'s list on all ten; compare runs beside it and proves the result. fifo_almost_full's and twiddle_enable_polarity's counts are their cones alone, since placement and repair did not finish in 1800 s | runs/fft-drop1/README.md, summary.md, runs/baseline-stock-check.md |
| engine: readers, AIG, SAT, pairing with induction for merged, duplicated and inverted classes, net equivalence, patch (repeater-tree points), mapping (balanced remap of slow patches, timing cells sized for their load, patch nets split where the slew at their far sinks misses the limit, hold mended to the start's WNS), MCF routing, timing estimate, change list and report, `compare` for the baseline | built; 39 unit and acceptance tests pass, and phys_balance fails one check (a listed miss) | `make engine-test`, `make engine-balance-test` |
| Tcl layer: export, apply (scratch-session routing with held wires as drawn, trimmed nets rerouted when their stub breaks a rule, checks around lost pins merged into few windows), run with the remap round applied to the start, clock-wire check, replay | built; 16 tests pass on the gcd test bed, 44 unit checks; the wiring checks around clock wires fail 7 of 22 (listed misses) | `make tcl-test`, `make tcl-unit`, `make tcl-keepout-test` |
| judging: signoff configuration of a patched layout, comparison against the noise band, ideal-model excuse of endpoints, baseline script | built; 50 judge tests pass | `make judge-test`, runs/judge-bed.md, runs/judge-ideal.md |
| two FFT changes end to end on the reduced block (twiddle_saturation, frame_valid_off_by_one) | every bar passes (62 of 62 each); patches of 17 and 5 cells against baselines of 59 and 61. The reduced flow rebuilds its start byte for byte (CI's 6_final.odb equals the local one), so its noise band, measured once (at most 3.2 ps), is committed under the start's checksum in tests/cases/fft/bands/ | CI rehearsals on clean clones of f663306 and 169618e, with the committed band |
| the ten FFT changes end to end at full size | fourth pass, engine of 92420b9: channel_tag_order, first_stage_halving and reorder_address_swap pass every bar; fifo_almost_full passes every bar judged, but its cell bar could not be judged (the baseline's legaliser failed); twiddle_enable_polarity misses only the SS setup WNS (-1.6 ps on the start's own failing endpoint); frame_valid_off_by_one and delay_bank_swap miss only a TT hold WNS whose band is 0.0 ps, twiddle_saturation that and the SS setup WNS; round_half_even and conjugate_output miss setup and slew. The cell bar is met by every ECO whose baseline was counted | runs/fft-drop1/README.md, summary.md (run from commits 92420b9 to a77a761 on 2026-12-22) |
| the ten changes as one ECO (`make fft-combined`) | built; the engine stops at its retiming guard (known issue 22) | build/eco/fft-full/drop1_combined (not committed) |
| planted faults (engine, Tcl layer, FFT constraints) | all three caught (8 of 8 runner checks) | tests/faults/table.tsv, runs/faults.md |
| CI | every step passes but the two listed misses (engine-balance, tcl-keepout), the two reduced ECOs included; 1,979 s of wall time beside four full-size ECOs | `.ci/run` on a clean clone of commit f68eedc with an empty HOME (later commits change only documents and records); 2,039 s on 92420b9 |

## Known issues

Missed targets and parts not built:

1. The first drop at full size misses its bars, though the cell bar is met by
   every ECO judged (runs/fft-drop1/README.md, fourth pass, engine of commit
   92420b9). channel_tag_order, first_stage_halving, reorder_address_swap and
   fifo_almost_full pass every bar. twiddle_enable_polarity now has no slew
   violation (7 buffers for its 342 moved pins) and misses only the SS setup
   WNS of the func mode (-1.6 ps against -0.5 ps, band 0.27 ps, item 23).
   frame_valid_off_by_one and delay_bank_swap (24 cells against the
   baseline's 4,711) miss only the TT hold WNS of item 4, and
   twiddle_saturation that and the SS setup WNS (-0.8 ps). conjugate_output
   misses setup on `out_im` (-340 ps at SS, item 21), leaves two slew
   violations on patch cells that drive one far sink each (the split of
   item 19 needs two sinks) and one output port without its buffer.
   round_half_even misses setup at three endpoints (-25 ps at SS, against
   -70 ps in the third pass), the FF and TT hold WNS, and leaves six slew
   violations on a tapped block net and its far sinks (item 19).
   fifo_almost_full's baseline did not place (DPL-0036 after 4,741 s), and
   the baseline script takes the cones alone only after a time-out or when
   they exceed the free area, so its cell bar was not judged.
   The combined ECO stops in the engine (item 22), so the second drop was
   not run.
2. The full FFT start misses setup by 0.5 ps on one endpoint at SS in the func
   mode (`u_core.g_stage[1].g_twiddle.u_twiddle.acc_im[31]`), since its core
   clock sits at the limit found for it (1450 ps). It is listed in
   signoff/pending. Its io-mode hold at FF has 0.5 ps of margin, and two of
   the three noise reruns took that endpoint below zero.
3. The full FFT's utilisation is 59.7% (cells, taps and SRAMs over the core),
   against about 65%. Raising it needs a new start, a new noise band and new
   runs of every ECO.
4. The noise band of a func-mode hold WNS at TT is 0.0 ps, because none of
   the three reroutes moved it, and ECOs move it by 0.02 to 0.2 ps on one
   path without a patch cell on it (in the fourth pass delay_bank_swap to
   30.9 ps, frame_valid_off_by_one to 31.0 ps and twiddle_saturation just
   under 31.1 ps, against 31.1 ps at the start).
   The cause is the clock's extracted capacitance: apply routes a tapped
   net again whole, and in frame_valid_off_by_one a clock net lost 0.45 fF
   of coupling to one such net, so the launch clock of the worst TT hold
   path arrived 0.1 ps earlier. Routing only a branch of a tapped net and
   keeping patch wiring out of the extractor's reach of clock wires cut the
   clock nets that changed on the reduced frame_valid_off_by_one from 10 to
   4, but not to none, and at full size it left a change list that the
   earlier routing applies with a violation no release cleared, so it was
   taken out (commits dcf553e to a456073). The same checks on the gcd bed
   are listed misses (item 20). apply times the flow's two corners only, so
   the tool never sees the TT corner that signoff judges.
5. The reduced FFT synthesises to 7,266 cells against the planned 5,000, and
   its detailed route is most of CI's time.
6. CI judges WNS and TNS of its two ECOs against a band committed under the
   reduced start's checksum, since the flow rebuilds that start byte for byte
   (checked once, on commit 0009a35). A flow change that moves the start
   leaves CI without a band, and both ECO steps then fail until the band is
   measured again (`flow/scripts/fft_noise.sh reduced`, 39 minutes).
7. CI's wall time depends on the load beside it: 1,069 s on a clean clone of
   commit c0f9e57 on a quiet machine, 1,097 to 1,198 s with one full-size
   ECO running, 1,634 s (834400a) and 2,077 s (6566078) with four or five
   beside it, and 2,039 s on 92420b9 beside three full-size ECOs, the noise
   band's reroutes and the Viterbi flow. The reduced flow takes 658 to 1,176 s of it and the
   planted faults 408 to 926 s, so the twenty-minute aim holds only on a
   quiet machine.
8. The Viterbi block is 11,822 cells by the specification's synthesis script
   (17,424 in the flow's own synthesis, buffers included) against about
   22,000. The arithmetic is in its chapter. The block and its changes are
   frozen, so the size stays. Its start is routed and passes signoff
   (runs/viterbi-block), but its noise band, its baselines and its ten ECOs
   were not run, and it has no reduced flow. The floorplan that the SRAMs
   forced (1632 x 382 um, two SRAMs on each long edge) and the 9.3 ns period
   are recorded in runs/viterbi-block but not yet in doc/blocks/viterbi.rst,
   which still plans 830 x 620 um.
9. The baseline's key points come from Yosys's own check, but with two rules
   that the script adds (a register left unpaired by name in a scope pairs
   with the other side's lone register, and ports and macro pins are read
   through their own buffers); name pairing alone flagged 2,571 key points of
   first_stage_halving where 96 differ (runs/baseline-stock-check.md). The
   lone-register rule is a name rule and holds here because no scope has two
   such registers. The check takes 6 to 21 minutes a change at full size, and
   the baseline's proof is still `eco_engine compare`. The
   cones of fifo_almost_full (35,270 cells) and twiddle_enable_polarity
   (19,391) did not finish placement and repair in the 1800 s that the third
   pass gave them, so their counts are the cones alone, a lower bound. In the
   fourth pass twiddle_enable_polarity's did the same, and fifo_almost_full's
   legaliser stopped with DPL-0036, which the script does not count (item 1). The
   baseline's repair is confined to the copied cells and the nets that the
   copy made, and it stops early (RSZ-3006) where a copied net reaches an
   SRAM pin, so several repair counts are lower bounds too.
10. Patches for changes deep in the fan-in are large. On the Viterbi
    netlists (no routing) four of the ten changes gave 553 to 6,608 cells.
    Macros are paired by name, so delay_bank_swap (two identical SRAM banks
    that swap roles) is patched by moving each macro's control pins and
    inverting every bit's read select, not by renaming; signoff's equiv pairs
    macros by name as well.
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
    to 62 minutes in the drop's second pass, 14 to 51 minutes in the third
    and 5 to 39 minutes in the fourth, with route processes of up to 17 GB
    (twiddle_enable_polarity). In the fourth pass, judges that a finished
    noise band released together and applies beside them ran the 48 GB
    machine out of memory twice, and the kernel killed two signoff runs, a
    replay's route and a baseline; those steps were run again. Heavy steps
    now start one at a time under a machine-wide lock, but a step that grows
    after the three minutes the lock waits can still run the machine short.
18. signoff's rtl check cannot judge the reduced FFT, because the design file
    carries no top-level parameters; it is a `tool:` row in signoff/pending,
    and equiv of the final netlist against the reduced synthesis stands in.
19. The checks on taps into block nets estimate slew at the driver's output
    alone, so they hold it to 80% of the limit (new patch nets are timed on
    their wire tree up to the far sink). A tap is moved to a nearer net of the same
    buffer tree by the distance to that net's nearest pin, so a root net
    whose wire passes near the loads could still take the load. Separate
    patches that tap one net each get their own buffer where one shared
    buffer would do, and in a test variant four buffers still left the net
    over its capacitance limit by the estimate of the test.
20. CI lists two steps as known misses in tests/known_misses.tsv, each line
    with what was seen. engine-balance: on the dev block's slow ripple patch
    the balanced cover that the flow chooses ends with hold at -26.6 ps,
    since every hold-mending pass that would reach the start's hold WNS takes
    setup below the margin by the estimate and is undone. tcl-keepout: seven
    wiring checks fail on the gcd bed, because patch routing reroutes a
    tapped net whole and keeps no distance from clock wires (item 4). A miss
    is matched by step, not by check, so a new failure inside a listed step
    would also read as the miss.
21. conjugate_output's revision may not meet the period on `out_im` at all:
    the revised RTL taken through the block's own flow from synthesis, with
    its repair steps, missed setup there by 15.3 ps after clock tree
    synthesis and 29.0 ps after global routing (20 endpoints). That run was
    stopped in detailed routing to free the machine. By the specification's
    rule a failed stock run excuses no endpoint.
22. The ten first-drop changes together (`make fft-combined`) stop in the
    engine's guard against retimed revisions: "registers only in the block:
    cfg_scale[0], u_core.frame_cfg[12], ... registers only in the revision:
    cfg_conjugate, u_out_fifo.wr_binary[4]; both feed u_core.frame_cfg[0]".
    A configuration bit that one change drops and a bit that another adds
    feed the same frame register, which the guard reads as retiming. The
    guard refuses any such pair, so the combined ECO, and with it the
    second drop, has no start. Telling the two cases apart was not built.
23. The start's own failing endpoint (`acc_im[31]`, -0.5 ps at SS, band
    0.27 ps) moves with patches that do not touch its path. In
    twiddle_enable_polarity the nets of that path gained 0.1 to 0.15 fF of
    coupling from the new enable wiring routed beside them, and the arrival
    grew by 1.3 ps (-1.6 ps). Patch routing keeps no distance from nets of
    low slack, and the engine's estimate has no coupling term.
