# Key points changed by the Viterbi block's late changes

We ran `scripts/changes/keypoint_diff.sh viterbi NAME full` and the same at
`reduced` for each of the ten changes in tests/cases/viterbi/changes before
committing them. The script synthesises the base and the revised RTL with
`scripts/changes/synth_block.sh` (Yosys, flat, slow sg13g2 Liberty, SRAM macros
as black boxes), cuts both netlists at registers, macro input pins and output
ports, and proves each compared sink with `equiv_make` and `equiv_simple`
(registers paired by name). A key point counts as differing when its compared
sink is unproven, or when only one netlist has it. At full size the base has
2,044 key points: 929 register bits, 1,112 macro input pins and 3 outputs.

| change | full | reduced | registers | macro pins | outputs | new | a few names |
|---|---|---|---|---|---|---|---|
| acs_saturation | 256 | 64 | 0 | 256 | 0 | 0 | `g_bank[0].u_bank.u_sram.A_DIN[0]`, `g_bank[3].u_bank.u_sram.A_DIN[63]` |
| inverted_enable | 768 | 192 | 512 | 256 | 0 | 0 | `metrics[0]`, `metrics[511]`, `g_bank[1].u_bank.u_sram.A_DIN[5]` |
| start_control_bit | 13 | 9 | 12 | 0 | 0 | 1 | `start_from_zero` (new), `g_pointer[0].u_traceback.state[0]`, `emit_bit[1]` |
| normalise_threshold | 768 | 192 | 512 | 256 | 0 | 0 | `metrics[7]`, `metrics[300]`, `g_bank[2].u_bank.u_sram.A_DIN[9]` |
| start_state_tie | 54 | 12 | 54 | 0 | 0 | 0 | `best_state[0]`, `u_best_state.g_node[3].g_register.state_q[0]` |
| output_polarity | 1 | 1 | 0 | 0 | 1 | 0 | `out_bit` |
| soft_rounding | 768 | 192 | 512 | 256 | 0 | 0 | `metrics[0]`, `g_bank[0].u_bank.u_sram.A_DIN[0]` |
| acs_tie_break | 256 | 64 | 0 | 256 | 0 | 0 | `g_bank[0].u_bank.u_sram.A_DIN[0]`, `g_bank[2].u_bank.u_sram.A_DIN[17]` |
| reset_sync_stage | 2 | 2 | 1 | 0 | 0 | 1 | `core_rst_n`, `u_reset_sync.stages[1]` (new) |
| stall_both_full | 931 | 303 | 918 | 12 | 1 | 0 | `in_ready`, `g_bank[0].u_bank.u_sram.A_WEN`, `block[0]` |

The two tie and saturation changes reach only the decision bits written to
the four banks, because on a tie or in saturation both paths carry the same
metric. The branch-metric and normalisation changes reach every path metric
as well. stall_both_full changes `in_ready`, and through it the enable of
every register that advances with an accepted symbol.

The check was seen to fail on a change that changes nothing: a patch that only
rewrites a comment in viterbi_acs.sv gave "0 key points differ" and exit code
1 at both sizes. It also fails (exit code 2) when a register has no name or is
not cut, when a netlist holds a latch, and when Yosys fails or runs out of
time.

## Faults found on the way

- The first version of the check counted every sink behind a differing
  decision as different too. `equiv_make` feeds every reader of a paired
  signal from the merged one, and the decision bits are both a macro input and
  the select of every ACS multiplexer. For acs_tie_break it reported 259 key
  points, three of them path metrics that are equal. Each compared sink now
  has a port of its own behind buffers, and the old names are kept out of the
  pairing. We confirmed the corrected result by evaluating both netlists on a
  tie: the decision bit differs and the path metric does not.
- `expose -evert-dff` cuts a register wire only when all its bits share one
  reset net, and each flattened Liberty flop has its own reset inverter. Wires
  are now split into bits first, and the check compares the number of cut
  registers with the number of flops on each side.
- A start offset for the path metrics needed flops that reset to 1, which
  synthesis maps to reset flops between inverters with unnamed outputs. We
  removed the offset from the RTL before freezing the changes.
- Yosys 0.69 stopped on an assertion when a ternary with `'0` was written in a
  port connection of the revised RTL of start_control_bit. The patch uses a
  wire for the start state instead.

Each run takes about 100 s at full size and 30 s at reduced size, on one core.
The frozen list was checked with `scripts/changes/check_frozen.sh`, which
passed on the repository and failed on a temporary copy with an edited patch,
with a patch removed and with an extra patch.

## Rerun after the ASAP7 additions

The check gained four additions for the FFT's ASAP7 netlists (pin names only
inside cell models, a tied set-reset flop made a plain flop, registers that
reset to 1 compared, equal logic merged before the proofs). We ran the ten
Viterbi changes again at full size with that script, two side by side. Every
count equals the table above, from `output_polarity` (1) to `stall_both_full`
(931), and each run took one to two minutes.
