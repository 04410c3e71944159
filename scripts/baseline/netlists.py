"""Liberty, Verilog and Yosys helpers shared by the baseline scripts."""

import gzip
import json
import re
import os
import subprocess
from dataclasses import dataclass, field
from pathlib import Path


class BaselineError(Exception):
    pass


# LIBERTY

@dataclass
class LibCell:
    name: str
    library: str
    sequential: bool = False
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)  # pin: function, or None
    bus: bool = False
    state: dict = field(default_factory=dict)  # ff or latch group: kind, variables and attributes

    @property
    def blackbox(self):
        """Cut at this cell: registers, latches, clock gates and macros."""
        return self.sequential or self.bus or any(function is None for function in self.outputs.values())

    @property
    def buffer(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = next(iter(self.outputs.values())) or ""
        return function.strip(' "()') == self.inputs[0]


TOKEN = re.compile(r'[{}]|\b(cell|pin|bus|ff|latch|statetable|ff_bank|latch_bank)\s*\(\s*"?([^)"]*)"?\s*\)'
                   r'|\b(direction|function|next_state|clocked_on|data_in|enable|clear|preset)\s*:\s*("[^"]*"|[^;\s]+)'
                   r'|\bclock_gating_integrated_cell\b')
STATE_KEYS = ("next_state", "clocked_on", "data_in", "enable", "clear", "preset")


def read_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def scan_liberty(paths):
    """{cell name: LibCell} of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        depth, cell, cell_depth, pin, pin_depth, direction, function = 0, None, 0, None, 0, None, None
        for match in TOKEN.finditer(text):
            token = match[0]
            if token == "{":
                depth += 1
                continue
            if token == "}":
                if pin is not None and depth == pin_depth:
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs[pin] = function
                    pin = None
                if cell is not None and depth == cell_depth:
                    cells.setdefault(cell.name, cell)
                    cell = None
                depth -= 1
                continue
            kind = match[1]
            if kind == "cell":
                cell, cell_depth = LibCell(match[2].strip(), str(path)), depth + 1
            elif cell is None:
                continue
            elif kind == "pin" and pin is None and depth == cell_depth:
                pin, pin_depth, direction, function = match[2].strip(), depth + 1, None, None
            elif kind == "bus" and depth == cell_depth:
                cell.bus = True
            elif kind in ("ff", "latch") and depth == cell_depth and not cell.state:
                cell.sequential = True
                cell.state = {"kind": kind, "variables": [word.strip(' "') for word in match[2].split(",")], "depth": depth + 1}
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") or token == "clock_gating_integrated_cell":
                cell.sequential = True
                cell.state["other"] = True
            elif match[3] in STATE_KEYS and pin is None and cell.state.get("depth") == depth:
                cell.state[match[3]] = match[4].strip('"')
            elif match[3] == "direction" and pin is not None:
                direction = match[4].strip('"')
            elif match[3] == "function" and pin is not None:
                function = match[4].strip('"')
    if not cells:
        raise BaselineError(f"no cell found in {', '.join(map(str, paths))}")
    return cells


# LIBERTY FUNCTIONS

def parse_function(text):
    """A Liberty function as a tree: a pin name, '0', '1', ('not', x), ('and'|'or'|'xor', x, y)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    at = 0

    def peek():
        return tokens[at] if at < len(tokens) else None

    def take():
        nonlocal at
        at += 1
        return tokens[at - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise BaselineError(f"unbalanced function {text!r}")
        elif token is None or token in "*&+|^')":
            raise BaselineError(f"cannot read function {text!r}")
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in "+|^)":
            if peek() in "*&":
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if at != len(tokens):
        raise BaselineError(f"cannot read function {text!r}")
    return tree


def verilog_of(tree, names=None):
    names = names or {}
    if isinstance(tree, str):
        return {"0": "1'b0", "1": "1'b1"}.get(tree, names.get(tree, tree))
    if tree[0] == "not":
        return f"~({verilog_of(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
    return f"({verilog_of(tree[1], names)} {operator} {verilog_of(tree[2], names)})"


def evaluate(tree, values):
    if isinstance(tree, str):
        return {"0": False, "1": True}.get(tree, values.get(tree, False))
    if tree[0] == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[tree[0]]


def support(tree):
    if isinstance(tree, str):
        return set() if tree in ("0", "1") else {tree}
    return set().union(*(support(branch) for branch in tree[1:]))


def negative_in(tree, pin):
    """True if the function falls whenever the pin rises (negative unate)."""
    others = sorted(support(tree) - {pin})
    seen = False
    for bits in range(1 << len(others)):
        values = {name: bool(bits >> index & 1) for index, name in enumerate(others)}
        low, high = evaluate(tree, values | {pin: False}), evaluate(tree, values | {pin: True})
        if low and not high:
            seen = True
        elif high and not low:
            return False
    return seen


# SEQUENTIAL CELLS AS CUTS
# Each register or latch becomes a cut cell that holds the register's own
# data sense (Q of DFFHQ and the inverse of QN of DFFHQN alike), so that two
# netlists mapped to flops of either phase compare equal.

CUT_CELLS = """(* blackbox *) module eco_cut_ff (input C, input D, input R, input P, output Q); endmodule
(* blackbox *) module eco_cut_latch (input C, input D, input R, input P, output Q); endmodule
"""


def cut_model(cell):
    """A Verilog model of a register or latch cell around a cut cell, or None."""
    state = cell.state
    if not state or state.get("other") or len(state.get("variables", [])) != 2:
        return None
    data = state.get("next_state" if state["kind"] == "ff" else "data_in")
    clock = state.get("clocked_on" if state["kind"] == "ff" else "enable")
    if not data or not clock:
        return None
    data_tree = parse_function(data)
    pin = "D" if "D" in support(data_tree) else min(support(data_tree) or {""})
    inverted = bool(pin) and negative_in(data_tree, pin)
    if inverted:
        data_tree = ("not", data_tree)
    clear, preset = (verilog_of(parse_function(state[key])) if state.get(key) else "1'b0" for key in ("clear", "preset"))
    if inverted:
        clear, preset = preset, clear
    first, second = state["variables"]
    lines = [f"module {cell.name} ({', '.join(cell.inputs + list(cell.outputs))});"]
    lines += [f"  input {name};" for name in cell.inputs] + [f"  output {name};" for name in cell.outputs]
    lines += ["  wire held;", f"  wire {first} = {'~held' if inverted else 'held'};", f"  wire {second} = ~{first};"]
    lines.append(f"  eco_cut_{state['kind']} cut (.C({verilog_of(parse_function(clock))}), .D({verilog_of(data_tree)}), "
                 f".R({clear}), .P({preset}), .Q(held));")
    for name, function in cell.outputs.items():
        if function is None:
            return None
        lines.append(f"  assign {name} = {verilog_of(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def output_sense(cell, pin):
    """True if the output pin gives the register's data sense, False if its inverse, None otherwise."""
    state, function = cell.state, cell.outputs.get(pin)
    if not state or not function or len(state.get("variables", [])) != 2:
        return None
    data = parse_function(state.get("next_state") or state.get("data_in") or "0")
    key = "D" if "D" in support(data) else min(support(data) or {""})
    inverted = bool(key) and negative_in(data, key)
    first, second = state["variables"]
    tree = parse_function(function)
    values = [evaluate(tree, {first: held != inverted, second: held == inverted}) for held in (False, True)]
    return {(False, True): True, (True, False): False}.get(tuple(values))


def cut_pins(cell, role):
    """The cell's pins that feed one input of its cut cell (D, C, R or P)."""
    state = cell.state
    keys = {"D": ("next_state", "data_in"), "C": ("clocked_on", "enable"), "R": ("clear", "preset"), "P": ("preset", "clear")}[role]
    data = state.get("next_state") or state.get("data_in") or ""
    pin = "D" if "D" in support(parse_function(data)) else min(support(parse_function(data)) or {""})
    inverted = bool(pin) and negative_in(parse_function(data), pin)
    key = keys[1] if inverted and role in ("R", "P") else keys[0]
    key = key if key in state else next((other for other in keys if other in state and role in ("D", "C")), key)
    return sorted(support(parse_function(state[key]))) if state.get(key) else []


# VERILOG NAMES

# Yosys names a register after its signal and appends its primitive type, which
# a revision may change (a new enable makes $_DFF_P_ into $_DFFE_PP_). The
# suffix becomes $reg, since the bare name is the register's output net.
TYPE_SUFFIX = re.compile(r"(\\\S*?)\$_[A-Z0-9_]*_(?=\s)")


def normalise(text):
    return TYPE_SUFFIX.sub(r"\1$reg", text)


INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()(.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)")
AUTOMATIC = re.compile(r"^(_\d+_|\$.*)$")


def net_name(text):
    return re.sub(r"\s+", "", text.strip().lstrip("\\"))


def name_registers(text, cells):
    """Registers that synthesis left with generated names (_123_) are named
    after the net on their output, or after the inverter behind it, as a
    netlist that keeps register names would name them."""
    instances = [(match, match[2], net_name(match[4]), {pin: net_name(net) for pin, net in CONNECTION.findall(match[6])})
                 for match in INSTANCE.finditer(text)]
    loads = {}
    for _, kind, name, pins in instances:
        cell = cells.get(kind)
        for pin, net in pins.items():
            if cell and pin in cell.inputs:
                loads.setdefault(net, []).append((kind, pins))
    taken = {name for _, _, name, _ in instances}
    renamed = {}
    for match, kind, name, pins in instances:
        cell = cells.get(kind)
        if not cell or not cell.state or not AUTOMATIC.match(name):
            continue
        found = None
        for pin in cell.outputs:
            net = pins.get(pin, "")
            if net and not AUTOMATIC.match(net):
                found = net
                break
            readers = loads.get(net, [])
            if len(readers) == 1 and cells[readers[0][0]].inputs and not cells[readers[0][0]].blackbox:
                other = cells[readers[0][0]]
                after = readers[0][1].get(next(iter(other.outputs), ""), "")
                if len(other.inputs) == 1 and after and not AUTOMATIC.match(after):
                    found = after
                    break
        if found and f"{found}$reg" not in taken:
            taken.add(f"{found}$reg")
            renamed[match.start(4)] = (match.end(4), f"\\{found}$reg ")
    pieces, at = [], 0
    for start in sorted(renamed):
        end, word = renamed[start]
        pieces += [text[at:start], word]
        at = end
    return "".join(pieces + [text[at:]])


def prepare(path, cells):
    """A netlist's text with register names normalised."""
    return name_registers(normalise(read_text(path)), cells)


def plain(name):
    """A Verilog or Yosys name without its escape."""
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]*_$", "$reg", plain(name))


# YOSYS

# A proof over differently mapped multipliers can run for hours, so each Yosys
# run has a limit, and one that reaches it leaves the comparison undecided.
YOSYS_SECONDS = int(os.environ.get("BASELINE_YOSYS_SECONDS", "1200"))


def yosys(script, log):
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True,
                                timeout=YOSYS_SECONDS)
    except subprocess.TimeoutExpired:
        raise BaselineError(f"yosys ran past {YOSYS_SECONDS} s on {script}, so its comparison is undecided")
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-15:]) if Path(log).exists() else result.stderr
        raise BaselineError(f"yosys failed on {script}:\n{tail}")


