# FFT block: the first routed start at full size

The full FFT block (`CHANNELS=4 POINTS=256 WIDTH=16`, 12 fakeram7_256x32
SRAMs) went through ORFS on ASAP7 in the build folder `fft-full-3850f18a8c10`.
Its manifest matches the flow and RTL files of commit fe1b7c9 (the flow files
did not change from 2e4e361 to fe1b7c9). The flow at later commits sets the
core period to 1450 ps and repairs hold in the io mode too, which gives
another build folder. That run was started and had not finished when these
figures were taken, so `make fft-full` at the current commit builds a block
that differs from this one.

![placement](placement-full.png)

## Figures

| item | value |
|---|---|
| standard cells, without fill, taps and ties | 48,699 |
| of which timing-repair buffers | 7,032 |
| of which clock buffers and inverters | 852 |
| tie cells / tap cells | 4,610 / 4,724 |
| SRAMs | 12 fakeram7_256x32, 4,213 um2 |
| spares (database property `eco_spare`) | 939, of which 69 flops |
| core area | 18,043 um2 |
| utilisation, cells over the core outside the SRAMs | 48% (61% with the SRAMs) |
| clk_core / clk_io period | 1400 ps / 2150 ps |

signoff 1.6d, `--only timing` with its own extraction, on 6_final.odb:

| check | result |
|---|---|
| setup, func, SS | WNS -37.0 ps, 18 of 4,966 endpoints, TNS -318 ps |
| hold, io, FF | WNS -7.9 ps, 75 of 4,966 endpoints, TNS -289 ps |
| the other 46 slack items | pass |
| electrical, parasitics, corners, clocks, exceptions, constrained, sdc | pass |

`--only layout` passed placement, grid, macros and routing (antenna is not
applicable on this kit). `--only logic` passed size (43,410 cells after
synthesis), structure, equiv and crossings. The DRC deck was not run.

```
fail setup/func/SS: -0.037038 ns (at least 0), u_core.g_stage[5].g_twiddle.u_pos.value[2]$_DFFE_PN1P_/QN to u_core.g_stage[5].g_twiddle.u_twiddle.acc_im[32]$_DFFE_PN0P_/D; 18 of 4966 endpoints miss, by 0.318 ns in all
fail hold/io/FF: -0.007934 ns (at least 0), in_re[10] to u_in_fifo.memory[268]$_DFFE_PN0P_/D; 75 of 4966 endpoints miss, by 0.2887 ns in all
```

## Run time and memory of each stage

On 10 threads, with other jobs on the machine. The whole run took 7,086 s.

| stage | wall time | peak memory (MB) |
|---|---|---|
| synthesis | 3:01 | 820 |
| floorplan, macros, taps, grid | 1:43 | 937 |
| global placement, with pin placement | 6:37 | 1,490 |
| resizing and detailed placement | 1:36 | 1,098 |
| clock tree with its repair | 24:21 | 1,591 |
| global route with its repair | 27:03 | 2,008 |
| detailed route | 47:23 | 15,281 |
| fill, merge and final report | 3:49 | 2,190 |

## What this start leaves open

- The period is 37 ps short of the limit at SS in the func mode, and hold at
  FF in the io mode misses at 75 input-FIFO endpoints, since the flow repaired
  hold in the func mode only. Both are addressed in the flow at the current
  commit, whose run is not finished.
- Utilisation is 48% of the core outside the SRAMs, against about 65%. The
  flow sizes the core at 55% of the synthesised area with the SRAMs in it.
- The noise band of this start was being measured when these figures were
  taken and is not recorded here.
