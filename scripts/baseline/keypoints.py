#!/usr/bin/env python3
"""List the key points at which two mapped netlists differ.

Registers, latches, clock gates and macros are cut, and matched by instance
name with Yosys's type suffix removed. Every output port and every input pin
of a cut cell is then compared as a combinational function of the input ports
and the cut cells' outputs (Yosys equiv_make, equiv_simple).

  keypoints.py --gold A.v --gate B.v --top TOP --liberty LIB... --out DIR
  keypoints.py ... --prove     exit 0 only if every key point of the gold
                               netlist is in the gate netlist and equal

DIR/keypoints.tsv gets one line for each key point that is not proved equal:
  changed|new|dead  NAME
with NAME an output port bit or INSTANCE.PIN. new is a gate-only point and
dead a gold-only one.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlists import BaselineError, cut_model, prepare, read_liberty_commands, scan_liberty, yosys  # noqa: E402


def read_ports(path):
    """{port: (direction, width)} from Yosys's portlist."""
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", line)
        if match:
            direction, high, low, name = match.groups()
            found[name.lstrip("\\")] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
    if not found:
        raise BaselineError(f"no port read from {path}")
    return found


def yosys_name(name):
    """A name as a Yosys command word: escaped, since cut pins hold dots and brackets."""
    return "\\" + name


def compare(gold, gate, top, cells, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    sides = {}
    for side, netlist in (("gold", gold), ("gate", gate)):
        sides[side] = folder / f"{side}.v"
        sides[side].write_text(prepare(netlist, cells))
    used = {word for path in sides.values() for word in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", path.read_text(), re.M)}
    boxes = sorted(name for name in used if name in cells and cells[name].blackbox and not cut_model(cells[name]))
    boxes += ["eco_cut_ff", "eco_cut_latch"]
    lines = read_liberty_commands(cells, folder)
    for side in ("gold", "gate"):
        lines += [f"read_verilog -overwrite {sides[side]}", f"flatten {top}", f"rename {top} {side}"]
    lines += [
        "setattr -mod -unset top gold gate",
        "expose -evert " + " ".join(f"{side}/t:{name}" for side in ("gold", "gate") for name in boxes),
        "delete gold/t:$scopeinfo gate/t:$scopeinfo",
        "opt_clean -purge gold gate",
        "rename -hide gold/w:* gold/x:* %d",
        "rename -hide gate/w:* gate/x:* %d",
        f"tee -q -o {folder / 'gold.ports'} portlist gold",
        f"tee -q -o {folder / 'gate.ports'} portlist gate",
        f"write_rtlil {folder / 'cut.il'}",
    ]
    script = folder / "cut.ys"
    script.write_text("\n".join(lines) + "\n")
    yosys(script, folder / "cut.log")

    # equiv_make pairs ports by name and refuses one that a side lacks. A port
    # of a new or dead register or macro pin is added to the other side
    # unconnected, and such sinks are left out of the verdict below.
    ports = {side: read_ports(folder / f"{side}.ports") for side in ("gold", "gate")}
    lines = [f"read_rtlil {folder / 'cut.il'}"]
    for side, other in (("gold", "gate"), ("gate", "gold")):
        for name, (direction, width) in sorted(ports[other].items()):
            if name not in ports[side]:
                lines.append(f"add -{direction} {yosys_name(name)} {width} {side}")
    lines += [
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        # Gates of gold and gate with the same function of the same signals are
        # merged first, identical cells by opt_merge and the rest by ABC's SAT
        # sweeping, so that the SAT problems hold only the logic that differs.
        # Without ABC a full-size FFT had proved 1,231 points after 65 minutes.
        "opt_merge -share_all equiv/c:* equiv/t:$equiv %d",
        "abc -g AND",
        "equiv_simple",
        f"tee -o {folder / 'status.txt'} equiv_status",
    ]
    script = folder / "keypoints.ys"
    script.write_text("\n".join(lines) + "\n")
    yosys(script, folder / "keypoints.log")

    outputs = {side: {name for name, (direction, _) in ports[side].items() if direction == "output"} for side in ("gold", "gate")}
    status = (folder / "status.txt").read_text()
    found = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven", status, re.S)
    if not found:
        if re.search(r"Found 0 \$equiv cells", status):
            raise BaselineError("the two netlists share no output or cut pin")
        raise BaselineError(f"cannot read {folder / 'status.txt'}")
    unproven = set()
    lines = re.findall(r"Unproven \$equiv \S+: (\S+?)_gold(?: \[(\d+)\])? \S+", status)
    if len(lines) != int(found[3]) or len(re.findall(r"Unproven \$equiv", status)) != int(found[3]):
        raise BaselineError(f"{folder / 'status.txt'}: {found[3]} unproven cells, {len(lines)} readable lines")
    for gold_name, bit in lines:
        name = gold_name.lstrip("\\")
        if name.startswith("$"):
            raise BaselineError(f"unproven signal {name} is no key point")
        if name in outputs["gold"] & outputs["gate"]:
            unproven.add(f"{name}[{bit}]" if bit else name)
    return {"changed": sorted(unproven),
            "new": sorted(outputs["gate"] - outputs["gold"]),
            "dead": sorted(outputs["gold"] - outputs["gate"]),
            "compared": int(found[1])}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prove", action="store_true")
    args = parser.parse_args()
    try:
        result = compare(args.gold, args.gate, args.top, scan_liberty(args.liberty), args.out)
    except (BaselineError, OSError) as error:
        print(f"keypoints: {error}", file=sys.stderr)
        return 2
    rows = [f"{kind}\t{name}" for kind in ("changed", "new", "dead") for name in result[kind]]
    (Path(args.out) / "keypoints.tsv").write_text("".join(f"{row}\n" for row in rows))
    print(f"keypoints: {result['compared']} compared, {len(result['changed'])} changed, "
          f"{len(result['new'])} only in {args.gate}, {len(result['dead'])} only in {args.gold}")
    if args.prove:
        failed = result["changed"] + result["dead"]
        for name in failed[:20]:
            print(f"  not equal: {name}")
        print("EQUAL" if not failed else f"DIFFERENT: {len(failed)} key points")
        return 0 if not failed else 1
    if not result["changed"] and not result["new"]:
        print("keypoints: no key point differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
