| stage | run time (s) | peak memory (MB) |
|---|---|---|
| 1_1_yosys_canonicalize | 3 | 102 |
| 1_2_yosys | 139 | 522 |
| 1_synth | 16 | 814 |
| 2_1_floorplan | 30 | 929 |
| 2_2_floorplan_macro | 14 | 737 |
| 2_3_floorplan_tapcell | 24 | 714 |
| 2_4_floorplan_pdn | 22 | 768 |
| 3_1_place_gp_skip_io | 34 | 807 |
| 3_2_place_iop | 17 | 744 |
| 3_3_place_gp | 224 | 1380 |
| 3_4_place_resized | 36 | 998 |
| 3_5_place_dp | 47 | 958 |
| 4_1_cts | 254 | 1484 |
| 5_1_grt | 744 | 2066 |
| 5_2_route | 1123 | 15990 |
| 5_3_fillcell | 14 | 891 |
| 6_1_fill | 14 | 803 |
| 6_1_merge | 8 | 608 |
| 6_report | 130 | 2071 |
| total | 2893 | 15990 |
