| stage | run time (s) | peak memory (MB) |
|---|---|---|
| 1_1_yosys_canonicalize | 3 | 102 |
| 1_2_yosys | 126 | 532 |
| 1_synth | 14 | 820 |
| 2_1_floorplan | 30 | 937 |
| 2_2_floorplan_macro | 11 | 739 |
| 2_3_floorplan_tapcell | 11 | 715 |
| 2_4_floorplan_pdn | 12 | 770 |
| 3_1_place_gp_skip_io | 28 | 812 |
| 3_2_place_iop | 15 | 746 |
| 3_3_place_gp | 125 | 1408 |
| 3_4_place_resized | 26 | 1011 |
| 3_5_place_dp | 29 | 1058 |
| 4_1_cts | 209 | 1619 |
| 5_1_grt | 563 | 1983 |
| 5_2_route | 1345 | 15129 |
| 5_3_fillcell | 12 | 904 |
| 6_1_fill | 11 | 810 |
| 6_1_merge | 6 | 613 |
| 6_report | 100 | 2168 |
| total | 2677 | 15129 |
