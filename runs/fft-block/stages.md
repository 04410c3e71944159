| stage | run time (s) | peak memory (MB) |
|---|---|---|
| 1_1_yosys_canonicalize | 5 | 102 |
| 1_2_yosys | 147 | 527 |
| 1_synth | 21 | 820 |
| 2_1_floorplan | 54 | 937 |
| 2_2_floorplan_macro | 20 | 739 |
| 2_3_floorplan_tapcell | 18 | 715 |
| 2_4_floorplan_pdn | 19 | 771 |
| 3_1_place_gp_skip_io | 60 | 812 |
| 3_2_place_iop | 15 | 746 |
| 3_3_place_gp | 201 | 1409 |
| 3_4_place_resized | 44 | 1011 |
| 3_5_place_dp | 39 | 1058 |
| 4_1_cts | 472 | 1610 |
| 5_1_grt | 1267 | 1983 |
| 5_2_route | 2398 | 15196 |
| 5_3_fillcell | 17 | 904 |
| 6_1_fill | 15 | 811 |
| 6_1_merge | 10 | 612 |
| 6_report | 138 | 2142 |
| total | 4960 | 15196 |
