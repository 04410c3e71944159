# FFT block: start of the ECO runs

The full FFT block (`CHANNELS=4 POINTS=256 WIDTH=16`, 12 fakeram7_256x32
SRAMs) goes through ORFS on ASAP7 with its repair steps on, at the slow (SS)
and fast (FF) corners. The flow times the func mode; the clock tree is built
in the io mode and hold is repaired in both. `make fft-block` builds it
(`make fft-full`), writes the figures in this folder and measures the noise
band. `flow/scripts/fft_flow.sh results full` prints the folder that holds
`6_final.odb`, `6_final.sdc` and `6_final.spef`.

The start is the build folder `fft-full-abf3bc46dae4`, made from the flow
files and RTL of commit 69ef272 (`CORE_UTILIZATION` 60, core clock 1490 ps,
clk_io 2290 ps), after the reset crossings were mended. `make fft-full` took
48 minutes (2,893 s) on 12 threads beside CI's reduced flow, 0 violations
after detailed routing (`stages.md`). Its 6_final.odb has SHA-256
4531f12d2fb7ed1a76ed... . The core clock moved from 1450 ps because two
builds at 1450 ps with the mended RTL missed setup on the stage-1 twiddle
accumulators (runs/fft-block/reset-mend.md). Its noise band was measured
in the next session (below).

![placement, spares in green](placement.png)

## Figures

| item | value |
|---|---|
| cells after synthesis | 43,594 |
| instances without fill, decap and taps | 49,650 |
| SRAMs | 12 fakeram7_256x32, 4,213 um2 |
| spares (`eco_spare` = 1) | 883, of which 58 flops (1.90%) |
| core area | 16,413 um2 |
| utilisation (cells, taps and SRAMs over the core) | 64.4% |
| clk_core / clk_io | 1490 ps / 2290 ps |
| detailed route violations | 0 |

The instance count and utilisation were read from 6_final.odb with a short
OpenROAD script (every instance but fill and decap cells, tap cells counted
in the area only), which was not run on the previous start, so they do not
compare with its figures below.

signoff 1.6d, each group in its own `--out`, on `6_final.odb`:

| group | checks | result |
|---|---|---|
| timing | parasitics, slack, corners, clocks, electrical, sdc, constrained, exceptions | all pass |
| layout | placement, macros, grid, routing | pass; antenna N/A (the kit has no rules) |
| logic | size, equiv, structure, crossings | pass; the core reset's crossing is listed as not verified |

WNS, TNS and failing endpoints from signoff's own extraction (`timing.md`):

| mode | corner | setup WNS (ns) | setup TNS (ns) | failing setup | hold WNS (ns) | hold TNS (ns) | failing hold |
|---|---|---|---|---|---|---|---|
| func | FF | 0.3169 | 0.0000 | 0 | 0.0125 | 0.0000 | 0 |
| func | SS | 0.0156 | 0.0000 | 0 | 0.0448 | 0.0000 | 0 |
| func | TT | 0.2552 | 0.0000 | 0 | 0.0297 | 0.0000 | 0 |
| io | FF | 0.3513 | 0.0000 | 0 | 0.0033 | 0.0000 | 0 |
| io | SS | 0.1739 | 0.0000 | 0 | 0.0448 | 0.0000 | 0 |
| io | TT | 0.2878 | 0.0000 | 0 | 0.0246 | 0.0000 | 0 |

Run time and peak memory of each stage are in `stages.md`, the spare count by
cell in `spares.txt` and signoff's summaries in `signoff-*.txt`.

## Start before the reset mend

Every full-size ECO result in runs/fft-drop1 was obtained on this start.
`make fft-full` at commit 4f4c774 rebuilds it.

The start is the build folder `fft-full-3ee60e8995df`, made from the flow
files of commit c5ed8b6 (`CORE_UTILIZATION` 60, core clock 1450 ps). It took
53 minutes on 7 threads, beside a second full-size flow run, 25 of them in
detailed routing (`stages.md`). Its 6_final.odb has SHA-256
f4293f79c2f065f0... .

