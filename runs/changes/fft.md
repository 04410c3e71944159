# Key points changed by the FFT block's late changes

We ran the key-point check of each of the fifteen changes in
tests/cases/fft/changes at full and at reduced size before committing them.
The first drop's ten patches apply to the frozen RTL (tests/cases/fft/rtl as
last changed in commit 9ace0b2). The second drop's five
apply to the RTL with all ten of the first drop applied in changes.tsv order,
so they were compared against that RTL, from a copy of the repository whose
tests/cases/fft has the first drop applied. All ten patches of the first drop
apply together, and so do all five of the second drop on top of them.

`scripts/changes/synth_block.sh` maps the FFT to the cells that the flow uses:
the slow-corner Liberty of LVT, RVT and SLVT (fifteen files, most of them
gzipped), the flow's dont-use list with DFFHQx4, the flow's ABC speed script,
and the fakeram7 macros as black boxes. ASAP7 flip-flops have QN only, so each
flop is named after its register (`cfg_scale[0]_reg`), as the flow's synthesis
does. At full size the base has 5,034 key points: 4,472 register bits, 516
macro input pins (12 macros of 43 pins) and 46 output bits. At reduced size it
has 1,060: 975, 60 and 25.

## The check

`scripts/changes/keypoint_diff.sh` synthesises the base and the revised RTL,
cuts both netlists at registers, macro input pins and output ports, and proves
each compared sink with Yosys `equiv_make` and `equiv_simple`, registers paired
by name. A key point differs when its sink is unproven, when only one netlist
has it, or when its register resets to another value. Without four additions the
script could not read an ASAP7 netlist, and stopped with "gold has 4472
registers but 0 were cut". The figures below were taken with the script that
carries them, as committed in 1e7ab4a:

- Inside the Liberty cell models only pin names are kept before flattening, so
  a QN-only flop is named once, by its instance and pin (`x_reg.QN`).
- DFFASRHQNx1 is modelled as two set-reset flops. After flattening, `aigmap`
  of the ANDNOT and ORNOT gates, `opt_expr` and `opt_dff -nodffe -nosdff` fold
  the tied-off pin, so each becomes a plain reset flop that `expose` can cut.
  `opt_expr` alone folds no ANDNOT gate.
- `expose -evert-dff` of Yosys 0.69 gives every register a reset value of 0,
  also a `$_DFF_PP1_` in a one-flop test. The registers that reset to 1 are
  therefore listed on both sides and compared. Without this a patch that only
  changed the reset value of `cfg_scale[0]` gave "0 key points differ", and
  with it 1.
- Before `equiv_simple`, identical cells of the two sides are merged by
  `opt_merge` and the rest of the equal logic by ABC's SAT sweeping
  (`abc -g AND`). Without it `equiv_simple` had to prove the twiddle
  multipliers of the two netlists equal, which ABC had mapped differently, and
  ran past its 30-minute limit on four changes at reduced size. No `opt_clean`
  may follow, because it renames the compared signals after one of their
  aliases. In a trial on the Viterbi change inverted_enable it gave 576
  names for 768 differing sinks.

With the four additions the Viterbi change inverted_enable gives the same 768
differing key points, under the same names, as with the committed script.

The check was seen to fail on a change that changes nothing: a patch that
only rewrites a comment in fft_butterfly.v gave "0 key points differ" and exit
code 1 at reduced size.

## Results

