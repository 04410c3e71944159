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
| specification, formats, review table, user guide | written | doc/ |
| FFT block RTL, full and reduced, smoke bench against a reference model in both modes, single-domain resets in mid-traffic, first-cycle transfers, a failing negative run, crossing assertions | met | `tests/cases/fft/run_smoke.sh`, `run_crossing_faults.sh` |
| Viterbi block RTL, bench, reduced configuration | met, but 11,822 cells after synthesis against about 22,000 | `tests/cases/viterbi/run_smoke.sh`, doc/blocks/viterbi.rst |
| 25 late changes, each with differing key points at full size (the FFT's CI pair at reduced size too), frozen by checksum | met | runs/changes/fft.md, runs/changes/viterbi.md, `scripts/changes/check_frozen.sh` |
| reduced FFT through the flow, signoff timing, layout and logic, noise band | met at 820 ps (setup +0.2 ps, hold +7.8 ps); widest band 3.8 ps | runs/fft-block/reduced.md (build folder fft-reduced-0c2c68c772ca, flow of commit fe1b7c9) |
| full FFT routed with start figures | routed, 37 ps short of its period at SS, 75 io-mode hold misses at FF, 48% utilisation | runs/fft-block/start.md (build folder fft-full-3850f18a8c10, flow of commit fe1b7c9) |
| noise band of the full start | not measured | |
| baseline counts of the ten FFT changes | not measured | `make baselines` exists, run on gcd and a reduced FFT only (runs/baseline-dev.md) |
| engine: readers, AIG, SAT, pairing, net equivalence, patch, mapping, MCF routing, timing estimate, change list and report | built; 27 unit and acceptance tests pass | `make engine-test` |
| Tcl layer: export, apply (scratch-session routing with held clock nets), run with the remap round applied to the start, clock-wire check, replay | built; 15 tests pass on the gcd test bed in CI. On a reduced FFT build (periods of 1500 ps, not the committed ones) replay gave byte-identical outputs and signoff passed routing, placement and frozen on two of three hand-made lists | `make tcl-test`, `make tcl-unit` |
| judging: signoff configuration of a patched layout, comparison against the noise band, baseline script | built; tested on the gcd bed | `make judge-test`, runs/judge-bed.md |
| two FFT changes end to end on the reduced block in CI (twiddle_saturation, frame_valid_off_by_one) | equiv, frozen, placement, clock wires, no new failing endpoint at any corner or mode, electrical and replay pass; DRC fails (7 and 2 new M2/M3 corner-spacing markers), and the WNS/TNS bar cannot be judged without a noise band for CI's fresh start; patches of 17 and 5 cells | CI run of commit 0461d1a (.ci/run on a clean clone, `build/eco/fft-reduced/`) |
| ECO end to end at full size on the ten FFT changes | not run | |
| planted faults (engine, Tcl layer, FFT constraints) | all three caught in CI (8 of 8 runner checks) | tests/faults/table.tsv, runs/faults.md, CI run of commit 0461d1a |

## Known issues

Missed targets and parts not built:

1. No full-size ECO of the ten FFT changes has been run, so none of the bars
   (equivalence, timing against the noise band, DRC and electrical, the cell
   bar on 8 of 10, replay) is shown at full size. The full block was routed
   late in the session (run time 1 h 58 min), and the changes were frozen
   after it. The first full-size ECO (a stand-in patch, not one of the ten)
   took 168 s to export (1.45 GB) and 80 s in the engine (973 MB). Its apply
   had run for an hour without finishing when this was written.
2. The noise band of the full FFT start was not measured, so the timing bar
   cannot be judged yet. `make fft-block` measures it.
3. The full FFT start misses its period by 37 ps at SS in the func mode (18
   endpoints, TNS -318 ps), and hold at FF in the io mode at 75 input-FIFO
   endpoints (-7.9 ps), because its flow repaired hold in the func mode only.
   The flow at the current commit sets 1450 ps and repairs hold in both
   modes. Its run was not finished, so `make fft-full` rebuilds.
4. The full FFT's utilisation is 48% of the core outside the SRAMs (61% with
   them), against about 65%. The flow sizes the core at 55% of the
   synthesised area with the SRAMs.
5. The Viterbi block is 11,822 cells after synthesis against about 22,000.
   The arithmetic is in its chapter. The block and its changes are frozen, so
   the size stays. Its flow has not been run.
6. Baseline counts of the ten FFT changes are not measured. The baseline's
   repair is confined to the copied cells and the nets that the copy made,
   and on the reduced FFT hold repair stopped with RSZ-3009, which marks the
   count as a lower bound.
7. Patches for changes deep in the fan-in are large. On the Viterbi netlists
   (no routing) four of the ten changes gave 553 to 6,608 cells, since the
   search tries two points at once and stops its structural walk where the
   revision is mapped differently downstream. These are likely to miss the
   cell bar. One such change took 212 s of engine time on 11,822 cells.
8. The ideal-model timing that would excuse an endpoint whose revised path
   cannot meet the period is not built, so no endpoint is excused.
9. Not written: the second-drop test that keeps a register added by the
   first drop (pairing from the `record` lines is built), and a directed test
   of two taps with equal slack and different arrival.
10. The engine's pairing has no van Eijk induction. Unnamed registers pair by
    signatures until their classes settle, with no base-case check.
11. The engine times both corners with one extraction, because the kit's
    rules hold one RC model. Judging uses signoff's own extraction.
12. The engine places new cells only in existing gaps and never moves a
    neighbour, and it takes the width of a master that the block does not use
    from its Liberty area.
13. The proof after mapping reuses the logic session's solver, so it is
    sound but not an independent second check. The judged equivalence is
    signoff's.
14. The FFT RTL clears each domain's peer-ready flag asynchronously, and that
    flag feeds ordinary logic on the other clock (`step` in the core,
    `in_ready` and `cfg_ready` on the io side). A reset asserted near an edge
    of the other clock can leave the core's position counters or a
    configuration write half applied. Zero-delay simulation cannot show it.
    The block is frozen with its changes, so the fix waits for a new block
    revision.
15. apply reroutes a net that gains a pin as a whole, and the router does not
    avoid the M2 and M3 corner spacing that its own checker reports. A
    crowded hand-made list on the reduced FFT left 4 such violations, which
    apply lists in violations.txt and signoff's routing check also found.
16. The patch routing of the two CI ECOs leaves new M2/M3 corner-spacing
    markers (7 and 2), which fails the DRC bar. Both CI ECO steps are listed
    as known misses for that and for the missing noise band of CI's fresh
    start (measuring it takes three reroutes, which CI does not run).
17. The baseline's proof against the revision compares the start's resized
    multipliers with the revision's and can run past its time limit (1,200 s
    a Yosys run), which leaves the baseline unproved and fails the cell bar.
18. CI's wall time is above its twenty-minute aim when the machine is busy.
    On commit 0461d1a, beside a full-size flow run, the first stage took 24
    minutes (the reduced FFT flow) and the planted faults 8 minutes, and the
    two ECOs were still in their baselines' proofs after 25 minutes.

Known misses in CI are listed, with their reasons, in tests/known_misses.tsv.
