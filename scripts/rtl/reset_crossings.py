#!/usr/bin/env python3
"""Structural check of reset-domain crossings in a flat, gate-level Yosys JSON netlist.

    reset_crossings.py --json FILE --top TOP --domain NAME CLOCK RESET_PIN RESET_NET ...

A domain is the set of registers clocked by CLOCK (a port or net). RESET_PIN is
its raw reset port and RESET_NET the output of its reset synchroniser.

Rule 1: the asynchronous reset or preset of every register comes from its own
domain's RESET_NET only, or from RESET_PIN for the synchroniser's own stages.

Rule 2: no register takes into its data, enable or synchronous clear a net that
another domain's reset changes asynchronously, unless it is the first stage of
a synchroniser: that foreign net is the only one in its data cone, the rest of
the cone is local gating, and its output reaches exactly one register of its
own domain, at the data input, through local gating only.

Prints one line for each violation and a summary. Exit status 0 when clean,
1 on a violation, 2 when the netlist or the domains cannot be read.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

GATES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
    "$_OAI4_", "$_MUX4_", "$_MUX8_", "$_MUX16_",
}
IGNORED = {"$scopeinfo"}
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE)_[NP01]+_$")
ROLE_NAMES = {"D": "data", "E": "enable", "R": "sync clear"}


class NetlistError(Exception):
    pass


class Flop:
    def __init__(self, name, family, pins):
        self.name = name
        self.clock = pins["C"]
        self.q = pins["Q"]
        self.domain = None
        if family.startswith("SDFF"):
            self.asynchronous = []
            self.synchronous = [(role, pins[role]) for role in ("D", "E", "R") if role in pins]
        else:
            self.asynchronous = [pins[pin] for pin in ("R", "S", "L", "AD") if pin in pins]
            self.synchronous = [(role, pins[role]) for role in ("D", "E") if role in pins]


class Macro:
    def __init__(self, name, kind, inputs, outputs):
        self.name = name
        self.kind = kind
        self.inputs = inputs
        self.outputs = outputs
        self.domain = None


class Design:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise NetlistError(f"cannot read {path}: {error}")
        modules = data.get("modules", {})
        if top not in modules:
            raise NetlistError(f"{path} has no module {top}")
        module = modules[top]
        self.blackboxes = {name for name, body in modules.items()
                           if str(body.get("attributes", {}).get("blackbox", "0")).strip("0") != ""}
        self.ports = module.get("ports", {})
        self.netnames = module.get("netnames", {})
        self.gate_inputs = {}                # output bit -> input bits of its gate
        self.readers = defaultdict(list)     # bit -> [(kind, object, role)]
        self.flops = []
        self.macros = []
        self.q_flop = {}
        self._read_cells(module.get("cells", {}))
        self._read_names()

    def _read_cells(self, cells):
        for name, cell in cells.items():
            kind = cell.get("type", "")
            pins = cell.get("connections", {})
            if kind in IGNORED:
                continue
            if kind in GATES:
                directions = cell.get("port_directions")
                if not directions:
                    raise NetlistError(f"gate {name} ({kind}) has no port directions")
                outputs = [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits]
                inputs = [bit for pin, bits in pins.items() if directions.get(pin) == "input" for bit in bits]
                for bit in outputs:
                    if bit in self.gate_inputs or bit in self.q_flop:
                        raise NetlistError(f"net bit {bit} has more than one driver ({name})")
                    self.gate_inputs[bit] = inputs
                for bit in inputs:
                    self.readers[bit].append(("gate", outputs, None))
                continue
            match = FLOP.match(kind)
            if match:
                single = {}
                for pin, bits in pins.items():
                    if len(bits) != 1:
                        raise NetlistError(f"register {name} ({kind}) pin {pin} is {len(bits)} bits wide")
                    single[pin] = bits[0]
                if "C" not in single or "Q" not in single:
                    raise NetlistError(f"register {name} ({kind}) lacks a clock or output pin")
                flop = Flop(name, match.group(1), single)
                if flop.q in self.q_flop or flop.q in self.gate_inputs:
                    raise NetlistError(f"net bit {flop.q} has more than one driver ({name})")
                self.q_flop[flop.q] = flop
                self.flops.append(flop)
                for bit in flop.asynchronous:
                    self.readers[bit].append(("async", flop, None))
                for role, bit in flop.synchronous:
                    self.readers[bit].append(("flop", flop, role))
                self.readers[flop.clock].append(("clock", flop, None))
                continue
            if kind.startswith("$"):
                raise NetlistError(f"cell {name} of type {kind} is not supported (latch or unmapped cell)")
            if kind not in self.blackboxes:
                raise NetlistError(f"cell {name} of type {kind} is neither a gate nor a black box")
            directions = cell.get("port_directions")
            if not directions:
                raise NetlistError(f"black box {name} ({kind}) has no port directions")
            inputs = [(pin, bit) for pin, bits in pins.items() if directions.get(pin) == "input" for bit in bits]
            outputs = [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits]
            macro = Macro(name, kind, inputs, outputs)
            self.macros.append(macro)
            for pin, bit in inputs:
                self.readers[bit].append(("macro", macro, pin))
        for name, port in self.ports.items():
            if port.get("direction") != "input":
                for bit in port.get("bits", []):
                    self.readers[bit].append(("port", name, None))

    def _read_names(self):
        """Display name of each bit: a register's own wire first, then public wires, shallow first."""
        best = {}
        for name, net in self.netnames.items():
            attributes = net.get("attributes", {})
            register = str(attributes.get("register_output", "0")).strip("0") != ""
            hidden = bool(net.get("hide_name", 0))
            bits = net.get("bits", [])
            offset = int(net.get("offset", 0))
            upto = bool(net.get("upto", 0))
            depth = len(re.sub(r"\[[^\]]*\]", "", name).split("."))
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                position = offset + (len(bits) - 1 - index if upto else index)
                rank = (not register, hidden, depth, name)
                if bit not in best or rank < best[bit][0]:
                    best[bit] = (rank, name, position, len(bits) > 1)
        self.wire_of = {bit: (name, position if wide else None) for bit, (_, name, position, wide) in best.items()}

    def label(self, bit):
        if not isinstance(bit, int):
            return f"1'b{bit}"
        name, position = self.wire_of.get(bit, (f"net {bit}", None))
        return name if position is None else f"{name}[{position}]"

    def resolve(self, name, what):
        if name in self.ports:
            bits = self.ports[name].get("bits", [])
        elif name in self.netnames:
            bits = self.netnames[name].get("bits", [])
        else:
            raise NetlistError(f"{what} {name} is neither a port nor a net of the top module")
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise NetlistError(f"{what} {name} is not a single net bit")
        return bits[0]


