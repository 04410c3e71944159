#!/usr/bin/env bash
# Usage: keypoint_diff.sh BLOCK CHANGE|PATCH_FILE [CONFIG]
# Exits 0 when a key point differs, 1 when none does, 2 when it cannot decide.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
block=${1:?usage: keypoint_diff.sh BLOCK CHANGE [CONFIG]}
change=${2:?usage: keypoint_diff.sh BLOCK CHANGE [CONFIG]}
config=${3:-full}
fail() { echo "keypoint_diff: $*" >&2; exit 2; }

if [[ -f $change ]]; then
  patch_file=$(cd "$(dirname "$change")" && pwd)/$(basename "$change")
  name=$(basename "$change" .patch)
else
  patch_file=$root/tests/cases/$block/changes/$change.patch
  name=$change
fi
[[ -f $patch_file ]] || fail "no patch $patch_file"
[[ -f $root/tests/cases/$block/block.conf ]] || fail "no block.conf for $block"
: "${PDK_ROOT:?PDK_ROOT is not set}"
# shellcheck disable=SC1090
source "$root/tests/cases/$block/block.conf"
work=${BUILD_DIR:-$root/build}/changes/$block/$config/$name
rm -rf "$work"
mkdir -p "$work/tree/tests/cases"

# REVISED TREE
cp -r "$root/tests/cases/$block" "$work/tree/tests/cases/"
patch -p1 -s -d "$work/tree" --dry-run <"$patch_file" >"$work/patch.log" 2>&1 || fail "$name does not apply (see $work/patch.log)"
patch -p1 -s -d "$work/tree" --no-backup-if-mismatch <"$patch_file" >>"$work/patch.log" 2>&1 || fail "$name does not apply"

# SYNTHESIS
"$here/synth_block.sh" "$block" "$config" "$work/base.v" "$root" || fail "base synthesis failed"
"$here/synth_block.sh" "$block" "$config" "$work/revised.v" "$work/tree" || fail "revised synthesis failed"

# KEY POINTS
# Macros become ports named INSTANCE.PIN and each register wire X becomes the
# cut input X.q and the compared sinks X.d, X.r (reset), X.c (clock) and X.v
# (reset value). Every other name is hidden, so that the ports alone are
# matched and each compare covers the whole cone between key points.
macros=$(for macro in $MACRO_LIBERTY; do sed -n 's/^\s*cell\s*(\s*"\?\([A-Za-z0-9_]*\)"\?\s*).*/\1/p' "$macro"; done | sort -u)
{
  echo "read_liberty -ignore_miss_func $LIBERTY"
  for macro in $MACRO_LIBERTY; do echo "read_liberty -ignore_miss_func -lib $macro"; done
  echo "read_verilog $work/base.v"
  echo "rename $TOP gold"
  echo "read_verilog $work/revised.v"
  echo "rename $TOP gate"
  echo "rename -hide gold/w:_*_ gate/w:_*_ gold/c:_*_ gate/c:_*_"
  echo "splitnets gold gate"
  for side in gold gate; do
    echo "rename -hide $side/w:* $side/x:* %d $side/t:* %co:+[Q] $side/w:* %i %d"
  done
  # Library cells keep only their pin names, so that a flop with QN alone is
  # named once, by its instance and pin.
  echo "rename -hide */w:* */x:* %d gold/* %d gate/* %d"
  echo "flatten gold gate"
  # A set-reset flop with one pin tied off (ASAP7) becomes a plain flop that
  # expose can cut. opt_expr folds no ANDNOT or ORNOT gate, hence aigmap.
  echo "aigmap gold/t:\$_ANDNOT_ gold/t:\$_ORNOT_ gate/t:\$_ANDNOT_ gate/t:\$_ORNOT_"
  echo "opt_expr gold gate"
  echo "opt_dff -nodffe -nosdff gold gate"
  echo "opt_clean gold gate"
  # expose gives every register a reset value of 0, so the registers that
  # reset to 1 are listed here and compared below.
  for side in gold gate; do
    echo "tee -q -o $work/reset_one_$side.txt select -list $side/t:\$_DFF_??1_ %co:+[Q] $side/w:* %i"
  done
  echo "tee -q -o $work/registers_gold.txt select -count gold/t:\$_*DFF*"
  echo "tee -q -o $work/registers_gate.txt select -count gate/t:\$_*DFF*"
  echo "tee -q -o $work/unnamed.txt select -list gold/t:\$_*DFF* %co:+[Q] gold/w:\$* %i gate/t:\$_*DFF* %co:+[Q] gate/w:\$* %i"
  for cell in $macros; do echo "tee -q -a $work/macros.txt select -list gold/t:$cell gate/t:$cell"; done
  for cell in $macros; do echo "expose -evert gold/t:$cell gate/t:$cell"; done
  echo "expose -evert-dff gold/t:\$_*DFF* gate/t:\$_*DFF*"
  echo "delete gold/t:\$_*DFF* gate/t:\$_*DFF*"
  echo "tee -q -o $work/latches.txt select -list gold/t:\$_DLATCH* gate/t:\$_DLATCH*"
  echo "rename -hide gold/w:* gold/x:* %d gate/w:* gate/x:* %d"
  echo "opt_clean -purge gold gate"
  echo "tee -q -o $work/ports_gold.txt portlist gold"
  echo "tee -q -o $work/ports_gate.txt portlist gate"
  echo "write_rtlil $work/keypoints.il"
} >"$work/keypoints.ys"
timeout 1800 yosys -q -l "$work/keypoints.log" -s "$work/keypoints.ys" >/dev/null 2>&1 || fail "key point extraction failed or timed out (see $work/keypoints.log)"
[[ -s $work/unnamed.txt ]] && fail "registers without names, so they cannot be paired: $(head -3 "$work/unnamed.txt" | tr '\n' ' ')"
[[ -s $work/latches.txt ]] && fail "latches in a netlist: $(head -3 "$work/latches.txt" | tr '\n' ' ')"

