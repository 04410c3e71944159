#!/usr/bin/env python3
"""WNS, TNS and failing endpoints of each mode and corner from signoff's timing runs.

    fft_timing.py table OUT                 one signoff --out folder
    fft_timing.py band START RUN [RUN ...]  largest deviation of each run from START

The figures come from timing/MODE/CORNER/sta.tsv, where signoff lists the
worst slack of every endpoint after its own extraction. Times are in ns.
"""
import pathlib
import sys


def scenes(out):
    """{(mode, corner): {side: [slack, ...]}} from one signoff run."""
    found = {}
    for table in sorted(pathlib.Path(out, "timing").glob("*/*/sta.tsv")):
        mode, corner = table.parent.parent.name, table.parent.name
        sides = {"setup": [], "hold": []}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise SystemExit(f"{table}: unreadable slack line: {line}")
            sides["setup" if fields[1] == "max" else "hold"].append(float(fields[4]))
        found[mode, corner] = sides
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


def band(start, runs):
    base = scenes(start)
    others = [scenes(run) for run in runs]
    print("| mode | corner | side | start WNS | start TNS | band WNS | band TNS |")
    print("|---|---|---|---|---|---|---|")
    for key, sides in base.items():
        for side in ("setup", "hold"):
            wns, tns, _ = figures(sides[side])
            deviations = []
            for run, other in zip(runs, others):
                if key not in other:
                    raise SystemExit(f"{run}: no timing for {key[0]} {key[1]}")
                run_wns, run_tns, _ = figures(other[key][side])
                deviations.append((abs(run_wns - wns), abs(run_tns - tns)))
            print(f"| {key[0]} | {key[1]} | {side} | {wns:.4f} | {tns:.4f} | "
                  f"{max(d[0] for d in deviations):.4f} | {max(d[1] for d in deviations):.4f} |")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "table":
        table(sys.argv[2])
    elif len(sys.argv) >= 4 and sys.argv[1] == "band":
        band(sys.argv[2], sys.argv[3:])
    else:
        raise SystemExit(__doc__)
