# Viterbi block: start of the ECO runs

The full Viterbi decoder (`K=7`, generators 171 and 133, `METRIC_WIDTH=8`,
`BLOCK_LENGTH=64`, four RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs) goes through
ORFS on IHP SG13G2 with its repair steps on, at the slow and fast corners
with their SRAM views, at a clock period of 9.3 ns. The flow times the func
mode (`clk_sel = 0`); signoff times it and the alt mode (`clk_sel = 1`, the
decoder on `clk_alt`). `make viterbi-block` builds it (`make viterbi-full`)
and writes the figures in this folder. `flow/scripts/viterbi_flow.sh results
full` prints the folder that holds `6_final.odb`, `6_final.sdc` and
`6_final.spef`.

The start is the build folder `viterbi-full-7ce681d617a4`. It took 18 minutes
on 4 threads of a shared machine, 9 of them in detailed routing, and 1.5 GB at
most (`stages.md`).

![placement, spares highlighted](placement.png)

## Floorplan

Each SRAM is 784.48 um wide and 64.36 um high, with every signal pin on one
long edge and Metal1 to Metal4 blocked above it. Since no vertical wire can
cross an SRAM below Metal5, we put two SRAMs on the bottom edge of the core
with their pins facing up and two on the top edge facing down, so that all
four face one band of standard-cell rows. The core is therefore wide and low
(1632 x 382 um). Rows keep 10 um from the pin edges (`tapcell.tcl`), and the
ports sit on the left and right edges of the band.

The stock grid ends on TopMetal1 and TopMetal2 and never reaches the SRAMs'
supply pins, which run upright on Metal4. `flow/viterbi/pdn.tcl` adds Metal5
straps across each SRAM, joined to its Metal4 pins and to the TopMetal1
stripes. signoff's grid and macros checks pass, every SRAM supply pin
included.

The SRAM's Liberty views give `A_DOUT` a capacitance limit of 6.4e-14 in a
library whose unit is the picofarad, which stops the resizer (RSZ-0169). The
flow reads run-time copies with 0.064 pF (`flow/viterbi/sram_lib.sh`), the SDC
holds the pins to 64 fF, and `signoff/viterbi.toml` lists them under
`[[timing.macro_pin]]`.

## Figures

| item | value |
|---|---|
| cells after synthesis | 17,424, of which 929 flops, 1,622 buffers and 2 ties |
| placed standard cells, without fill | 20,204 |
| of which timing-repair buffers / clock buffers / ties | 2,873 / 230 / 927 |
| SRAMs | 4 RM_IHPSG13_1P_64x64_c2_bm_bist, 201,957 um2 |
| spares (`eco_spare` = 1) | 374 in 22 groups, of which 22 flops (1.85% of the final cells, 2.0% of those at global placement) |
| core area | 623,065 um2 (1632 x 382 um) |
| cell area, spares and ties included | 220,408 um2 |
| utilisation (cells and SRAMs over the core) | 67.8% |
| clk / clk_alt | 9.3 ns / 9.3 ns |
| clock latency / skew / port skew (signoff) | 2.09 ns / 168 ps / 126 ps |
| detailed route violations | 0 |

The spares are the inverters, buffers, NAND, NOR, AOI, OAI, XOR, XNOR, MUX2
and delay cells in `spares.txt`, with one `sg13g2_dfrbp_1` a group on the
clock mux's output and the synchronised reset. Their inputs are tied low
through tie cells of at most eight loads each, since signoff holds every net
to the Liberty fanout limit of 8. `flow/scripts/fft_spares.tcl` passes on
`6_final.odb`.

signoff 1.6d, each group in its own `--out` under the build folder's
`signoff/`, on `6_final.odb`:

| group | checks | result |
|---|---|---|
| timing | parasitics, slack, corners, clocks, electrical, sdc, constrained, exceptions | pass |
| layout | placement, macros, grid, routing, antenna | pass, no router violation |
| logic | size, equiv, structure, crossings | pass |
| decks | drc, the kit's main rules with the SRAMs as black boxes | pass, density not checked |

The electrical check holds the 256 SRAM output pins to the SDC's 64 fF in
place of their Liberty figure, and every other pin to its Liberty limits and
the fanout limit of 8.

WNS, TNS and failing endpoints from signoff's own extraction (`timing.md`):