The start was rebuilt from nothing on 2026-12-23 for the release pass: a
clean clone of commit 1391ba2 with an empty build folder ran `make fft-full`
in 62 minutes of wall time (15.0 GB peak, beside one full-size ECO), and the
6_final.odb it wrote has the same SHA-256 (f4293f79c2f065f0d9e2...) as the
first build, so the flow rebuilds this start byte for byte and the start's
figures below hold for it. On a new machine on the same day, `make fft-full`
at commit 0eb5cc7 on 12 threads, beside nothing else, took 48 minutes (2,886
s of wall time, 16.2 GB peak in detailed routing) and wrote the same
6_final.odb again (f4293f79c2f065f0d9e28cdd...). Its band, measured in the
release pass, is committed under that checksum
(tests/cases/fft/bands/f4293f79c2f065f0.tsv), so that an ECO on a rebuilt
start finds it without the reruns; the band was not measured again on the new
machine.

### Its figures

| item | value |
|---|---|
| cells after synthesis | 43,410 (4,478 registers) |
| placed cells, without fill, decap and taps | 52,444 |
| SRAMs | 12 fakeram7_256x32, 4,213 um2 |
| spares (`eco_spare` = 1) | 916, of which 61 flops (1.91%) |
| core area | 16,538 um2 |
| utilisation (cells, taps and SRAMs over the core) | 65.5% |
| clk_core / clk_io | 1450 ps / 2230 ps |
| clock skew / port skew (signoff) | 52 ps / 38 ps |
| detailed route violations | 0 |

signoff 1.6d, each group in its own `--out`, on `6_final.odb`:

| group | checks | result |
|---|---|---|
| timing | parasitics, slack, corners, clocks, electrical, sdc, constrained, exceptions | all pass |
| layout | placement, macros, grid, routing | pass; antenna N/A (the kit has no rules) |
| logic | size, equiv, structure, crossings | pass |

WNS, TNS and failing endpoints from signoff's own extraction (`timing.md`):

| mode | corner | setup WNS (ns) | setup TNS (ns) | failing setup | hold WNS (ns) | hold TNS (ns) | failing hold |
|---|---|---|---|---|---|---|---|
| func | FF | 0.3050 | 0.0000 | 0 | 0.0134 | 0.0000 | 0 |
| func | SS | 0.0029 | 0.0000 | 0 | 0.0480 | 0.0000 | 0 |
| func | TT | 0.2435 | 0.0000 | 0 | 0.0311 | 0.0000 | 0 |
| io | FF | 0.3310 | 0.0000 | 0 | 0.0079 | 0.0000 | 0 |
| io | SS | 0.1475 | 0.0000 | 0 | 0.0480 | 0.0000 | 0 |
| io | TT | 0.2660 | 0.0000 | 0 | 0.0303 | 0.0000 | 0 |

## Earlier start

The first start, `fft-full-d9f0afadf2da` (`CORE_UTILIZATION` 55, commit
23a29ca), came out at 59.7% on an 18,043 um2 core, and one endpoint
(`u_core.g_stage[1].g_twiddle.u_twiddle.acc_im[31]`) missed setup by 0.5 ps at
SS in the func mode. Its drop records (runs/fft-drop1, first to fourth pass)
were made on it. Two runs at `CORE_UTILIZATION` 60 were made side by side:

| core clock / io clock (ps) | utilisation | setup WNS at SS, func (ps) | hold WNS (ps) | result |
|---|---|---|---|---|
| 1450 / 2230 | 65.5% | +2.9 | +7.9 | signoff timing passes; the start |
| 1470 / 2262 | 65% | -4.7 | +4.2 | setup fails at the longer period; not kept |

The longer period came out worse. Synthesis maps for 80% of the period, so
the two runs placed different netlists; we did not trace the difference
further.

## Noise band

The band of this start is the largest deviation of WNS and TNS from the
start over the same four reruns as before (fresh, all, apply1, apply2; the
rules are in the next section), measured by `make fft-block` on commit
a8cee15 in /work's checkout on 2026-12-25, 05:19 to 07:08 UTC, on 10
threads, beside reduced ECOs and then a CI rehearsal. The band is
`band.tsv`, and the same file is committed as
tests/cases/fft/bands/layout-1a8e2d97401bd665.tsv (named by the checksum
of its DEF and netlist) so that a rebuilt start finds it.

