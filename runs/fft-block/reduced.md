# Reduced FFT block: start and noise band

The reduced FFT (`CHANNELS=2 POINTS=16 WIDTH=8`, two fakeram7_64x21 SRAMs),
which CI builds, in the build folder `fft-reduced-0c2c68c772ca`. Its manifest
matches the flow and RTL of commits 4919701 to fe1b7c9. The flow at later
commits gives another folder, which CI builds afresh.

signoff 1.6d on 6_final.odb, core periods 820 ps (clk_core) and 1260 ps
(clk_io): timing, layout and logic pass. Setup slack is +0.2 ps and hold
slack +7.8 ps at their worst.

| mode | corner | setup WNS (ns) | failing setup | hold WNS (ns) | failing hold |
|---|---|---|---|---|---|
| func | FF | 0.1541 | 0 | 0.0196 | 0 |
| func | SS | 0.0002 | 0 | 0.0482 | 0 |
| func | TT | 0.1142 | 0 | 0.0313 | 0 |
| io | FF | 0.1644 | 0 | 0.0078 | 0 |
| io | SS | 0.0420 | 0 | 0.0482 | 0 |
| io | TT | 0.1197 | 0 | 0.0261 | 0 |

## Noise band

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