# COMPARISON
# equiv_make pairs ports by name, refuses a port that only one side has, and
# feeds every reader of a paired signal from the merged one. So each compared
# sink is moved to a port of its own (NAME.kp) behind buffers that nothing else
# reads, the old names are kept out of the pairing, a cut input that only one
# side has (a new or dead register) is added unused to the other side, and a
# sink that only one side has is left out here and counted as differing below.
python3 - "$work" <<'PYTHON' || fail "cannot align the key points"
import sys
from pathlib import Path

work = Path(sys.argv[1])
lines = (work / "keypoints.il").read_text().splitlines()

def wire(line):
    tokens = line.split()
    width = int(tokens[tokens.index("width") + 1]) if "width" in tokens else 1
    direction = next((token for token in ("input", "output") if token in tokens), None)
    return tokens[-1], width, direction

ports = {"gold": {}, "gate": {}}
module = None
for line in lines:
    if line.startswith("module "):
        module = line.split()[1].lstrip("\\")
    elif module in ports and line.startswith("  wire "):
        name, width, direction = wire(line)
        if direction:
            ports[module][name] = (direction, width)
if not ports["gold"] or not ports["gate"]:
    sys.exit("no ports in the key point netlists")

result, module, number = [], None, 1000000
for line in lines:
    if line.startswith("module "):
        module = line.split()[1].lstrip("\\")
    if module in ports and line.startswith("  wire ") and " output " in line:
        tokens = line.split()
        at = tokens.index("output")
        line = "  " + " ".join(tokens[:at] + tokens[at + 2:])
    if module in ports and line == "end":
        ours = ports[module]
        theirs = ports["gate" if module == "gold" else "gold"]
        for name, (direction, width) in sorted(theirs.items()):
            if direction == "input" and name not in ours:
                number += 1
                result.append(f"  wire width {width} input {number} {name}")
        for name, (direction, width) in sorted(ours.items()):
            if direction != "output" or theirs.get(name, (None,))[0] != "output":
                continue
            number += 1
            result.append(f"  wire width {width} output {number} {name}.kp")
            for bit in range(width):
                result += [f"  cell $_BUF_ $keypoint${number}${bit}",
                           f"    connect \\A {name} [{bit}]",
                           f"    connect \\Y {name}.kp [{bit}]", "  end"]
        module = None
    result.append(line)
(work / "compare.il").write_text("\n".join(result) + "\n")
names = {name.lstrip("\\") for side in ports.values() for name, (direction, _) in side.items()
         if direction == "output"}
(work / "blacklist.txt").write_text("\n".join(sorted(names)) + "\n")
(work / "compare.ys").write_text("\n".join([
    f"read_rtlil {work}/compare.il",
    f"equiv_make -blacklist {work}/blacklist.txt gold gate equiv",
    # Equal logic of the two sides is merged before the proofs: identical cells
    # by opt_merge, the rest by ABC's SAT sweeping. Otherwise equiv_simple would
    # have to prove two differently mapped multipliers equal, which it cannot
    # do in time. No opt_clean follows, because it would rename the compared
    # signals after whichever alias it keeps.
    "hierarchy -top equiv", "opt_merge t:$equiv %n", "abc -g AND", "equiv_simple",
    f"tee -q -o {work}/status.txt equiv_status"]) + "\n")
