# FFT block: start of the ECO runs

The full FFT block (`CHANNELS=4 POINTS=256 WIDTH=16`, 12 fakeram7_256x32
SRAMs) goes through ORFS on ASAP7 with its repair steps on, at the slow (SS)
and fast (FF) corners. The flow times the func mode; the clock tree is built
in the io mode and hold is repaired in both. `make fft-block` builds it
(`make fft-full`), writes the figures in this folder and measures the noise
band. `flow/scripts/fft_flow.sh results full` prints the folder that holds
`6_final.odb`, `6_final.sdc` and `6_final.spef`.

The start is the build folder `fft-full-d9f0afadf2da`, made from the flow
files of commit 23a29ca (later commits change only the reduced size's files
and the scripts around the flow, so they keep this folder). It first took 83
minutes on 6 threads of a shared machine, 40 of them in detailed routing.
After the machine was replaced, `make fft-full` on commit 2e0dfb6 rebuilt the
same folder name in 45 minutes on a quiet machine (`stages.md` holds that
run). signoff's WNS, TNS and failing endpoints of every corner and mode
(`timing.md`), the spare count, the route's violation count and the placement
picture came out identical to the first build's. The first
build's 6_final.odb was not kept, so whether the two are equal byte for byte
is not known. The rebuilt one has SHA-256 84c9d74afef6a033... .

![placement, spares in green](placement.png)

## Figures

| item | value |
|---|---|
| cells after synthesis | 43,410 (4,478 registers) |
| placed cells, without fill, decap and taps | 51,796 |
| SRAMs | 12 fakeram7_256x32, 4,213 um2 |
| spares (`eco_spare` = 1) | 904, of which 64 flops (1.92%) |
| core area | 18,043 um2 |
| utilisation (cells, taps and SRAMs over the core) | 59.7% |
| clk_core / clk_io | 1450 ps / 2230 ps |
| clock skew / port skew (signoff) | 52 ps / 34 ps |
| detailed route violations | 0 |

signoff 1.6d, each group in its own `--out`, on `6_final.odb`:

| group | checks | result |
|---|---|---|
| timing | parasitics, slack, corners, clocks, electrical, sdc, constrained, exceptions | all pass but slack: one endpoint misses setup by 0.5 ps (func, SS) |
| layout | placement, macros, grid, routing | pass; antenna N/A (the kit has no rules) |
| logic | size, equiv, structure, crossings | pass |

WNS, TNS and failing endpoints from signoff's own extraction (`timing.md`):

| mode | corner | setup WNS (ns) | setup TNS (ns) | failing setup | hold WNS (ns) | hold TNS (ns) | failing hold |
|---|---|---|---|---|---|---|---|
| func | FF | 0.3202 | 0.0000 | 0 | 0.0151 | 0.0000 | 0 |
| func | SS | -0.0005 | -0.0005 | 1 | 0.0481 | 0.0000 | 0 |
| func | TT | 0.2598 | 0.0000 | 0 | 0.0311 | 0.0000 | 0 |
| io | FF | 0.3441 | 0.0000 | 0 | 0.0005 | 0.0000 | 0 |
| io | SS | 0.1625 | 0.0000 | 0 | 0.0453 | 0.0000 | 0 |
| io | TT | 0.2834 | 0.0000 | 0 | 0.0179 | 0.0000 | 0 |

The failing endpoint is `u_core.g_stage[1].g_twiddle.u_twiddle.acc_im[31]`,
0.5 ps short. It stands in `signoff/pending`. Run time and peak memory of each
stage are in `stages.md`, the spare count by cell in `spares.txt` and signoff's
summaries in `signoff-*.txt`. The property survives to `6_final.odb`, and the
spare check (`flow/scripts/fft_spares.tcl`) passes on it and fails on the
database from before the spares were added.

## Noise band

Three reruns with no logic edit start from `6_final.odb` (`flow/scripts/fft_noise.sh`):
every signal wire destroyed and rebuilt from the kept guides, and two seeded
samples of 300 signal nets, about a large patch, destroyed and rerouted
incrementally. Clock, supply and special nets keep their wires. Each result is
extracted and timed by signoff in a fresh run, as the start is, and
`scripts/judge/band` takes the largest deviation of WNS and TNS from the start
(`band.tsv`).

| rerun | nets rerouted | run time (min) | peak memory (GB) | route violations |
|---|---|---|---|---|
| all | 50,461 of 50,461 | 27 (44) | 15.6 (14.7) | 0 |
| sample, seed 1 | 300 | 15 (20) | 15.6 (15.3) | 0 |
| sample, seed 2 | 300 | 16 (15) | 15.7 (15.4) | 0 |

Figures in parentheses are from the rebuilt start, measured beside three
full-size ECOs and CI. Its band (`band.tsv`) came out identical to the first
one to the last digit.

| mode | corner | setup WNS band (ps) | setup TNS band (ps) | hold WNS band (ps) | hold TNS band (ps) |
|---|---|---|---|---|---|
| func | FF | 0.79 | 0 | 1.17 | 0 |
| func | SS | 0.27 | 0.27 | 0.01 | 0 |
| func | TT | 0.57 | 0 | 0 | 0 |
| io | FF | 1.05 | 0 | 1.00 | 0.48 |
| io | SS | 0.46 | 0 | 2.30 | 0 |
| io | TT | 1.43 | 0 | 1.29 | 0 |

The band is narrow, at most 2.3 ps, because every rerun routes the same
guides. Both samples take the io mode's hold at FF, which the start meets by
0.5 ps, below zero on one endpoint (-0.5 and -0.3 ps), so an ECO can see that
endpoint fail without any edit near it.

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

clk_io is set at 1/0.65 of the core clock, since the block is specified with
clk_core at 58% to 72% of clk_io. In the io mode the core runs on clk_io, so
that mode keeps over 160 ps of setup slack.

## Reduced block (CI)

The reduced block (`CHANNELS=2 POINTS=16 WIDTH=8`, two fakeram7_64x21) goes
through the same flow at 820 ps and 1260 ps, in `fft-reduced-18dca4502bcc`.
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
