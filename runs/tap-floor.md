# Taps on the step logic of the reduced FFT

frame_valid_off_by_one failed one of its 62 bars on the reduced start
`fft-reduced-45ca11c66a04` (CI rehearsal of 1089a31): setup WNS at SS in the
func mode fell from 30.5 ps to 0.1 ps against a band of 4.7 ps. Here is what
the traces showed, what changed in the engine, and the reruns on that start.

## Cause

The 84 endpoints that entered the closure loop are butterfly 0's delay chain.
Their paths run from `u_in_fifo.rd_gray[2]` through `_07236_` (XOR2x2),
`_07237_` (OR3x1), `_07238_`, `_07239_` and `_07687_` (OR3x2) into the step
enable's buffer tree. The patch tapped two of those nets: `_01934_`, the
OR3x1's output, with a spare inverter, and `_02275_`, the OR3x2's output,
with two new gates. OpenSTA on the start and on the kept round, for
`chain[151]`:

```
                      start           patched (round 2 of 1089a31)
_07237_/Y (OR3x1)     1.2 fF  28.8 ps  3.7 fF  46.0 ps
_07238_/Y (INVx1)             20.1 ps          31.7 ps
_07239_/Y (OA211x2)           71.6 ps          75.7 ps
_07687_/Y (OR3x2)     8.2 fF  85.0 ps 10.3 fF  91.5 ps
slack                         45.6 ps           2.6 ps
```

Three faults of the engine lay behind it:

- The tap check weighed the driver's added delay alone (17 ps by its
  estimate) against a fixed 10 ps margin. It missed the 12 ps that the next
  cell lost to the slower slew, and a path that falls below the start's own
  WNS moves a judged figure even far above 10 ps.
- The closure loop buffered only the first tapped net of a traced path, so
  `_02275_` kept its taps.
- The buffer that took the tap off `_01934_` was the fastest for the tap's
  loads, a BUFx12f, whose 2.3 fF input loaded the net more than the spare
  inverter it replaced. Round 2 gained 0.1 ps and the loop stopped.

## Fix

The tap check now counts, for each load of the tapped net, the driver's
added delay and the load cell's added delay from the slower slew, and holds
that load to the margin or to the start's WNS of its scene, whichever is
higher. The loop buffers every tapped net of a traced path. A buffer that
reads a block net is sized with the delay its input adds to that net's
paths, and a single-load tap keeps its place when a buffer would load the
net as much (doc/tool.rst, Mapping).

## Reruns on the same start

| engine | round 1 score | round 2 score | bars failed | cells (baseline) |
|---|---|---|---|---|
| 1089a31 (CI rehearsal) | -25.8 ps, 84 endpoints | -25.7 ps, stopped | 1 of 62 | 18 (65) |
| 5af5534 (floor and next cell, every tapped net) | -25.7 ps, 83 endpoints | -25.5 ps, 102 endpoints, stopped | not judged | 21 |
| 6b23933 (buffer sized for the net) | -3.6 ps, 13 endpoints | 0, nothing enters | 0 of 62 | 20 (65) |
| 970e195 (single-load tap kept) | -3.6 ps, 13 endpoints | 0, nothing enters | 0 of 62 | 20 (65) |

With 5af5534 the first round already buffered `_01934_`, with the same
BUFx12f, and round 2 put three more BUFx12f on the path's nets; the score
barely moved, which is what pointed at the buffer's input. The judged setup
WNS at SS func is 30.3 ps against 30.5 ps at the start (970e195, run of
06:01 UTC on 2026-12-25).

twiddle_saturation, the other CI change, gives the same list with 970e195 as
with 1089a31 and passes every bar, but its setup WNS at SS func (25.8 ps
against 30.5 ps and a band of 4.7 ps) sits on the edge of its bar in both.
Why it loses 4.7 ps was not traced, since no endpoint entered the loop.