| mode | corner | setup WNS (ns) | setup TNS (ns) | failing setup | hold WNS (ns) | hold TNS (ns) | failing hold |
|---|---|---|---|---|---|---|---|
| alt | fast_1p32V_m40C | 3.3514 | 0.0000 | 0 | 0.0260 | 0.0000 | 0 |
| alt | slow_1p08V_125C | 0.0609 | 0.0000 | 0 | 0.1715 | 0.0000 | 0 |
| alt | typ_1p20V_25C | 2.1493 | 0.0000 | 0 | 0.0937 | 0.0000 | 0 |
| func | fast_1p32V_m40C | 3.3544 | 0.0000 | 0 | 0.0260 | 0.0000 | 0 |
| func | slow_1p08V_125C | 0.0677 | 0.0000 | 0 | 0.1715 | 0.0000 | 0 |
| func | typ_1p20V_25C | 2.1534 | 0.0000 | 0 | 0.0937 | 0.0000 | 0 |

The worst setup path runs from `in_soft0[1]` through the branch metric and
an add-compare-select unit to `A_DIN[29]` of two SRAMs. The worst hold path
ends on `g_bank[0].u_bank.u_sram/A_DIN[1]` at the fast corner, where the
SRAM's hold time is 0.38 ns.

## Clock limit

The decoder has no input register, so the soft symbols reach the path metric
registers and the SRAMs' write data through the branch metric and the
add-compare-select logic in the cycle in which they arrive. With 40% of the
period given to the outside on every port, as on the FFT, each nanosecond of
period gives these paths only 0.6 ns. The other bound is the traceback read:
the SRAM's clock-to-output at the slow corner is 5.3 ns, and its output
selects the next traceback state in the same cycle.

We found the limit in two runs through the clock tree and then took the full
flow to signoff, raising the period until signoff met it.

| build folder | period (ns) | repair margins: setup, hold (ns), cap, slew (%) | where | worst setup slack (ns) | binding path |
|---|---|---|---|---|---|
| viterbi-limit-4.0-21f9361cb1e9 | 4.0 | 0, 0.05, 0, 0 | after placement, ideal clocks | -4.41 | SRAM `A_DOUT` to `u_traceback.state` (arrival 8.1 ns), then the ports into `A_DIN` (arrival 7.6 ns with 1.6 ns outside) |
| viterbi-limit-9.0-2da9c55bdf3f | 9.0 | 0, 0.05, 0, 0 | after the tree, before and after repair | -0.529 / +0.003 | ports to `u_path_metrics.metric` |
| viterbi-run1-f87f8f0b2da5 | 9.0 | 0, 0.05, 0, 0 | after global route repair / signoff | 0.000 / -0.275 (59 endpoints) | ports to `A_DIN` |
| viterbi-full-d0c414071cb0 | 9.0 | 0.3, 0.15, 40, 0 | after global route repair / signoff | +0.047 / -0.124 (8 endpoints) | ports to `A_DIN` |
| viterbi-full-008321f02d74 | 9.25 | 0.3, 0.15, 40, 0 | signoff | -0.016 (1 endpoint) | SRAM `A_DOUT` to `u_traceback.state` |
| viterbi-full-4ebde7866051 | 9.3 | 0.3, 0.15, 40, 20 | signoff | +0.061 | ports to `A_DIN` |
| viterbi-full-7ce681d617a4 | 9.3 | 0.3, 0.15, 40, 20 | signoff | +0.061 | ports to `A_DIN` |

The first full run showed how far signoff's extraction reads from the flow's
estimate after global routing on this floorplan, and the margins were set
from it:

- setup of the port paths into `A_DIN` 0.27 ns worse, since each decision bit
  drives the data pins of four SRAMs at the four corners of the core,
- hold at the SRAMs' data pins 0.09 ns worse at the fast corner (5 endpoints,
  -36 ps), against the SRAM's hold time of 0.38 ns,
- the load of 23 SRAM outputs up to 90 fF against their 64 fF, where the
  resizer had put the first buffer over 300 um of wire from the pin.

At 9.25 ns one SRAM data pin's slew also came out at 0.633 ns against the
Liberty limit of 0.595 ns, which the slew margin of 20% removed. The last two
folders differ only in comments of the flow files, and signoff gave the same
figures on both. In the start the traceback read keeps 0.112 ns and the path
metric registers 0.165 ns of setup slack at the slow corner.

## Noise band

`flow/scripts/viterbi_noise.sh` reroutes the start three times with no logic
edit, as the FFT's band is measured (every signal wire destroyed and rebuilt
from the kept guides, and two seeded samples of 300 signal nets rerouted
incrementally with the block's own global-route settings), and signoff times
each result in a fresh run. `scripts/judge/band` takes the largest deviation
of WNS and TNS from the start (`band.tsv`). It was run on commit 820d417.

