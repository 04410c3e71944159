# Engine acceptance cases

Each folder holds a small block over ASAP7 RVT cells: its snapshot as
`eco::export` would write it, and one or more revised netlists. The tests in
`engine/tests/accept_*.cpp` copy a snapshot to a scratch folder, form
`header.txt` from `header.txt.in` by putting `$FLOW_HOME` in place of
`${FLOW_HOME}`, run `eco_engine patch` and check its change list and report.

Every file here is written by `generate.py`, which reads only the kit's LEF
for cell sizes and pin positions. We edit the generator and rerun it
(`python3 tests/cases/engine/generate.py`), never the files themselves, because
the header template carries the checksum of `netlist.v`.

| case | block | revision | what the test expects |
| --- | --- | --- | --- |
| `pipeline` | three register stages of four bits, with port buffers | two stage-1 bits change function | 12 pairs, none unpaired, targets `s1_q[0]` and `s1_q[1]` only |
| `hold_enable` | 64-bit hold register on AO22 cells fed by `en` and `en_n` buffer branches, and a 4-bit counter on `en` | enable sense inverted, counter kept | 64 targets, at most two cells, no counter cell in the list |
| `hold_chain` | `r_q` fed through four hold buffers | logic in front of the chain changes | the chain stays, only its input pin moves |
| `fanout_limit` | net `sel` at its `MAX_FANOUT` of 8 | `t_q` now needs `sel` | `sel` keeps at most 8 sinks, no patch logic on it |
| `congestion` | every spare and free site sits above a row of full gcell edges | `t_q` needs a new XOR | unmapped item, `blocker` lines on the full edges |
| `route_margin` | the spare XOR nearest the logic sits in gcell (1, 2), whose every boundary edge has two tracks with one taken, and a second spare XOR sits in gcell (4, 0) | `t_q` needs a new XOR | with no option the near spare is taken and a patch net leaves a boundary edge with no free track; with `--route-margin 0.25`, or a keep-out over gcell (1, 2), the far spare is taken and every route edge keeps the margin; `--route-margin 0.99`, or a keep-out over `t_q`'s gcell, leaves the patch unmapped with `margin` or `keep_out` blockers; bad values are refused |
| `clock_mux` | one register bit drives 20 XOR gates and an AO22 clock mux | the bit is inverted for the gates only | mux select keeps its function |
| `base` | two clock and reset domains, a state machine, an SRAM | one gate changes (`revised.v`), or one refused change each | a non-empty list, byte-identical reruns, exit code 2 on each refused revision |
| `equal_slack_taps` | `a XOR b` twice, straight from the registers (`_05_`) and behind four delay cells on each input (`_04_`), with equal setup and hold slack in every scene, and `t_q` behind a two-cell hold chain | `t_q` now needs `a XOR b` | the patch reads `_05_` and not `_04_`, and its setup estimate is timed from the tap's arrival |
| `second_drop_record` | a first drop already on spares, with `spare_0_10` holding `flag_q` and `spare_1_10` holding `mode_q` inverted, and their `record` lines | `y_q` takes `flag AND c` in place of `flag XOR c` | 9 pairs, none unpaired, `y_q` the only target, no flop taken; the same checks fail without the records or with the phase of `mode_q` turned |
| `rewire_enable` | 24-bit hold register on AO22 cells fed by twelve leaves each of an `en` and an `en_n` buffer tree, every `en` leaf also driving a toggle bit, and `en_qn` (the complement) driving other logic | enable sense inverted, toggle bits kept | 24 targets, no cell taken, added or reclaimed, every moved pin connected once to a net the block already drives |
| `tap_total` | net `sel` with 3 fF of room under its capacitance limit, no copy or complement of it in the block | four registers each take `sel XOR x` (`revised.v`), or only one does (`revised_one.v`) | four patches, at least one buffer on `sel` and its estimated load within the limit; no buffer for the single change |
| `hold_behind` | port `y` behind its output buffer `output1` | `y` takes `a XNOR b` | the patch moves `output1/A`; a failing hold measured at `y` adds a timing cell, a passing one leaves the list unchanged |
| `tap_relocate` | enable `en` from a register in the lower left corner, with its complements `en_qn` and `en_n` beside it, and a leaf buffer in the upper right whose net `en_leaf` gates a 12-bit bank and four toggle bits. `en_qn` and `en_n` have 9.5 fF of room under their capacitance limit | the bank takes `d AND NOT en`, the toggle bits keep `en` | the bank pins move onto one inverter that reads `en_leaf` and sits at the bank, and `en_qn`, `en` and `en_n` get no new load |
| `tap_relocate_far` | as `tap_relocate`, with the leaf buffer and toggle bits beside the root | as `tap_relocate` | the bank pins move onto one buffer fed from the root complement net that the patch search chose |
| `late_supplier` | `late_n` computes `(a XOR b) AND c` behind four delay cells on `a` and on `b`, 296 ps after `_t_next_`, whose only sink (`hold9/A`, the input of `t_q`'s hold chain) has 93 ps of setup slack | `t_q` takes `(a XOR b) AND c` from two gates | nothing connects to `late_n`, and the logic in front of `hold9/A` is copied from `a_qn`, `b_qn` and `c_qn` |
| `late_supplier_two_cycle` | as `late_supplier`, with a two-cycle setup check on `t_q` that leaves `hold9/A` 593 ps of slack | as `late_supplier` | `hold9/A` reads `late_n` through one buffer, the only cell taken, counted as a timing cell. `late_n`'s only start load (`u_q/D`, 86.8 ps of setup slack) sits on the start's WNS, and a BUFx2 input (0.51 fF) is lighter than `hold9/A`'s (0.68 fF) on the same wire. The buffer with its stub must load `late_n` less than `hold9/A` with its wire would |
| `late_supplier_frozen` | as `late_supplier`, with `c_qn` dont-touch and no other net carrying `c` | as `late_supplier` | `hold9/A` reads `late_n` through one buffer as in `late_supplier_two_cycle`, with a negative setup estimate |
| `late_supplier_mux` | `late_n` is `c ? a XOR b : d` behind the same delay cells and, through `late_n AND e`, also reaches `t_q`, which otherwise takes `NOR(d, e) AND c` through its hold chain | `t_q` needs `a XOR b` at `_de_` only where `c` is set | one XOR of `a_qn` and `b_qn` drives `_41_/A`, and nothing connects to `late_n` |
| `far_sinks` | 200-bit bank of AND2 gates spread over a 124 um die in 16 regions, fed by `en` through a root, four quadrant and 16 leaf buffers, each leaf also driving a toggle bit, with an SDC transition limit of 250 ps | the bank loads `d` while `en` is low, and the toggle bits keep `en` | 200 targets, and every net that the list creates or loads keeps each sink's slew within its limit, counted from the driver's NLDM table and the Elmore delay of a spanning tree on the layers' mean RC. The same check fails with every bank pin on one buffer |
| `retime_shared_reader` | configuration bit `cfg_a_q` (loaded from `wdata[0]` while `wr` is high, held otherwise) read by the logic in front of `frame_q`, and a register on each of `a` and `b` in front of an AND | `cfg_a_q` dropped and `cfg_b_q` (loaded from `wdata[1]` under the same strobe) added for `frame_q` (`revised.v`), or the two input registers moved behind the AND as one (`revised_retime.v`) | no refusal, `cfg_b_q` on the spare flop, targets `cfg_b_q` new, `cfg_a_q` dead and `frame_q` changed, and the patched block equal to the revision. `revised_retime.v` gives exit code 2 and a message that names the retimed registers |
| `far_single_sink` | a 124 by 11 um strip with an SDC transition limit of 70 ps, `src_q` and the only spare group at the left end, and `t_q` toggling on `c_q` at the right end, 115 um from the spare flop | `t_q` toggles on `s_q`, a new register that holds `src` one cycle later | `s_q` on the spare flop, buffers on its path to `_23_/B`, and every sink of the nets that the list creates or loads within the limit by the estimate of `far_sinks`. The same check fails with `_23_/B` straight on the flop's output |
| `tap_far_branch` | the same strip and limit, with `mode_l` (an INVx2) and its buffered copy `mode` in the left corner, and a four-bit bank gated by `en` and two toggle bits on `en` at the right end, 111 um away | the bank is gated by `mode`, and the toggle bits keep `en` | the bank pins reach the tree of `mode` through a buffer, and every sink of the nets that the list creates or loads, the tapped net included, is within the limit. The same check fails with the bank pins straight on the tapped net |
| `tap_moved_tree` | enable `en` from a register and root buffer in the lower left corner, and two leaf buffers beside it. `en_leaf_near` drives two toggle bits, and the long net `en_leaf_far` gates an 8-bit bank in the upper right. Four far registers next to the bank are gated by `go`, and `en` has 3 fF of room under its capacitance limit | the bank takes `d AND en AND mode`, and the far registers take `e AND en` in place of `e AND go` | the input of `en_leaf_far_buf` moves onto a new gate, no bank cell is touched, and neither the far registers' logic nor any cell the list takes reads `en_leaf_far`. The patched block has no combinational loop and equals the revision. The same checks fail with the far gates or the new gate on `en_leaf_far` |
| `port_buffer` | every port behind its own buffer, with input port `cfg_in` reaching logic only through `input3` (a BUFx2 driving `cfg_in_buf`) and output port `flag_out` driven only by `output5` | a new register `cfg_q` holds `cfg_in` and gates `y_q`, and `w_q` takes the value at `flag_out` in place of `b` | targets `cfg_q` new, `w_q` and `y_q` changed, and the patched block equal to the revision. No cell that the list takes or adds reads a port net, no port net gets a new load, and the values of `cfg_in` and `flag_out` are read from `cfg_in_buf` and from the net in front of `output5`, in either phase. The same checks fail with the list's pins on `cfg_in_buf` moved onto `cfg_in`, and `accept_port_buffer FILE` judges a hand-edited list the same way |
| `loop_faster` | `t_q` takes `a AND b` from `a_q` and `b_q`, with the only spare group about 17 um away and free sites beside the pins | `t_q` takes `a XOR b` | round 1 puts the XOR on a far spare with the estimate above the margin; measured 4 ps short of setup at `t_q/D` and traced through that spare, round 2 speeds the path with a nearer cell (or a faster master of the same function), names it in a `fix` record, and its corrected estimate meets the margin |
| `loop_tap` | `sel` (from `s_q` through an inverter) gates `e_q`, `u_q` feeds `f_q` on nets of its own, and the spares sit about 17 um to the right | `t_q` takes `sel XOR x` | round 1 taps `sel` from a far spare. `e_q` measured failing and traced through `sel` gets a `tap` attribution and a tap buffer at the net (`accept_loop_tap`); a cell limit at round 1's count keeps round 1's list and declines the fix (`accept_loop_limit`); coupling of at least 0.1 fF from the patch net or `sel` onto the `f_q` path gives a `spacing` record, and 0.099 fF none (`accept_loop_coupling`) |
| `loop_tap_on_path` | `sel` (from `s_q` through an INVx1) has one load, the `e_q` gate, and `s_qn` in front of it has three. Eight `t` registers and `m_q` load their ports | `m_q` takes `y AND NOT sel`, and four `t` registers (`revised.v`) or all eight (`revised_eight.v`) take `sel AND x` | round 1 loads `sel` with one input per changed `t` register and `s_qn` with one. `t0_q` measured 2 ps short of setup and traced through `s_qn`, `sel` and the patch gets a tap fix on `sel`, after which the only new loads on `sel` are buffers beside it, no more of them than its own one load, and no tap fix on `s_qn` (`accept_loop_tap_on_path`, and `accept_loop_tap_split` for the eight). Traced as a hold miss, it gets no tap fix |
| `loop_tap_far` | `sel` runs from its INVx1 at the left of the floor to its one load, the `e_q` gate, 17.4 um away at the right. Four `t` registers by the inverter load their ports, four by the gate load pipe registers there, and `m_q` loads its port | `m_q` takes `y AND s_qn`, and every `t` register takes `sel AND` its source | round 1 taps `sel` from eight patches, four by each end. `t0_q` measured 40 ps below its start slack and traced through `sel` and its patch gets `tap_buffer` records for all eight, after which `sel` has exactly two new loads, both buffers, one within a gcell of each end's pin, each driving only the loads of its own end (`accept_loop_tap_far`) |
| `tap_floor_wns` | two alike nets, `sel_near` and `sel_room`, each from a NAND2xp33 with one load of its own (a NAND2x1 in front of a slow path to its `e` register), and a `z_q` path that sets the start's setup WNS at the slow corner to 50 ps. The loads have 72 and 132 ps of setup slack | `t_near_q` takes `sel_near XOR x_near` (`revised.v`), or `t_room_q` takes `sel_room XOR x_room` (`revised_room.v`) | by the Liberty tables a straight tap costs either load about 32 ps in the driver and 52 ps with the load's own cell, which takes `sel_near`'s load below the start's WNS but not below the 10 ps margin. The tap on `sel_near` reaches the net only through a buffer, counted as a timing cell, and the tap on `sel_room` stays straight with no timing cell (`accept_tap_floor_wns`) |
| `tap_floor_slew` | as `tap_floor_wns`, with the start's WNS at 5 ps and the loads at 52 and 92 ps | as `tap_floor_wns` | the driver's added delay alone leaves `sel_near`'s load above the margin, and the added delay of its own cell takes it below. The tap on `sel_near` goes through a buffer, and the tap on `sel_room` stays straight (`accept_tap_floor_slew`) |
| `loop_tap_two` | `sel` (from `s_q` through an INVx2) feeds the first AND of the `e_q` path, whose output `mid` feeds the second, with the spares in the rows beside the logic | `t_q` takes `sel XOR x`, and `u_q` takes `mid XOR y` | round 1 taps `sel` and `mid` straight. `e_q` measured 2 ps short of setup and traced through both nets, with no patch cell or sink on its path, gets a `tap_buffer` or `tap_moved` record for each net, after which patch logic reads neither net straight (`accept_loop_tap_two`) |
| `tap_buffer_input` | a 20-bit bank gated by `en`, and two nets with a fanout limit of 4 and one load each: `sel_weak` from a NAND2xp33, its load 5 ps above the start's WNS of 50 ps, and `sel_strong` from an AND2x6 with 393 ps of slack. The block offers BUFx3, BUFx4, BUFx12f and BUFx24, and no spare buffer | the bank takes `sel_weak` (`revised.v`) or `sel_strong` (`revised_strong.v`) in place of `en` | the bank reaches either net through one buffer. BUFx12f is the fastest into the bank, but by the Liberty tables its 2.18 fF input costs `sel_weak`'s load 45 ps more than a BUFx3 does and saves only 15 ps, so `sel_weak` gets a smaller buffer and `sel_strong` gets BUFx12f. No buffer may cost its net more than a buffer of smaller input saves, within 2 ps (`accept_tap_buffer_input`) |
| `tap_single_load` | `sel_near` and `sel_far`, each from a NAND2xp33 with one load 1 ps above the start's WNS of 50 ps | the A pin of a NAND2xp33 moves onto `sel_near` from beside its driver (`revised.v`), or onto `sel_far` from 20 um away (`revised_far.v`) | a straight tap takes either load below the start's WNS. The near pin (0.32 fF and no added wire) goes straight onto its net and no cell is taken, since the lightest buffer input (BUFx2, 0.51 fF) is heavier. The far pin, with 19.7 um of wire, reaches its net through a buffer that loads it less than the pin would (`accept_tap_single_load`) |
| `port_buffer_limit` | `port_buffer` with a fanout limit of 1 on `cfg_in_buf` | as `port_buffer`, and `z_q` takes `NOR(cfg_in, c)` | no logic that the list connects reads the bare port net, and the value of `cfg_in` is read only from buffer outputs |
| `pairing_reset` | `flag_q` resetting to 0, and one bit of a 10 by 10 product held twice, from an array over the rows of `mb` (`prod_a_q`) and one over the rows of `ma` (`prod_b_q`) | `mark_q` takes `flag_q`'s next state but sets to 1 (`revised_reset.v`), or one `product_q` holds the bit (`revised_merge.v`) | `mark_q` new and `flag_q` dead; `product_q` new, `prod_a_q` and `prod_b_q` dead, and an `undecided` record names their class, whose commutativity proof the induction's conflict limit cannot finish |
| `route_capacity` | the logic in gcells (0..1, 0..1), and XOR spares in gcells (2, 0), (3, 0) and (1, 8); a wall of edges with two free tracks each (28 of 30, 20 of 22, 14 of 16) runs up the whole die on M2, M4 and M6 between gcell columns 1 and 2, and every free site is blocked | `t_q` needs a new XOR | with no option the spare in (2, 0) is taken across the wall, and `--route-margin 0` changes nothing; with `--route-margin 0.35` a spare is taken without crossing the wall and every route edge and `residual` record keeps the margin free; a keep-out exactly on gcell (2, 0) leaves (3, 0) open and keeps patch cells and route edges out of (2, 0); with the far spare's gcell closed as well as the margin nothing fits, the patch is unmapped and every `blocker` gives its edge's figures and cause; bad values and boxes outside the die exit with code 2 and write nothing. `route.txt` follows its format and each `residual` record is its net's least free count there |
| `route_capacity_ring` | `route_capacity` with the logic's gcells closed on every layer instead of the wall: power on M2 and M5, macro on M3 and M4, signal wires on M6 and M7 | as `route_capacity` | the patch is unmapped, the 12 ring edges are its blockers with those causes, and the bound is `inf` |

The refused revisions of `base` are `revised_syntax.v`, `revised_cell.v`
(a cell of another threshold voltage), `revised_retime.v`, `revised_fsm.v`
(one-hot recoding with the same port behaviour), `revised_fsm_code.v` (the
same two registers and resets with other codes), `revised_clock.v`,
`revised_edge.v`, `revised_reset.v`, `revised_ports.v` and `revised_macro.v`.
The clock-mux case also has `revised_select.v`, which swaps the mux select.
The `compare` folder holds netlists only, for `eco_engine compare`. Its
`block.v` has two registers that always hold the same value, and its
revisions change one register's next state, merge the two registers into
one under a new name, or add a register.
Checksum, Liberty and SPEF faults are made by the tests, which edit the formed
`header.txt`.

The timing records come from a simple delay model (fixed cell delays, a
500 ps period), so they are consistent with each other but not with a timer.
A two-cycle setup check adds one period to the required time of its
register's data pin and leaves its hold check as it is.