| change | drop | change in short | full | reduced | registers | macro pins | outputs | new | dead | a few names (full) |
|---|---|---|---|---|---|---|---|---|---|---|
| round_half_even | 1 | halving rounds ties to even, every butterfly | 40 | 16 | 24 | 16 | 0 | 0 | 0 | `g_stage[0].u_butterfly.out_re[0]`, `wd_in[0]` and `wd_in[16]` of the delay macros of butterflies 0 to 3 |
| first_stage_halving | 1 | butterfly 0 always halves | 117 | 41 | 32 | 64 | 0 | 0 | 21 | `wd_in[0..31]` of both macros of butterfly 0's delay, `g_stage[0].u_butterfly.out_im[1]`, `cfg_scale[0]` (dead) |
| twiddle_enable_polarity | 1 | twiddle registers load on `!step` | 207 | 37 | 207 | 0 | 0 | 0 | 0 | `g_stage[1].g_twiddle.u_twiddle.acc_im[14]`, `g_stage[5].g_twiddle.u_twiddle.out_re[15]` |
| conjugate_output | 1 | new bit at address 0 bit 2 negates `out_im` | 19 | 11 | 0 | 0 | 16 | 3 | 0 | `cfg_conjugate`, its two undo copies (new), `out_im[0]` |
| twiddle_saturation | 1 | twiddle products clip symmetrically | 6 | 2 | 6 | 0 | 0 | 0 | 0 | `g_stage[1].g_twiddle.u_twiddle.out_im[0]`, `g_stage[5].g_twiddle.u_twiddle.out_re[0]` |
| channel_tag_order | 1 | `out_channel` bits reversed | 32 | 0 | 32 | 0 | 0 | 0 | 0 | `u_out_fifo.memory[0][32]`, `u_out_fifo.memory[15][33]` |
| fifo_almost_full | 1 | both FIFOs full one entry early | 4,142 | 913 | 4,085 | 56 | 1 | 0 | 0 | `in_ready`, `frame_cfg[0][0]`, every register enabled by `step` |
| reorder_address_swap | 1 | top two reorder word bits swapped | 12 | 6 | 4 | 8 | 0 | 0 | 0 | `addr_in[7]` and `ce_in` of the reorder macros, `u_reorder.g_bank[0].u_memory.g_sram.last_select` |
| delay_bank_swap | 1 | SRAM delay banks swapped | 452 | 0 | 136 | 316 | 0 | 0 | 0 | `addr_in[0]` of `g_stage[0]...u_even`'s macro, `g_stage[0].u_butterfly.out_im[0]` |
| frame_valid_off_by_one | 1 | frame valid flag cleared a step early | 4 | 4 | 4 | 0 | 0 | 0 | 0 | `real_frame[0]`, `real_frame[3]` |
| dc_blank | 2 | new bit at address 2 bit 0 zeroes bin 0 | 33 | 17 | 0 | 0 | 32 | 1 | 0 | `cfg_dc_blank` (new), `out_re[0]`, `out_im[15]` |
| stage3_twiddle_conjugate | 2 | conjugate twiddle after butterfly 3 | 36 | 0 | 36 | 0 | 0 | 0 | 0 | `g_stage[3].g_twiddle.u_twiddle.acc_im[14]`, `g_stage[3].g_twiddle.u_twiddle.acc_re[31]` |
| butterfly_symmetric_saturation | 2 | butterflies clip symmetrically | 40 | 16 | 24 | 16 | 0 | 0 | 0 | `g_stage[0].u_butterfly.out_re[0]`, `wd_in[0]` and `wd_in[16]` of the delay macros |
| last_per_channel | 2 | `out_last` on every channel's last bin | 16 | 4 | 16 | 0 | 0 | 0 | 0 | `u_out_fifo.memory[0][42]` to `memory[15][42]` |
| in_ready_config_stall | 2 | `in_ready` low while `cfg_valid` | 682 | 94 | 681 | 0 | 1 | 0 | 0 | `in_ready`, `u_in_fifo.memory[0][0]` |

The CI pair is twiddle_saturation and frame_valid_off_by_one (the ci column of
changes.tsv). Both are small logic changes on a handful of registers, with no
new register and no macro pin, and both differ at reduced size.

- first_stage_halving changes all 32 data inputs (`wd_in`) of both
  fakeram7_256x32 macros of butterfly 0's delay line, besides the butterfly's
  output registers. Scale bit 0 is no longer read, so `cfg_scale[0]`, its FIFO
  bits and its frame-table bits are dead.
- twiddle_enable_polarity inverts the enable of 207 register bits in the three
  twiddle multipliers, while the position counters that share `step` keep
  theirs.
- round_half_even and the two saturation changes reach only the least
  significant bits, as expected: rounding half to even differs from rounding
  half up only when the halved value is even, where no carry follows, and the
  two minimum values differ in bit 0 alone.
- Three changes have no effect at reduced size, where their logic is absent:
  channel_tag_order (one channel bit), delay_bank_swap (the reduced delays are
  flip-flops) and stage3_twiddle_conjugate (four butterflies, so no twiddle
  after butterfly 3). They are not used in CI.
