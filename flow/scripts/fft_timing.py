#!/usr/bin/env python3
"""WNS, TNS and failing endpoints of each mode and corner from a signoff timing run.

    fft_timing.py OUT        OUT is a signoff --out folder

The figures come from timing/MODE/CORNER/sta.tsv, where signoff lists the
slack of every endpoint after its own extraction. An endpoint counts once, at
its worst slack, as scripts/judge/band counts it. Times are in ns.
"""
import pathlib
import sys


def scenes(out):
    """{(mode, corner): {side: [slack, ...]}} from one signoff run."""
    found = {}
    for table in sorted(pathlib.Path(out, "timing").glob("*/*/sta.tsv")):
        mode, corner = table.parent.parent.name, table.parent.name
        sides = {"setup": {}, "hold": {}}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise SystemExit(f"{table}: unreadable slack line: {line}")
            ends = sides["setup" if fields[1] == "max" else "hold"]
            ends[fields[5]] = min(float(fields[4]), ends.get(fields[5], float("inf")))
        found[mode, corner] = {side: list(ends.values()) for side, ends in sides.items()}
    if not found:
        raise SystemExit(f"{out}: no timing/MODE/CORNER/sta.tsv; did signoff's slack check run?")
    return found


def figures(slacks):
    failing = [value for value in slacks if value < 0]
    return min(slacks, default=0.0), sum(failing), len(failing)


def table(out):
    found = scenes(out)
    print("| mode | corner | setup WNS (ns) | setup TNS (ns) | failing setup | hold WNS (ns) | hold TNS (ns) | failing hold |")
    print("|---|---|---|---|---|---|---|---|")
    for (mode, corner), sides in found.items():
        setup, hold = figures(sides["setup"]), figures(sides["hold"])
        print(f"| {mode} | {corner} | {setup[0]:.4f} | {setup[1]:.4f} | {setup[2]} | {hold[0]:.4f} | {hold[1]:.4f} | {hold[2]} |")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    table(sys.argv[1])