| rerun | nets rerouted | run time (min) | peak memory (GB) | route violations |
|---|---|---|---|---|
| all | 19,867 of 19,867 | 6.5 | 1.4 | 0 |
| sample, seed 1 | 300 | 2.7 | 1.5 | 0 |
| sample, seed 2 | 300 | 2.8 | 1.5 | 0 |

| mode | corner | setup WNS band (ps) | hold WNS band (ps) |
|---|---|---|---|
| func | fast | 1.27 | 2.68 |
| func | slow | 11.96 | 28.02 |
| func | typ | 1.31 | 15.24 |
| alt | fast | 1.24 | 2.67 |
| alt | slow | 11.92 | 28.02 |
| alt | typ | 1.27 | 15.24 |

Every TNS band is zero, since no rerun made an endpoint fail. The band is
wider than the FFT's (at most 2.3 ps). Which paths moved was not traced.

### Four-rerun rule, first try

The script was rewritten for the specification's four reruns (the route
stage from nothing, the guide reroute and two samples through apply) and run
on commit 91f540b on 2026-12-23, beside full-size FFT runs. It did not give a
band:

| rerun | outcome | run time | peak memory |
|---|---|---|---|
| route from nothing (19,867 nets) | routed, 4 metal-spacing violations left after 62 detailed-route iterations | 3 h 5 min | 2.6 GB |
| guide reroute | kept from the earlier run | | |
| sample 1 (800 nets) through apply | stopped in apply's timing step: the block description named no layer RC script | 13.8 min | 1.4 GB |

The flow's own route of the start ended with no violation, so the route
from nothing under the package's held wiring is harder for the router here
than on the FFT; why was not traced. The IHP platform sets neither
LAYER_PARASITICS_FILE nor SET_RC_TCL, and ORFS then sources the platform's
setRC.tcl, which `scripts/eco/orfs_block` now does too. This was the first
apply on IHP. The band above stays the block's band until the rerun passes.

### Four-rerun rule

`make viterbi-block` ran again on 2026-12-24 from a clean clone of da941cc,
with 4 threads beside two full-size FFT ECOs and a CI run. The flow rebuilt
the same start folder (viterbi-full-7ce681d617a4, start figures unchanged:
setup +60.9 ps and hold +26.0 ps at worst) in 20 minutes, and the four
reruns then gave the block's band under the specification's rule
(`band.tsv`, which replaces the three reruns' band):

| rerun | nets | run time | peak memory | route violations |
|---|---|---|---|---|
| route stage from nothing | 19,867 | 2 h 51 min | 2.4 GB | 4 metal spacing |
| guide reroute | 19,867 | 7.4 min | 1.4 GB | 0 |
| sample 1 through apply (seed 1) | 800 listed, 830 routed | 8.2 min | 1.1 GB | 0 |
| sample 2 through apply (seed 2) | 800 listed, 856 routed | 10.8 min | 1.2 GB | 0 |

Setup WNS at the slow corner, in ns (alt and func mode):

| layout | alt | func |
|---|---|---|
| start | 0.0609 | 0.0677 |
| route from nothing | -0.0595 (2 failing, TNS -0.117) | -0.0559 (2 failing, TNS -0.110) |
| guide reroute | 0.0490 | 0.0557 |
| sample 1 | 0.0721 | 0.0789 |
| sample 2 | 0.0402 | 0.0469 |

| mode | corner | setup WNS band (ps) | setup TNS band (ps) | hold WNS band (ps) |
|---|---|---|---|---|
| func | fast | 14.6 | 0 | 6.0 |
| func | slow | 123.6 | 109.7 | 28.0 |
| func | typ | 34.8 | 0 | 15.2 |
| alt | fast | 13.2 | 0 | 6.0 |
| alt | slow | 120.4 | 117.0 | 28.0 |
| alt | typ | 32.9 | 0 | 15.2 |

The route from nothing sets every setup figure of the band: it ended as
before with 4 metal-spacing violations after its detailed router's last
iteration, and its layout fails setup at the slow corner on two endpoints.
The other three reruns stay within 21 ps of the start's setup WNS at the
slow corner. The band is therefore far wider than the FFT's (4.3 ps), and an
ECO judged against it may lose up to 124 ps of slow-corner setup WNS before
the WNS bar fails, though the bar on new failing endpoints still holds. Which
paths the route from nothing slowed was not traced. The rule is applied as
the specification states it, and the figures are kept as measured.

## Not run

- power and ir: they need a workload from a bench in signoff's form, and the
  smoke testbench (`tests/cases/viterbi/run_smoke.sh`) is not one.
- lvs, and drc's density and extra rules.
- function group (bench, gate simulation, coverage, mutants) and rtl.
- The reduced size: `flow/viterbi` has settings for the full size only.