def strip_inverters(design, bit):
    seen = set()
    while bit in design.gate_inputs and bit not in seen:
        seen.add(bit)
        inputs = design.gate_inputs[bit]
        if len(inputs) != 1:
            break
        bit = inputs[0]
    return bit


def cone_leaves(design, bit, keep=None):
    """Register outputs, ports and constants that reach bit through gates; keep prunes the walk."""
    leaves, seen, stack = [], set(), [bit]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in design.gate_inputs:
            stack.extend(b for b in design.gate_inputs[current] if keep is None or keep(b))
        else:
            leaves.append(current)
    return leaves


def propagate(design, sources, through_async):
    """Bitmask of domains reaching each bit through gates, and through asynchronous pins if asked."""
    reach = defaultdict(int)
    stack = []
    for bit, mask in sources:
        reach[bit] |= mask
        stack.append(bit)
    while stack:
        bit = stack.pop()
        mask = reach[bit]
        for kind, target, _ in design.readers.get(bit, ()):
            if kind == "gate":
                outputs = target
            elif kind == "async" and through_async:
                outputs = [target.q]
            else:
                continue
            for out in outputs:
                if reach[out] | mask != reach[out]:
                    reach[out] |= mask
                    stack.append(out)
    return reach


def bit_ranges(positions):
    values = sorted(set(positions))
    parts, start = [], None
    for index, value in enumerate(values):
        if start is None:
            start = value
        if index + 1 == len(values) or values[index + 1] != value + 1:
            parts.append(f"{value}:{start}" if value != start else f"{value}")
            start = None
    return ",".join(reversed(parts))


def group_labels(design, bits, limit=4, special=None):
    special = special or {}
    wires = defaultdict(list)
    for bit in bits:
        if bit in special:
            wires[special[bit]].append(None)
            continue
        name, position = design.wire_of.get(bit, (f"net {bit}", None))
        wires[name].append(position)
    words = []
    for name in sorted(wires):
        positions = [p for p in wires[name] if p is not None]
        words.append(f"{name}[{bit_ranges(positions)}]" if positions else name)
    if len(words) > limit:
        words = words[:limit] + [f"and {len(words) - limit} more"]
    return ", ".join(words)


