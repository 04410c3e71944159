| stage | run time (s) | peak memory (MB) |
|---|---|---|
| 1_1_yosys_canonicalize | 3 | 101 |
| 1_2_yosys | 106 | 529 |
| 1_synth | 12 | 820 |
| 2_1_floorplan | 30 | 936 |
| 2_2_floorplan_macro | 12 | 739 |
| 2_3_floorplan_tapcell | 10 | 716 |
| 2_4_floorplan_pdn | 12 | 770 |
| 3_1_place_gp_skip_io | 23 | 809 |
| 3_2_place_iop | 10 | 746 |
| 3_3_place_gp | 117 | 1396 |
| 3_4_place_resized | 25 | 1013 |
| 3_5_place_dp | 28 | 972 |
| 4_1_cts | 298 | 1606 |
| 5_1_grt | 858 | 1998 |
| 5_2_route | 1481 | 14811 |
| 5_3_fillcell | 14 | 899 |
| 6_1_fill | 12 | 809 |
| 6_1_merge | 6 | 612 |
| 6_report | 109 | 2134 |
| total | 3168 | 14811 |
