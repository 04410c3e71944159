# First drop on the start after the reset mend

The first-drop ECOs ran on 2026-12-25 on the full start `fft-full-abf3bc46dae4`
(core clock 1490 ps) once its noise band was measured (at most 7.3 ps,
runs/fft-block/README.md). `make fft-drop1` started at 05:58 UTC with two
ECOs side by side, and a third stream ran reorder_address_swap,
fifo_almost_full and frame_valid_off_by_one by hand from 08:02 with the same
command. Every engine step used the engine of commit e510456 (the tap rules
of runs/tap-floor.md), built into build/engine at 06:48, before any ECO
reached its engine step; the `commit` column of the records is the checkout's
commit when each ECO started (970e195 for the first two, later commits
changed only documents and records, and block_eco's band lookup, which these
runs did not use since the start's own band.tsv was there). Eight ECOs
pass every bar and all ten meet the cell bar, so the drop misses its bar by
two ECOs (conjugate_output and delay_bank_swap). `new-start-summary.md` is the table that scripts/eco/drop_summary
wrote from the records at 10:27 UTC, once fifo_almost_full's baseline (a
cone of 37,048 cells) had been proved equal.

| change | verdict | cells / baseline | loop rounds | setup WNS at SS func (ps), start 15.6 | wall time (min) |
|---|---|---|---|---|---|
| round_half_even | PASS, 62 bars | 57 / 4,567 | 2 (round 1 -20.1 ps on one endpoint) | 15.6 | 148 |
| first_stage_halving | PASS | 0 / 936 | 1 | 15.6 | 94 |
| twiddle_enable_polarity | PASS | 11 / 20,181 | 1 | 15.0 | 55 |
| conjugate_output | FAIL, 10 of 62 | 166 / 653 | 2 | -58.7 | 89 |
| twiddle_saturation | PASS | 67 / 194 | 1 | 15.4 | 48 |
| channel_tag_order | PASS | 0 / 203 | 1 | 15.6 | 20 |
| fifo_almost_full | PASS | 34 / 37,048 | 1 | 15.6 | 94 |
| reorder_address_swap | PASS | 4 / 90 | 1 | 15.6 | - |
| delay_bank_swap | FAIL, 1 of 62 | 15 / 4,800 | 2, round 1 kept | 15.6 (hold WNS at FF func 8.8 against 12.5) | 45 |
| frame_valid_off_by_one | PASS | 20 / 81 | 1 | 15.6 | 22 |

The first two ran beside the band's last steps and two CI rehearsals, which
is most of their wall time.

## round_half_even

round_half_even had missed setup at SS in three earlier attempts on the
previous start (best -7.4 ps with 7 endpoints). Here round 1 left one
endpoint, butterfly 6's `chain[224]`, at -20.1 ps on a path through patch
P21's cells. Round 2 made two cells of that path new cells of faster
masters (an AND3x4 for an AOI211x1, an inverter for an OA211x2) and mapped
the patch from a balanced AIG, and nothing entered the loop again: every bar
passes with 57 cells against a baseline of 4,567. No endpoint of round 1
was a start path through a tapped net, which is where the earlier attempts
had lost slack. How much of the change is the new tap rules and how much
the new start is not separated: the engine before the tap fixes was not run
on this start.

## conjugate_output

conjugate_output fails 10 bars, all setup: -58.7 ps at SS on 8 `out_im`
ports (TNS -297.5 ps) in both modes, and lower setup WNS at FF and TT. It
has no hold miss, no electrical or routing miss, and the cell bar passes
(166 against 653). Round 1 scored -160.0 ps with 96 endpoints in 7 checks,
all attributed to the patch's own cells; round 2 took faster flavours of
them and gained 0.3 ps against a band of 1.7 ps, so the loop stopped and kept
round 2 (6 checks). The cause is the one known from the previous start: the
negation is copied after the output FIFO's read mux, five levels deep.
-58.7 ps is the best judged figure of this change so far (previous best
-63.1 ps on 11 ports).

## delay_bank_swap

delay_bank_swap had never reached a layout: on the previous start its
engine gave 448 cells and apply's patch routing stalled in every attempt.
On this start the engine gives 15 cells (5 logic) against a baseline of
4,800, and the ECO routed and was judged in 45 minutes. Why the patch shrank
was not traced; the RTL of the delay banks changed with the reset mend.
One bar fails: hold WNS at FF in the func mode, 8.8 ps against 12.5 ps at
the start and a band of 0.5 ps. Round 1 left three patch sinks on stage-0
to stage-2 delay SRAM pins (`addr_in`, `we_in`) between 8.8 and 11.1 ps of
hold, below the start's WNS less the band. Round 2 lost more (5.2 ps on
`addr_in[1]`) while its report lists only faster flavours of three patch
inverters (R to SL), a move that cannot add hold delay; the loop kept round
1. Why a hold-only round gave those fixes was not traced.