PYTHON
timeout 1800 yosys -q -l "$work/compare.log" -s "$work/compare.ys" >/dev/null 2>&1 || fail "comparison failed or timed out (see $work/compare.log)"


# SUMMARY
touch "$work/macros.txt"
python3 - "$work" "$name" <<'PYTHON'
import re
import sys
from pathlib import Path

work, name = Path(sys.argv[1]), sys.argv[2]

def fail(message):
    print(f"keypoint_diff: {message}", file=sys.stderr)
    sys.exit(2)

macros = {line.split("/", 1)[1] for line in (work / "macros.txt").read_text().split() if "/" in line}

def ports(path):
    """{port: width} of one side's outputs, the compared sinks."""
    result = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", line)
        if match:
            high, low, port = match.groups()
            result[port.lstrip("\\")] = abs(int(high) - int(low)) + 1 if high else 1
    return result

def keypoint(port, bit):
    """The key point that a compared sink belongs to, and its kind."""
    base, _, suffix = port.rpartition(".")
    label = port if bit is None else f"{port}[{bit}]"
    if suffix in ("d", "r", "c", "v") and base:
        return ("register", base if bit is None else f"{base}[{bit}]")
    if base in macros:
        return ("macro", label)
    return ("output", label)

gold, gate = ports(work / "ports_gold.txt"), ports(work / "ports_gate.txt")
if not gold or not gate:
    fail("no key points read")

# Every register must have become ports. One left in place would have been
# deleted with the others and left its readers floating.
for side, side_ports in (("gold", gold), ("gate", gate)):
    counted = re.search(r"(\d+) objects", (work / f"registers_{side}.txt").read_text())
    cut = sum(width for port, width in side_ports.items() if port.endswith(".d"))
    if not counted or int(counted.group(1)) != cut:
        fail(f"{side} has {counted and counted.group(1)} registers but {cut} were cut")

def all_points(side):
    return {keypoint(port, bit if width > 1 else None)[1]
            for port, width in side.items() for bit in range(width)}

status = (work / "status.txt").read_text()
total = re.search(r"Found (\d+) \$equiv cells", status)
proven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
if not total or int(total.group(1)) == 0 or not proven:
    fail("equiv_status gave no verdict")

differing = {}
unproven = 0
for line in status.splitlines():
    if not line.strip().startswith("Unproven $equiv"):
        continue
    unproven += 1
    match = re.match(r"\s*Unproven \$equiv \S+: \\?(\S+?)(?:_gold)?(?: \[(\d+)\])? ", line + " ")
    if not match:
        fail(f"cannot read {line.strip()}")
    signal = match.group(1)
    if not signal.endswith(".kp"):
        fail(f"unproven signal {signal} is not a key point")
    kind, point = keypoint(signal[:-3], match.group(2))
    differing.setdefault(point, set()).add(kind)

def reset_one(side):
    text = (work / f"reset_one_{side}.txt").read_text()
    return {line.split("/", 1)[1] for line in text.split() if "/" in line}

one_gold, one_gate = reset_one("gold"), reset_one("gate")
for port in gold:
    point, _, suffix = port.rpartition(".")
    if suffix == "d" and port in gate and (point in one_gold) != (point in one_gate):
        differing.setdefault(point, set()).add("register reset value")

for ours, theirs, label in ((gate, gold, "new"), (gold, gate, "dead")):
    for port, width in ours.items():
        if port not in theirs:
            for bit in range(width):
                kind, point = keypoint(port, bit if width > 1 else None)
                differing.setdefault(point, set()).add(f"{kind} {label}")

def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]

count = len(differing)
print(f"{name}: {count} key point{' differs' if count == 1 else 's differ'}, "
      f"of {len(all_points(gold))} in the base and {len(all_points(gate))} in the revision")
for point in sorted(differing, key=natural)[:24]:
    print(f"  {point} ({', '.join(sorted(differing[point]))})")
if len(differing) > 24:
    print(f"  ... {len(differing) - 24} more")
sys.exit(0 if differing else 1)
PYTHON
code=$?
[[ $code -eq 0 || $code -eq 1 ]] || exit 2
exit $code