class Check:
    def __init__(self, design, domains):
        self.design = design
        self.names = [domain[0] for domain in domains]
        if len(set(self.names)) != len(self.names) or len(self.names) < 2:
            raise NetlistError("at least two domains with distinct names are needed")
        self.clock_domain, self.pin, self.net = {}, {}, {}
        for index, (name, clock, pin, net) in enumerate(domains):
            clock_bit = design.resolve(clock, f"clock of {name}")
            if clock_bit in self.clock_domain:
                raise NetlistError(f"domains {self.names[self.clock_domain[clock_bit]]} and {name} share a clock")
            self.clock_domain[clock_bit] = index
            if pin not in design.ports or design.ports[pin].get("direction") != "input":
                raise NetlistError(f"reset pin {pin} of {name} is not an input port")
            self.pin[index] = design.resolve(pin, f"reset pin of {name}")
            self.net[index] = design.resolve(net, f"reset net of {name}")
        self.special = {}
        for index, (name, clock, pin, net) in enumerate(domains):
            self.special[self.pin[index]] = pin
            self.special[self.net[index]] = net
        self.violations = []
        self.first_stages = []

    def assign_domains(self):
        design = self.design
        unknown = []
        for flop in design.flops:
            flop.domain = self.clock_domain.get(flop.clock)
            if flop.domain is None:
                unknown.append(design.label(flop.q))
        for macro in design.macros:
            clocks = {self.clock_domain[bit] for _, bit in macro.inputs if bit in self.clock_domain}
            if len(clocks) != 1:
                raise NetlistError(f"black box {macro.name} ({macro.kind}) is on {len(clocks)} domain clocks")
            macro.domain = clocks.pop()
        if unknown:
            examples = ", ".join(sorted(unknown)[:4])
            raise NetlistError(f"{len(unknown)} registers on no domain's clock, such as {examples}")
        for index, name in enumerate(self.names):
            if not any(flop.domain == index for flop in design.flops):
                raise NetlistError(f"domain {name} has no register")

    def synchronisers(self):
        design = self.design
        self.stages = {}
        for index, name in enumerate(self.names):
            flop = design.q_flop.get(self.net[index])
            if flop is None or flop.domain != index:
                raise NetlistError(f"reset net of {name} is not driven by a register of {name}")
            while flop is not None and flop.domain == index and flop not in self.stages:
                self.stages[flop] = index
                data = dict(flop.synchronous).get("D")
                flop = design.q_flop.get(strip_inverters(design, data)) if data is not None else None

    def propagate(self):
        design = self.design
        sources = []
        for index in range(len(self.names)):
            sources += [(self.pin[index], 1 << index), (self.net[index], 1 << index)]
        self.taint = propagate(design, sources, through_async=True)
        origins = [(flop.q, 1 << flop.domain) for flop in design.flops]
        origins += [(bit, 1 << macro.domain) for macro in design.macros for bit in macro.outputs]
        self.origin = propagate(design, origins, through_async=False)

    def local(self, bit, index):
        own = 1 << index
        return self.taint[bit] & ~own == 0 and self.origin[bit] & ~own == 0

    def report(self, rule, domain, element, role, reset, terms, note=()):
        if isinstance(element, Flop):
            noun, (wire, position) = "register", self.design.wire_of.get(element.q, (element.name, None))
        else:
            noun, wire, position = "black box", element.name, None
        self.violations.append({"rule": rule, "domain": self.names[domain], "noun": noun, "wire": wire,
                                "position": position, "role": role, "reset": reset, "terms": terms,
                                "note": note})

    def resets(self, mask):
        return "+".join(name for index, name in enumerate(self.names) if mask >> index & 1)

    def rule_one(self):
        design = self.design
        for flop in design.flops:
            allowed = self.pin[flop.domain] if flop in self.stages else self.net[flop.domain]
            for bit in flop.asynchronous:
                if not isinstance(bit, int) or strip_inverters(design, bit) == allowed:
                    continue
                terms = [leaf for leaf in cone_leaves(design, bit) if leaf != allowed and isinstance(leaf, int)]
                self.report(1, flop.domain, flop, "asynchronous reset", self.special[allowed], terms)

    def rule_two(self):
        design = self.design
        for flop in design.flops:
            own = 1 << flop.domain
            tainted = [(role, bit) for role, bit in flop.synchronous
                       if isinstance(bit, int) and self.taint[bit] & ~own]
            if not tainted:
                continue
            note = self.first_stage(flop, tainted)
            if note is None:
                self.first_stages.append(flop)
                continue
            for role, bit in tainted:
                self.foreign_input(flop, flop.domain, ROLE_NAMES[role], bit, note)
        for macro in design.macros:
            for pin, bit in macro.inputs:
                if isinstance(bit, int) and bit not in self.clock_domain and self.taint[bit] & ~(1 << macro.domain):
                    self.foreign_input(macro, macro.domain, f"input {pin}", bit)

    def foreign_input(self, element, domain, role, bit, note=()):
        foreign = self.taint[bit] & ~(1 << domain)
        terms = cone_leaves(self.design, bit, keep=lambda b: self.taint[b] & foreign)
        terms = [leaf for leaf in terms if self.taint[leaf] & foreign]
        self.report(2, domain, element, role, self.resets(foreign), terms, note)

    def first_stage(self, flop, tainted):
        """None for a synchroniser's first stage, else why it is not one (empty where that is plain)."""
        design = self.design
        if [role for role, _ in tainted] != ["D"]:
            return ()
        own = 1 << flop.domain
        leaves = [leaf for leaf in cone_leaves(design, tainted[0][1]) if isinstance(leaf, int)]
        foreign = [leaf for leaf in leaves if self.taint[leaf] & ~own]
        if len(foreign) != 1:
            return ()
        for leaf in leaves:
            if leaf != foreign[0] and not self.local(leaf, flop.domain):
                return ("its data is also gated by", self.name(leaf))
        return self.feeds_one_stage(flop)

    def name(self, bit):
        return self.special.get(bit) or self.design.label(bit)

    def feeds_one_stage(self, flop):
        design = self.design
        sinks, seen, stack, gating = set(), set(), [flop.q], None
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for kind, target, role in design.readers.get(bit, ()):
                if kind == "gate":
                    for other in design.gate_inputs[target[0]]:
                        if gating is None and isinstance(other, int) and not self.local(other, flop.domain):
                            gating = other
                    stack.extend(target)
                elif kind == "flop" and role == "D" and target.domain == flop.domain and target is not flop:
                    sinks.add(target)
                elif kind in ("flop", "async", "clock"):
                    return ("its output also reaches", f"{design.label(target.q)} ({ROLE_NAMES.get(role, kind)})")
                elif kind == "macro":
                    return ("its output also reaches", f"{target.name} (input {role})")
                else:
                    return ("its output also reaches", f"output port {target}")
        if len(sinks) != 1:
            return ("its output reaches", f"{len(sinks)} registers")
        if gating is not None:
            return ("its output is gated by", self.name(gating))
        return None

    def run(self):
        self.assign_domains()
        self.synchronisers()
        self.propagate()
        self.rule_one()
        self.rule_two()


