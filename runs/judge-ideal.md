# Ideal model of the revised netlist

We checked the ideal model (`scripts/judge/ideal_timing`) against sign-off on
the FFT block before letting it excuse anything. An excuse is only safe if
the model is faster than any layout of the revised logic, so every endpoint
should come out with more setup slack in the model than in a routed layout of
the same logic. We timed every endpoint of the revised netlist of
`twiddle_saturation` at both sizes and matched it by name against the SS
timing of sign-off on that change's patched layout.

| size | endpoints matched | worst slack, sign-off | worst slack, model | least gain | median gain | endpoints slower in the model |
|---|---|---|---|---|---|---|
| reduced, func | 2,019 | 0.005 ns | 0.146 ns | 22 ps | 0.27 ns | 0 |
| reduced, io | 2,019 | 0.039 ns | 0.169 ns | 22 ps | 0.27 ns | 0 |
| full, func | 9,490 | -0.038 ns | 0.128 ns | 70 ps | 0.48 ns | 0 |
| full, io | 9,490 | 0.143 ns | 0.371 ns | 79 ps | 0.50 ns | 0 |

The unmatched endpoints are the spare flops' reset pins, which the revised
netlist does not have. The least gain is on the registers behind the SRAM
outputs, whose delay is the macro's own with its 10% derate.

The first version of the model failed this check. It kept every net of the
synthesised netlist as it was, and the core reset drove about 1,000 reset
pins from one synchroniser flop. The recovery checks on those pins came out
0.24 ns worse in the model than in sign-off, where the flow had buffered the
net. The model now drives such nets through free buffer trees (zero delay,
each stage at most four times the buffer's input capacitance), and the check
then passed as above. The unit test keeps a path behind a fanout of 96 that
misses the period without the trees and meets it with them.

## Hooked into the judged ECO

On the reduced `twiddle_saturation` ECO we planted two new setup failures
(-12 ps) in a copy of the patched layout's SS results, one on a twiddle
accumulator flop and one on an output port, and ran the excuse step and the
comparison exactly as `scripts/eco/block_eco` does.

| core period in the model | ideal slack | excused | endpoint bar |
|---|---|---|---|
| 820 ps (the block's) | 0.170 and 0.169 ns | 0 of 2 | FAIL, 2 new failing endpoints |
| 500 ps (through a stand-in SDC) | -0.150 and -0.151 ns | 2 of 2 | PASS, 2 excused |

## Run time

| netlist | cells | modes | wall time | peak memory |
|---|---|---|---|---|
| reduced | 7,317 | 2, side by side | 33 s | - |
| full | 43,141 | 2, side by side | 132 to 141 s | 790 MB per process |

Two full runs gave the same slacks to the last digit.

Not checked: hold endpoints and the other corners, which the rule never
excuses, and an ECO whose new failing endpoint the model really excuses,
since no judged ECO has had one yet.