| rerun | nets routed | run time (min) | peak memory (GB) |
|---|---|---|---|
| fresh | 48,289 (523 held) | 19.1 | 15.8 |
| all | 48,289 | 20.4 | 15.1 |
| apply1 | 2,070 of 2,000 listed | 28.3 | 6.0 |
| apply2 | 2,084 of 2,000 listed | 26.0 | 8.3 |

Deviation of WNS from the start, in ps, read from signoff's setup and hold
reports (to 0.1 ps; `band.tsv` has signoff's own figures). Every TNS
deviation is zero.

| mode / corner / check | fresh | all | apply1 | apply2 | band |
|---|---|---|---|---|---|
| func FF setup | 1.0 | 0.1 | 0.3 | 0.1 | 1.0 |
| func FF hold | 0.3 | 0.6 | 0.0 | 0.4 | 0.5 |
| func SS setup | 7.4 | 0.3 | 1.1 | 1.4 | 7.3 |
| func SS hold | 1.4 | 0.1 | 0.1 | 0.8 | 1.4 |
| func TT setup | 1.1 | 0.1 | 0.4 | 0.1 | 1.1 |
| func TT hold | 0.5 | 0.0 | 0.0 | 0.0 | 0.5 |
| io FF setup | 1.3 | 1.7 | 0.1 | 0.1 | 1.6 |
| io FF hold | 1.1 | 0.5 | 0.2 | 0.0 | 1.0 |
| io SS setup | 1.7 | 2.6 | 0.2 | 0.0 | 2.6 |
| io SS hold | 1.4 | 0.1 | 0.1 | 0.8 | 1.4 |
| io TT setup | 1.4 | 1.7 | 0.4 | 0.0 | 1.7 |
| io TT hold | 2.5 | 2.7 | 0.1 | 1.7 | 2.7 |

The route from nothing sets the widest figure: it took the func-mode SS
setup WNS from 15.6 ps to 8.2 ps, as it moved the reduced start's by 8.7 ps,
while the guide reroute, which set the previous start's band, stayed within
0.3 ps there. `band-reroutes.tsv` belongs to the previous start.

## Noise band of the previous start

The band of the start before the reset mend is the largest deviation of WNS and TNS from the start
over four reruns with no logic edit, each extracted and timed by signoff in a
fresh run as the start is (`flow/scripts/fft_noise.sh`, run by `make
fft-block` in the release pass from a clean clone):

- fresh: the route stage again from nothing, every signal wire and guide
  destroyed, global and detailed routing of all 51,096 signal nets, with the
  506 clock, dont-touch and special nets held as drawn;
- all: every signal wire destroyed and rerouted from the kept guides;
- apply1 and apply2: change lists of 2,000 `reroute` records each (seeds 1
  and 2), passed through `scripts/eco/apply` and routed exactly as apply
  routes a patch net. The sample is sized to the largest ECO of the drop: the
  combined first-drop list makes 1,335 nets gain pins, and round_half_even's
  apply routed 263 (`sample_nets.txt`).

The band was measured twice in the release pass. The first time (clean clone
of c6add22) apply routed the patch over one window of the whole die. The
patch route then changed to windows around each net's pins, so the samples
were routed again with the release commit 985bb10, and the route from
nothing was run again too, since it calls the package's hold of wiring. That
second route from nothing gave exactly the deviations of the first.

| rerun | nets routed | run time (min) | peak memory (GB) | route violations |
|---|---|---|---|---|
| fresh (c6add22) | 51,096 | 32.3 | 14.6 | 0 |
| fresh (985bb10) | 51,096 | 23.2 | 14.6 | 0 |
| all | 51,096 | 41.7 | 14.3 | 0 |
| apply1 (c6add22, one window) | 2,000 | 19.3 | 14.0 | none in apply's violations.txt |
| apply2 (c6add22, one window) | 2,000 | 23.7 | 13.9 | none in apply's violations.txt |
| apply1 (985bb10, windows) | 2,051 | 38.5 | 8.3 | none in apply's violations.txt |
| apply2 (985bb10, windows) | 2,088 | 36.0 | 11.8 | none in apply's violations.txt |

The windowed samples route 51 and 88 more nets than they list, the signal
nets that a violation released to a later round. They took longer than the
single window and stayed under 12 GB. The first reruns ran beside two looping
ECOs and a CI rehearsal, and the first attempt at apply1 was ended by the
kernel at 13.7 GB; every full-size step now waits for free memory under one
lock (`scripts/eco/memory_gate`). The second measurement ran beside a CI
rehearsal.

Deviation of WNS from the start, in ps, with the band taken over fresh, all
and the two windowed samples (every TNS deviation is zero, since no rerun
made an endpoint fail):

| mode / corner / check | fresh | all | apply1 | apply2 | band | band at c6add22 |
|---|---|---|---|---|---|---|
| func FF setup | 0.19 | 0.91 | 0.29 | 0.21 | 0.91 | 0.91 |
| func FF hold | 1.57 | 0.86 | 0.18 | 1.31 | 1.57 | 1.57 |
| func SS setup | 0.76 | 4.33 | 0.94 | 1.08 | 4.33 | 4.33 |
| func SS hold | 0.16 | 0.13 | 0.07 | 0.04 | 0.16 | 0.22 |
| func TT setup | 0.47 | 0.84 | 0.21 | 0.01 | 0.84 | 0.84 |
| func TT hold | 0.09 | 0.07 | 0.04 | 0.02 | 0.09 | 0.13 |
| io FF setup | 0.66 | 0.17 | 0.14 | 0.43 | 0.66 | 0.66 |
| io FF hold | 0.38 | 1.66 | 0.17 | 0.32 | 1.66 | 1.66 |
| io SS setup | 1.49 | 0.32 | 0.19 | 0.16 | 1.49 | 1.49 |
| io SS hold | 0.16 | 0.13 | 0.07 | 0.04 | 0.16 | 0.22 |
| io TT setup | 0.84 | 0.09 | 0.41 | 0.61 | 0.84 | 0.84 |
| io TT hold | 0.62 | 2.35 | 0.05 | 0.36 | 2.35 | 2.35 |

The widest figure is still the guide reroute's 4.3 ps at SS in the func mode.
The windowed samples narrowed three hold figures (func SS, io SS and func TT
hold), which the single-window samples had set. The band of the three
earlier reroutes (all and two incremental samples of 300 nets) is kept in
`band-reroutes.tsv`. On the reduced start the route from nothing moved the
func-mode SS setup WNS by 8.7 ps (`reduced-band.md`).

## Clock limit

The core clock's limit was taken from the worst setup slack after the tree,
after global routing and after signoff's extraction, and the period set at it.
Every run has the same critical path: the twiddle position counter, the
twiddle ROM and a 16 x 16 multiplier with the accumulate adder in one cycle,
ending at `u_core.g_stage[*].g_twiddle.u_twiddle.acc_*`.

| block | period (ps) | synthesis | where | worst setup slack (ps) |
|---|---|---|---|---|
| reduced | 500 | ABC at the period | after the tree | -290 after 500 repair moves |
| reduced | 800 | ABC at the period | signoff | -19.8 (7 endpoints) |
| reduced | 800 | ABC at 80% | signoff | -0.8 (1 endpoint) |
| reduced | 820 | Booth, ABC at 80% | signoff | +4.7 |
| full | 1250 | ABC at 80% | after placement | -234 |
| full | 1250 | Booth, ABC at 80% | after placement | -237 |
| full | 1400 | Booth, ABC at 80% | global route / signoff | -36.7 / -37.0 (18 endpoints) |
| full | 1450 | Booth, ABC at 80% | global route / signoff | -19.1 / -0.5 (1 endpoint) |
| full, 65.5% | 1450 | Booth, ABC at 80% | signoff | +2.9 |
| full, 65% | 1470 | Booth, ABC at 80% | signoff | -4.7 |
| full, mended resets | 1450 | Booth, ABC at 80% | global route / signoff | -31.2 / -0.24 (2 endpoints) |
| full, mended resets, repair margin 10 ps | 1450 | Booth, ABC at 80% | global route / signoff | -35.5 / -14.8 (2 endpoints) |
| full, mended resets | 1490 | Booth, ABC at 80% | signoff | +15.6; the start |
| reduced, mended resets | 820 | Booth, ABC at 80% | signoff | -15.5 (8 endpoints) |
| reduced, mended resets, setup repair after global route | 820 | Booth, ABC at 80% | signoff | +30.5 |

The plain full-size rows are at `CORE_UTILIZATION` 55 (about 60% after
routing), the last two at 60. clk_io is set at 1/0.65 of the core clock, since the block is specified with
clk_core at 58% to 72% of clk_io. In the io mode the core runs on clk_io, so
that mode keeps over 140 ps of setup slack.

## Reduced block (CI)

The reduced block (`CHANNELS=2 POINTS=16 WIDTH=8`, two fakeram7_64x21) goes
through the same flow at 820 ps and 1260 ps. Its start before the reset
mend was `fft-reduced-18dca4502bcc`; the current one is in reduced.md.
signoff's timing, layout and logic groups pass (setup slack +4.7 ps, hold
+19.7 ps, utilisation 61%). It took 21 minutes on 4 threads beside the full
run, 10 of them in detailed routing, so it misses CI's target of 8 minutes on
6 threads. The reduced netlist has 7,266 cells, about 1.5 times the planned
5,000, and detailed routing is most of the time.

