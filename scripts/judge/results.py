"""Readers of signoff's output folders, shared by compare and band."""

import json
import re
from pathlib import Path

ROUNDING_NS = 1e-6


class Unreadable(Exception):
    pass


def table(path, width):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < width:
            raise Unreadable(f"{path}:{number}: expected {width} tab-separated fields")
        rows.append(fields)
    return rows


# SIGNOFF RESULTS

def report_of(folder):
    path = Path(folder) / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}") from None


def check_of(report, name, folder):
    check = report.get("checks", {}).get(name)
    if check is None:
        raise Unreadable(f"{folder}: signoff did not run {name}")
    if check.get("status") not in ("pass", "fail", "n/a"):
        raise Unreadable(f"{folder}: {name} could not run ({check.get('status')})")
    return check


def scenes(folder):
    """{(mode, corner): folder} of every timing session."""
    found = {}
    for facts in sorted(Path(folder).glob("timing/*/*/sta.tsv")):
        found[facts.parent.parent.name, facts.parent.name] = facts.parent
    if not found:
        raise Unreadable(f"{folder}: no timing/MODE/CORNER/sta.tsv")
    return found


def endpoints(scene):
    """{(check, endpoint): worst slack in ns}. check is setup for max paths and hold for min paths."""
    path = scene / "sta.tsv"
    lines = path.read_text().splitlines()
    if "end" not in (line.split("\t")[0] for line in lines):
        raise Unreadable(f"{path} is cut off")
    worst = {}
    for line in lines:
        kind, *fields = line.split("\t")
        if kind != "slack":
            continue
        if len(fields) < 5:
            raise Unreadable(f"{path}: short slack row: {line}")
        side, _, _, value, end = fields[:5]
        check = {"max": "setup", "min": "hold"}.get(side)
        if check is None:
            raise Unreadable(f"{path}: unknown side {side}")
        key = check, end
        worst[key] = min(float(value), worst.get(key, float("inf")))
    return worst


def summary(slacks, check):
    values = [value for (side, _), value in slacks.items() if side == check]
    if not values:
        return None, None
    return min(values), sum(min(0.0, value) for value in values)


LIMIT_ROW = re.compile(r"(\S+)\s.*?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*\((MET|VIOLATED)\)\s*")
FANOUT_ROW = re.compile(r"(\S+)\s+([\d.]+)\s+([\d.]+)\s+\((MET|VIOLATED)\)\s*")


def violators(scene, kind):
    path = scene / f"max_{kind}.rpt"
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    found = set()
    for line in path.read_text().splitlines():
        match = LIMIT_ROW.fullmatch(line) or FANOUT_ROW.fullmatch(line)
        if match:
            if match[match.lastindex] == "VIOLATED":
                found.add(match[1])
        elif re.search(r"\d|MET|VIOLATED", line):
            raise Unreadable(f"{path}: cannot read: {line}")
    return found


def markers(folder):
    path = Path(folder) / "routing" / "violations.txt"
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    return {line for line in path.read_text().splitlines() if line.strip()}


def leading_count(item, folder):
    match = re.match(r"(\d+)", item.get("text", ""))
    if not match:
        raise Unreadable(f"{folder}: cannot read the count of {item['name']}: {item.get('text')}")
    return int(match[1])
