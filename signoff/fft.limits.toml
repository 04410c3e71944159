kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 1.49

[[timing.clock]]
name = "clk_io"
period_ns = 2.29
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "*"
period_ns = 1.49
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.wr_gray", "u_in_fifo.rd_gray", "u_out_fifo.wr_gray", "u_out_fifo.rd_gray"]
gated_by = ["u_io_peer.stages", "u_core_peer.stages"]
reason = "Gray pointers of the two clock-crossing FIFOs; the FIFO clear comes from the local peer synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.memory", "u_out_fifo.memory"]
reason = "FIFO words, read only behind a synchronised write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_io_n", "rst_core_n"]
reason = "outside reset pins, each into its own domain's reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_io_reset.stages"]
reason = "the io domain's synchronised reset, sampled as data by the core's peer synchroniser"

[[crossing]]
scheme = "other"
from = ["u_core_reset.stages"]
reason = "the core's synchronised reset, sampled as data by the io peer synchroniser's first stage, also pulls in_ready, out_valid and cfg_ready low at once, which the synchroniser scheme does not allow; scripts/rtl/reset_crossings.sh checks the register side"

[[crossing]]
scheme = "static"
from = ["core_clk_sel"]
reason = "the core clock select changes only while the core is held in reset"

[[allow]]
what = "unread_input"
names = ["cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "cfg_data carries the scale in its low LOG_N bits (8 here); the rest of the word is reserved"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"