## Runs that decided something

- Stand-in design (our own two-clock FIFO, multiplier and two SRAMs, not
  committed): the macro placer stopped with MPL-0065 at a halo of 12 um, so
  the halo went to 4 um. The spare hook gave 3.6% spares, so the grid is
  thinned to the target. Spares set dont_touch before `global_connect` got no
  supply pins (ODB-0383), so the supplies are connected first. An SRAM counted
  as a register of the tree, which hung the second SRAM on the first SRAM's
  buffer; SRAMs are now left out of the leaf search.
- Full block at 1000 ps: synthesis stopped on the 8,192-bit twiddle ROM
  (SYNTH_MEMORY_MAX_BITS of 4,096); the limit is now 16,384.
- Reduced block at 800 ps, tree built in the func mode: signoff's io mode
  failed port skew (242 ps against 40) and hold at the ports, because the tree
  builder balanced the io registers and the core registers behind the mux only
  for the clock that each one has in the func mode. Built in the io mode,
  where clk_io reaches both, the next run passed `clocks`.
- Full block at 1250 ps with the stock macro placer: eight SRAMs in a row
  along the top edge with soft blockages took 9,900 of 19,500 um2, and global
  placement raised the density to 0.78. The SRAMs now stand in columns along
  the left and right edges (`flow/fft/macros.tcl`).
