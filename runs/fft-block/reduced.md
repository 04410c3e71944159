# Reduced FFT block: start and noise band

The reduced FFT (`CHANNELS=2 POINTS=16 WIDTH=8`, two fakeram7_64x21 SRAMs),
which CI builds, in the build folder `fft-reduced-45ca11c66a04` (6_final.odb
SHA-256 5485e20b485e549f...). It is the RTL with the mended reset crossings,
and the flow repairs setup with a 20 ps margin after global route
(runs/fft-block/reset-mend.md). `make fft-reduced` took 1,011 s on 5
threads beside a full-size flow, 0 violations after detailed routing, 7,304
cells after synthesis.

signoff 1.6d on 6_final.odb, core periods 820 ps (clk_core) and 1260 ps
(clk_io): timing, layout and logic pass. Setup slack is +30.5 ps and hold
slack +10.1 ps at their worst.

| mode | corner | setup WNS (ns) | failing setup | hold WNS (ns) | failing hold |
|---|---|---|---|---|---|
| func | FF | 0.1445 | 0 | 0.0163 | 0 |
| func | SS | 0.0305 | 0 | 0.0386 | 0 |
| func | TT | 0.1050 | 0 | 0.0233 | 0 |
| io | FF | 0.1678 | 0 | 0.0101 | 0 |
| io | SS | 0.0498 | 0 | 0.0386 | 0 |
| io | TT | 0.1268 | 0 | 0.0233 | 0 |

## Noise band

`flow/scripts/fft_noise.sh reduced` with three threads: the route from nothing,
the kept-guide reroute and two seeded samples of 300 signal nets through
apply (300 and 330 routed). It took 54 minutes beside a full-size flow,
much of it waiting at the memory gate. The band, the largest deviation from
the start at each mode and corner, is committed as
tests/cases/fft/bands/5485e20b485e549f.tsv, since renamed by its layout's
checksum to layout-3a206cd75c612a76.tsv.

| mode | corner | setup WNS (ps) | hold WNS (ps) | TNS |
|---|---|---|---|---|
| func | FF | 0.26 | 1.68 | 0 |
| func | SS | 4.71 | 0.33 | 0 |
| func | TT | 0.12 | 0.24 | 0 |
| io | FF | 0.46 | 0.79 | 0 |
| io | SS | 1.96 | 0.33 | 0 |
| io | TT | 0.65 | 0.24 | 0 |

## Previous start

Before the reset mend, CI's start was `fft-reduced-18dca4502bcc` (6_final.odb
d7df6ae8b3755541...), which met setup by 0.2 ps. Its band is in
reduced-band.md and stays committed under its checksum; the ECO results of
CI recorded before the mend were judged on it. Its first band, of three
reruns, follows.

### Three-rerun band of the previous start

Three reruns with no logic edit (`flow/scripts/fft_noise.sh reduced`): every
signal wire destroyed and rerouted from the kept guides, and two seeded
samples of signal nets rerouted. Each was timed by signoff, and the band is
the largest deviation from the start at each mode and corner.

| mode | corner | check | WNS (ns) | TNS (ns) |
|---|---|---|---|---|
| func | FF | setup | 0.000910 | 0.000000 |
| func | FF | hold | 0.000403 | 0.000000 |
| func | SS | setup | 0.001834 | 0.000013 |
| func | SS | hold | 0.000044 | 0.000000 |
| func | TT | setup | 0.000674 | 0.000000 |
| func | TT | hold | 0.000024 | 0.000000 |
| io | FF | setup | 0.000451 | 0.000000 |
| io | FF | hold | 0.001334 | 0.000000 |
| io | SS | setup | 0.003824 | 0.000000 |
| io | SS | hold | 0.000044 | 0.000000 |
| io | TT | setup | 0.000452 | 0.000000 |
| io | TT | hold | 0.001307 | 0.000000 |

The widest band is 3.8 ps of setup WNS in the io mode at SS. The size of the
sampled reroutes is set in the noise script and is not repeated here.