def read_liberty_commands(cells, folder):
    """Yosys commands that load every Liberty file. Registers and latches get cut
    models, and other sequential cells and macros are black boxes."""
    files = sorted({cell.library for cell in cells.values()})
    models = [CUT_CELLS] + [model for cell in cells.values() if (model := cut_model(cell))]
    (Path(folder) / "cut_cells.v").write_text("".join(models))
    lines = [f"read_verilog {Path(folder) / 'cut_cells.v'}"]
    for path in files:
        own = [cell for cell in cells.values() if cell.library == path]
        if all(cell.blackbox for cell in own):
            lines.append(f"read_liberty -lib -nooverwrite {path}")
        else:
            lines.append(f"read_liberty -ignore_miss_func -ignore_miss_dir -nooverwrite {path}")
    boxes = sorted(cell.name for cell in cells.values() if cell.blackbox and not cut_model(cell) and not _in_lib_only_file(cell, cells))
    for start in range(0, len(boxes), 50):
        lines.append("blackbox " + " ".join(boxes[start:start + 50]))
    return lines


def _in_lib_only_file(cell, cells):
    return all(other.blackbox for other in cells.values() if other.library == cell.library)


def netlist_json(netlist, top, cells, folder):
    """The netlist as Yosys JSON, flat, with every cell kept as an instance."""
    folder = Path(folder)
    text = folder / f"{Path(netlist).stem}.norm.v"
    text.write_text(prepare(netlist, cells))
    script, out = folder / f"{Path(netlist).stem}.json.ys", folder / f"{Path(netlist).stem}.json"
    lines = [f"read_liberty -lib -nooverwrite {path}" for path in sorted({cell.library for cell in cells.values()})]
    lines += [f"read_verilog {text}", f"hierarchy -top {top}", "flatten", f"write_json {out}"]
    script.write_text("\n".join(lines) + "\n")
    yosys(script, folder / f"{Path(netlist).stem}.json.log")
    modules = json.loads(out.read_text())["modules"]
    if top not in modules:
        raise BaselineError(f"{netlist}: no module {top}")
    return modules[top]