- Reduced block with the SRAM columns: detailed routing stopped with DRT-0255
  on SRAM pins, twice. First the pin edge stood 0.1 um from a pair of M5
  straps, then the upper SRAM's pins were off the M4 tracks. The columns now
  put the pin edges midway between strap pairs and the pins on tracks.
- Full block with and without Booth multipliers: the same placed slack, and
  43,400 cells against 50,900, nearer the 45,000 planned, so Booth stays.
- Reduced block at 820 ps: 11 reset-tree pins were up to 10 ps over the
  320 ps slew limit at FF. A slew margin alone changed nothing, since the
  placement estimate showed no miss; design repair after global route, which
  CI's size had skipped, cleared it.
- Full block at 1400 ps: setup missed by 37 ps, and 75 paths from the input ports missed hold
  by up to 8 ps in the io mode at FF, where the port budgets count from a mean
  that takes in the core's registers, 49 ps ahead of the io registers there.
  The core period went to 1450 ps and the flow repairs hold in the io mode
  too after the tree. The next run is the start above.

## Not checked here

- power and ir need the bench's workload, and drc and lvs were not run.
- rtl is not judged on the reduced block: `designs/fft-reduced.json` names
  the RTL, whose default parameters are the full size.
- The records `start.md` and `reduced.md` describe earlier folders
  (`fft-full-3850f18a8c10` at 1400 ps, `fft-reduced-0c2c68c772ca`), which the
  current flow no longer builds.
