# delay_bank_swap and the combined ECO after the release

Both stopped in apply's patch routing in the release pass (release-pass.md),
and their violations were never read. These runs repeat them with fixes to
the routing rounds and with `ECO_KEEP_FAILED=1`, so that a failed apply keeps
its router reports. They started on 2026-12-23 at 21:54 UTC on a new
machine, side by side and not alone, since one session could not hold the
two one after the other.

## Start

The machine had no build folder, so `make fft-full` at commit 0eb5cc7 built
the start again: 48 minutes on 12 threads with nothing beside it, 16.2 GB at
peak, and the same 6_final.odb as before (SHA-256 f4293f79c2f065f0d9e2...),
the third byte-for-byte rebuild. The band of the release pass is committed
under that checksum (tests/cases/fft/bands/f4293f79c2f065f0.tsv) and was not
measured again.

## Routing changes

| commit | change | why |
|---|---|---|
| 886c424 | a violation also sends back the patch nets of the same round that an earlier stage routed and named in it; a net sent back or released gets a window 5 um wider for each earlier return, up to 20 um | the later stage's router held those wires fixed, so the same violation could repeat in every round (review row 24) |
| 6688f51 | each window's router stops after five iterations, before its stubborn-tiles pass | seen in the runs below: that pass took routers from 4-8 GB to 11-14 GB, and ran 34 of one window's 61 minutes to go from 15 markers to 9 |

Runs named run2 use commit 4efbdbc (the first change); run3 uses 6688f51
(both changes, and the shared tap buffer of the closure loop, 464256a).
