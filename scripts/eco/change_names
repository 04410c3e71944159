#!/usr/bin/env python3
"""Prints the late changes of a block that belong to one set, a name a line.

  change_names BLOCK all|ci|drop1|drop2

The sets come from tests/cases/BLOCK/changes/changes.tsv, whose first line
names its columns: name, and optionally drop (1 or 2) and ci (yes or no).
ci.list beside it, one name a line, gives the CI set where the table has no ci
column. A set that is empty or names a change without its patch is an error.
"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
YES = {"yes", "y", "1", "true", "ci"}


def fail(message):
    print(f"change_names: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("all", "ci", "drop1", "drop2"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    block, wanted = sys.argv[1:]
    folder = ROOT / "tests" / "cases" / block / "changes"
    table = folder / "changes.tsv"
    if not table.exists():
        fail(f"no {table.relative_to(ROOT)}")
    lines = [line for line in table.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        fail(f"{table.relative_to(ROOT)} is empty")
    columns = [word.strip().lower() for word in lines[0].split("\t")]
    if "name" not in columns:
        fail(f"{table.relative_to(ROOT)}: the first line must name the columns, name among them")
    rows = [dict(zip(columns, (field.strip() for field in line.split("\t")))) for line in lines[1:]]

    if wanted == "all":
        names = [row["name"] for row in rows]
    elif wanted == "ci":
        if "ci" in columns:
            names = [row["name"] for row in rows if row.get("ci", "").lower() in YES]
        elif (folder / "ci.list").exists():
            names = [line.split("#")[0].strip() for line in (folder / "ci.list").read_text().splitlines()]
            names = [name for name in names if name]
        else:
            fail(f"{table.relative_to(ROOT)} has no ci column and there is no ci.list")
    else:
        if "drop" not in columns:
            fail(f"{table.relative_to(ROOT)} has no drop column")
        number = wanted[-1]
        names = [row["name"] for row in rows if row.get("drop", "").lower().removeprefix("drop") == number]

    if not names:
        fail(f"the {wanted} set of {block} is empty")
    known = {row["name"] for row in rows}
    for name in names:
        if name not in known:
            fail(f"{name} is not in {table.relative_to(ROOT)}")
        if not (folder / f"{name}.patch").exists():
            fail(f"{name} has no patch {(folder / f'{name}.patch').relative_to(ROOT)}")
    print("\n".join(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
