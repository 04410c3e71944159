# Planted faults

Three faults were drawn into tests/faults/table.tsv and committed before any
of them ran. Each was drawn by `scripts/faults/draw` with seed 1 over a fixed
line range of its file, after that file's code had landed:

| id | file and lines drawn over | operator | fault | check |
|---|---|---|---|---|
| F1 | engine/src/snapshot_checksum.cpp 32-95 (SHA-256 of change lists and snapshots) | constant_off_by_one | `b = state_[1]` becomes `b = state_[2]` | engine-test |
| F2 | tcl/eco/changes.tcl 21-31 (end line of a change list) | delete_statement | `set body ...` deleted | tcl-unit |
| F3 | flow/fft/fft.sdc 14-29 (uncertainty and derates) | setting_value | hold uncertainty 10 ps becomes 8 ps | fft-sdc |

`make faults` ran them on commit 95bfdd7 with three cores, in 455 s:

```
PASS  clean engine-test: failed; 1 items fail on the clean copy: accept_refuse_fsm
FAIL  clean fft-sdc: no-build
PASS  clean tcl-unit: passed
PASS  F1 engine/src/snapshot_checksum.cpp:42 constant_off_by_one by engine-test: caught by accept_clock_mux, accept_congestion, accept_determinism
PASS  F2 tcl/eco/changes.tcl:25 delete_statement by tcl-unit: caught
FAIL  F3: cannot judge, the clean copy of fft-sdc gave no verdict
6 passed, 2 failed
```

F1 failed 19 engine tests that pass on the clean copy, since every snapshot
checksum then differs from the one the tests compute. F2 stops the first read
of a change list in the Tcl unit tests.

F3 could not be judged because the reduced FFT of that commit was not built;
its check reads the clean tree's reduced layout and needs `make fft-reduced`
first. By hand, on an earlier reduced build, signoff's sdc check failed
`uncertainty/func` and `uncertainty/io` (0.008 ns against at least 0.01) with
the fault and passed them without it. The clean copy failed other items on
that build (constraints naming cells of a newer RTL, and slack), which the
runner allows: a fault must fail an item that passes clean.