def explain(notes):
    objects = defaultdict(list)
    for phrase, thing in notes:
        objects[phrase].append(thing)
    parts = []
    for phrase in sorted(objects):
        things = sorted(objects[phrase])
        more = f" and {len(things) - 2} more" if len(things) > 2 else ""
        parts.append(f"{phrase} {', '.join(things[:2])}{more}")
    return "; ".join(parts)


def print_results(check, design):
    grouped = {}
    for violation in check.violations:
        key = tuple(violation[field] for field in ("rule", "domain", "noun", "wire", "role", "reset"))
        positions, leaves, notes = grouped.setdefault(key, ([], set(), set()))
        if violation["position"] is not None:
            positions.append(violation["position"])
        leaves.update(violation["terms"])
        if violation["note"]:
            notes.add(violation["note"])
    for (rule, domain, noun, wire, role, reset), (positions, leaves, notes) in sorted(grouped.items()):
        element = f"{wire}[{bit_ranges(positions)}]" if positions else wire
        via = group_labels(design, leaves, special=check.special) or "a constant"
        if rule == 1:
            line = f"rule 1: {domain} {noun} {element} takes its {role} from {via}, not from {reset} alone"
        else:
            line = f"rule 2: {domain} {noun} {element} takes the {reset} reset into its {role} through {via}"
        if notes:
            line += f" ({explain(notes)})"
        print(line)
    counts = [f"{name} {sum(1 for f in design.flops if f.domain == i)}" for i, name in enumerate(check.names)]
    registers = {(v["wire"], v["position"]) for v in check.violations if v["noun"] == "register"}
    boxes = {v["wire"] for v in check.violations if v["noun"] != "register"}
    print(f"reset_crossings: registers {', '.join(counts)}; black boxes {len(design.macros)}; "
          f"first stages {len(check.first_stages)}; violations {len(grouped)} "
          f"(register bits {len(registers)}, black boxes {len(boxes)})")
    return len(grouped)


def main():
    parser = argparse.ArgumentParser(description="Check reset-domain crossings of a flat Yosys JSON netlist.")
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--domain", nargs=4, action="append", required=True,
                        metavar=("NAME", "CLOCK", "RESET_PIN", "RESET_NET"))
    parser.add_argument("--list-first-stages", action="store_true")
    arguments = parser.parse_args()
    try:
        design = Design(arguments.json, arguments.top)
        check = Check(design, arguments.domain)
        check.run()
    except NetlistError as error:
        print(f"reset_crossings: error: {error}", file=sys.stderr)
        return 2
    if arguments.list_first_stages:
        for flop in sorted(check.first_stages, key=lambda f: design.label(f.q)):
            print(f"first stage: {check.names[flop.domain]} register {design.label(flop.q)}")
    return 1 if print_results(check, design) else 0


if __name__ == "__main__":
    sys.exit(main())
