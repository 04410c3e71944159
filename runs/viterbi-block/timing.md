| mode | corner | setup WNS (ns) | setup TNS (ns) | failing setup | hold WNS (ns) | hold TNS (ns) | failing hold |
|---|---|---|---|---|---|---|---|
| alt | fast_1p32V_m40C | 3.3514 | 0.0000 | 0 | 0.0260 | 0.0000 | 0 |
| alt | slow_1p08V_125C | 0.0609 | 0.0000 | 0 | 0.1715 | 0.0000 | 0 |
| alt | typ_1p20V_25C | 2.1493 | 0.0000 | 0 | 0.0937 | 0.0000 | 0 |
| func | fast_1p32V_m40C | 3.3544 | 0.0000 | 0 | 0.0260 | 0.0000 | 0 |
| func | slow_1p08V_125C | 0.0677 | 0.0000 | 0 | 0.1715 | 0.0000 | 0 |
| func | typ_1p20V_25C | 2.1534 | 0.0000 | 0 | 0.0937 | 0.0000 | 0 |
