| stage | run time (s) | peak memory (MB) |
|---|---|---|
| 1_1_yosys_canonicalize | 0 | 55 |
| 1_2_yosys | 12 | 164 |
| 1_synth | 1 | 133 |
| 2_1_floorplan | 33 | 192 |
| 2_2_floorplan_macro | 1 | 126 |
| 2_3_floorplan_tapcell | 1 | 113 |
| 2_4_floorplan_pdn | 1 | 135 |
| 3_1_place_gp_skip_io | 5 | 148 |
| 3_2_place_iop | 1 | 126 |
| 3_3_place_gp | 88 | 386 |
| 3_4_place_resized | 5 | 203 |
| 3_5_place_dp | 8 | 196 |
| 4_1_cts | 51 | 310 |
| 5_1_grt | 143 | 578 |
| 5_2_route | 571 | 1467 |
| 5_3_fillcell | 1 | 176 |
| 6_1_fill | 1 | 144 |
| 6_1_merge | 5 | 454 |
| 6_report | 44 | 551 |
| total | 971 | 1467 |
