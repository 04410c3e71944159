"""Liberty, Verilog and Yosys helpers shared by the baseline scripts."""

import gzip
import json
import re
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
                   r'|\b(direction|function)\s*:\s*("[^"]*"|[^;\s]+)|\bclock_gating_integrated_cell\b')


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
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") or token == "clock_gating_integrated_cell":
                cell.sequential = True
            elif match[3] == "direction" and pin is not None:
                direction = match[4].strip('"')
            elif match[3] == "function" and pin is not None:
                function = match[4].strip('"')
    if not cells:
        raise BaselineError(f"no cell found in {', '.join(map(str, paths))}")
    return cells


# VERILOG NAMES

# Yosys names a register after its signal and appends its primitive type, which
# a revision may change (a new enable makes $_DFF_P_ into $_DFFE_PP_). The
# suffix becomes $reg, since the bare name is the register's output net.
TYPE_SUFFIX = re.compile(r"(\\\S*?)\$_[A-Z0-9_]*_(?=\s)")


def normalise(text):
    return TYPE_SUFFIX.sub(r"\1$reg", text)


def plain(name):
    """A Verilog or Yosys name without its escape."""
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]*_$", "$reg", plain(name))


# YOSYS

def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-15:]) if Path(log).exists() else result.stderr
        raise BaselineError(f"yosys failed on {script}:\n{tail}")


def read_liberty_commands(cells):
    """Yosys commands that load every Liberty file, with the cut cells as black boxes."""
    files = sorted({cell.library for cell in cells.values()})
    lines = []
    for path in files:
        own = [cell for cell in cells.values() if cell.library == path]
        if all(cell.blackbox for cell in own):
            lines.append(f"read_liberty -lib -nooverwrite {path}")
        else:
            lines.append(f"read_liberty -ignore_miss_func -ignore_miss_dir -nooverwrite {path}")
    boxes = sorted(cell.name for cell in cells.values() if cell.blackbox and not _in_lib_only_file(cell, cells))
    for start in range(0, len(boxes), 50):
        lines.append("blackbox " + " ".join(boxes[start:start + 50]))
    return lines


def _in_lib_only_file(cell, cells):
    return all(other.blackbox for other in cells.values() if other.library == cell.library)


def netlist_json(netlist, top, cells, folder):
    """The netlist as Yosys JSON, flat, with every cell kept as an instance."""
    folder = Path(folder)
    text = folder / f"{Path(netlist).stem}.norm.v"
    text.write_text(normalise(read_text(netlist)))
    script, out = folder / f"{Path(netlist).stem}.json.ys", folder / f"{Path(netlist).stem}.json"
    lines = [f"read_liberty -lib -nooverwrite {path}" for path in sorted({cell.library for cell in cells.values()})]
    lines += [f"read_verilog {text}", f"hierarchy -top {top}", "flatten", f"write_json {out}"]
    script.write_text("\n".join(lines) + "\n")
    yosys(script, folder / f"{Path(netlist).stem}.json.log")
    modules = json.loads(out.read_text())["modules"]
    if top not in modules:
        raise BaselineError(f"{netlist}: no module {top}")
    return modules[top]
