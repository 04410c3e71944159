#!/usr/bin/env python3
"""Run time and peak memory of each ORFS stage, from the logs of a build folder.

    viterbi_stages.py BUILD_FOLDER
"""
import pathlib
import re
import sys

PATTERN = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def main(folder):
    logs = sorted(pathlib.Path(folder, "logs", "ihp-sg13g2", "viterbi", "base").glob("[0-9]_*.log"))
    if not logs:
        raise SystemExit(f"{folder}: no stage logs")
    total = 0.0
    peak = 0
    print("| stage | run time (s) | peak memory (MB) |")
    print("|---|---|---|")
    for log in logs:
        match = None
        for match in PATTERN.finditer(log.read_text(errors="replace")):
            pass
        if match is None:
            raise SystemExit(f"{log}: no elapsed time; the stage did not finish")
        hours, minutes, seconds, kilobytes = match.groups()
        elapsed = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
        total += elapsed
        peak = max(peak, int(kilobytes))
        print(f"| {log.stem} | {elapsed:.0f} | {int(kilobytes) / 1024:.0f} |")
    print(f"| total | {total:.0f} | {peak / 1024:.0f} |")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    main(sys.argv[1])
