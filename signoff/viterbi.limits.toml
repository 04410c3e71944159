kind = "block"
kit = "ihp-sg13g2"
cells = 11822

[timing]
max_delay_ns = 9.3

[[timing.clock]]
name = "*"
period_ns = 9.3
uncertainty_ns = [0.05, 0.1]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside reset pin, asserted asynchronously and released through u_reset_sync"

[[crossing]]
scheme = "static"
from = ["clk_sel"]
reason = "the clock select changes only while rst_n is asserted"

[[allow]]
what = "unread_input"
names = ["cfg[2]", "cfg[3]"]
reason = "cfg bits 3:2 are reserved and must be 0"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
