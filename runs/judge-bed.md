# Judging the Tcl layer's test bed

We ran the judging chain (`scripts/judge/judge_eco`) on the gcd test bed of the
Tcl layer (tests/tcl/bed, ASAP7, 1 ns clock, spares spread after global
placement) to settle how frozen is configured for an ECO and to see each bar
fail once. The two change lists are hand-written: P1 puts a buffer pair on one
net from a spare and a new cell, P2 reclaims an inverter and puts a spare
inverter in its place. Neither changes the logic, so the revised netlist is
the start's synthesised one. The noise band was a stand-in of 5 ps (WNS) and
20 ps (TNS) at every corner, since the bed has no measured band.

| run | revised netlist | equiv | frozen | worst bar | verdict |
|---|---|---|---|---|---|
| P1 | start's | pass | pass | none | PASS |
| P2 | start's | pass | pass | TNS setup func SS -0.8578 ns against -0.8294, band 0.020 | FAIL |
| P1 | gcd with `<` changed to `<=` | fail (registers) | pass | equiv | FAIL |

frozen kept placement, clock tree, pins and outline, and reported 0 changes
for both lists. A used spare and a reclaimed cell stay in place and keep
their clock pins, so they need no exception. signoff fails an exception that
matches nothing, so signoff/fft_eco.toml lists none and takes an ECO's own
exceptions file only when one is needed.

The start's setup slack at SS is negative on this bed (-0.218 ns), so the
endpoint bar compares failing sets rather than asking for none. P2 loses 28 ps
of TNS at SS, more than the stand-in band. Whether that is routing noise can
only be told against a band measured on the bed, which we did not measure.

Not covered here: the cell bar (no baseline for these lists), excused
endpoints, and new router markers, which the unit tests of the comparison
cover with synthetic results.