- fifo_almost_full and in_ready_config_stall reach thousands and hundreds of
  key points through a single signal. The output FIFO's full flag stalls the
  pipeline, so it changes `step`, the enable of nearly every core register.
  `in_ready` enables every write of the input FIFO.
- reorder_address_swap and delay_bank_swap leave the block's ports unchanged
  in function, because reads and writes move together. The check finds them
  all the same, because the macro outputs are free inputs of the comparison.
  For delay_bank_swap every butterfly register and delay-line write that reads
  the swapped output multiplexer differs as well as the macro controls.

## Commands

```
# first drop, from the repository
scripts/changes/keypoint_diff.sh fft NAME full
scripts/changes/keypoint_diff.sh fft NAME reduced

# second drop, from a copy whose tests/cases/fft has the first drop applied
copy=$(mktemp -d)
mkdir -p "$copy/scripts" "$copy/tests/cases"
cp -r scripts/changes "$copy/scripts/"
cp -r tests/cases/fft "$copy/tests/cases/"
for name in $(scripts/eco/change_names fft drop1); do
  patch -p1 -s -d "$copy" < tests/cases/fft/changes/$name.patch
done
"$copy/scripts/changes/keypoint_diff.sh" fft "$PWD/tests/cases/fft/changes/NAME.patch" full
"$copy/scripts/changes/keypoint_diff.sh" fft "$PWD/tests/cases/fft/changes/NAME.patch" reduced

scripts/changes/check_frozen.sh
```

Each patched RTL was also linted with Verilator `-Wall` (the waivers of
run_smoke.sh) and read by Yosys through `read_slang` and `read_verilog`, at
both sizes: each first-drop patch alone on the frozen RTL, each second-drop
patch alone on the first drop, and both drops together. All were clean. The
smoke bench was not run on patched RTL, because its reference model follows
the base.

A run takes 12 to 15 minutes at full size, with three runs side by side: two
syntheses of about 4 minutes, a minute of key-point extraction and 4 to 5
minutes of comparison. At reduced size it takes about 80 s. We used Yosys 0.69
and Verilator 5.046.

The fifteen patches and changes.tsv were added to tests/cases/changes.sha256
after the Viterbi lines. `scripts/changes/check_frozen.sh` passed on the
repository (27 files) and failed on a temporary copy in which one line of
round_half_even.patch was edited, and on one with an extra, unlisted patch.

## What was not checked

- synth_block.sh reads the RTL with `read_verilog` where the flow uses
  `read_slang`, runs Yosys's own ABC pass inside `synth`, and leaves out the
  flow's tie cells and its ABC drive and load constraints. These change the
  structure between key points, not the key points. The ECO flow takes its
  revised netlist from the flow's own synthesis.
- The check pairs registers by name and compares them in one phase. Both
  netlists use the same QN flop for every register here.

## Rebased onto the mended reset crossings

The reset crossings of the FFT RTL were mended after the changes were fixed
(doc/blocks/fft.rst, Resets). Three patches no longer applied, because they
edit fft_top.v next to the lines that changed: conjugate_output, dc_blank and
in_ready_config_stall. Each was rebased by hand so that it changes what it
changed before. The two new configuration bits also join the registers'
two-cycle undo copy, since the mend takes back every configuration write that
the port refused, and in_ready_config_stall gates the io side's internal
`in_open`, from which `in_ready` is now made. The other twelve apply
unchanged. We ran the key-point check again on the three:

| change | full before | full now | reduced before | reduced now |
|---|---|---|---|---|
| conjugate_output | 17 | 19 | 9 | 11 |
| dc_blank | 33 | 33 | 17 | 17 |
| in_ready_config_stall | 682 | 682 | 94 | 94 |

conjugate_output's two extra key points are the new bit's undo copies
(`cfg_last`, `cfg_before`), which the revision adds as registers. The
checksums in tests/cases/changes.sha256 were updated for the three patches,
and `scripts/changes/check_frozen.sh` passes (27 files). The whole first drop
applies to the mended RTL in changes.tsv order, and the second drop on top of
it.
