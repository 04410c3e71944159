"""Fault operators, the fault table and line matching, shared by draw and run."""

import difflib
import random
import re
from dataclasses import dataclass
from pathlib import Path

TABLE = Path("tests/faults/table.tsv")
COLUMNS = ["id", "file", "line", "operator", "original", "faulted", "check", "note"]


class FaultError(Exception):
    pass


# OPERATORS
# Each takes a line and returns every faulted version it can make of it.

RELATIONAL = {" < ": " <= ", " <= ": " < ", " > ": " >= ", " >= ": " > ", " == ": " != ", " != ": " == "}
NUMBER = re.compile(r"(?<![\w.])(\d+)(?![\w.])")
DECIMAL = re.compile(r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])")
OPERAND = r"[\w$][\w.$:]*(?:\[[^\]]*\]|\([^()]*\))?"
SWAPPABLE = re.compile(rf"({OPERAND}) (-|/|<|>|<=|>=) ({OPERAND})")


def is_comment(text):
    return re.match(r"\s*(//|#|\*|/\*)", text) is not None


def code_part(text):
    """The line up to a trailing comment, and the comment."""
    match = re.search(r"\s//|\s;#|\s#(?!\{)", text)
    return (text[:match.start()], text[match.start():]) if match else (text, "")


def negate_condition(text):
    found = []
    for match in re.finditer(r"\b(if|while)\s*\(", text):
        depth, at = 1, match.end()
        while at < len(text) and depth:
            depth += {"(": 1, ")": -1}.get(text[at], 0)
            at += 1
        if not depth:
            found.append(text[:match.end()] + "!(" + text[match.end():at - 1] + "))" + text[at:])
    for match in re.finditer(r"\b(if|while)\s*\{", text):
        depth, at = 1, match.end()
        while at < len(text) and depth:
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        if not depth:
            found.append(text[:match.end()] + "!(" + text[match.end():at - 1] + ")}" + text[at:])
    return found


def relational(text):
    return [text[:match.start()] + RELATIONAL[match[0]] + text[match.end():]
            for match in re.finditer(r" (<=|>=|==|!=|<|>) ", text)]


def constant_off_by_one(text):
    return [text[:match.start()] + str(int(match[1]) + 1) + text[match.end():] for match in NUMBER.finditer(text)]


def swap_operands(text):
    return [text[:match.start()] + f"{match[3]} {match[2]} {match[1]}" + text[match.end():]
            for match in SWAPPABLE.finditer(text) if match[1] != match[3]]


def logic_swap(text):
    return [text[:match.start()] + ("||" if match[0] == "&&" else "&&") + text[match.end():] for match in re.finditer(r"&&|\|\|", text)]


def delete_statement(text):
    stripped = text.strip()
    if not stripped or "{" in stripped or "}" in stripped or stripped.startswith(("return", "case ", "default")):
        return []
    if stripped.endswith(";") or re.match(r"(set|lappend|incr|dict|puts|export|\w+::\w+|[a-z_]+)\s", stripped):
        return [re.match(r"\s*", text)[0]]
    return []


def setting_value(text):
    """A number in a flow setting or constraint, cut by a fifth."""
    found = []
    for match in DECIMAL.finditer(text):
        value = float(match[1])
        if value == 0:
            continue
        places = len(match[1].partition(".")[2])
        new = round(value * 0.8, places)
        word = f"{new:.{places}f}" if places else str(int(new))
        if word != match[1]:
            found.append(text[:match.start()] + word + text[match.end():])
    return found


OPERATORS = {
    "negate_condition": negate_condition,
    "relational": relational,
    "constant_off_by_one": constant_off_by_one,
    "swap_operands": swap_operands,
    "logic_swap": logic_swap,
    "delete_statement": delete_statement,
    "setting_value": setting_value,
}


def faults_of(operator, text):
    if is_comment(text):
        return []
    code, comment = code_part(text)
    return [version + comment for version in OPERATORS[operator](code) if version != code]


# TABLE

@dataclass
class Row:
    id: str
    file: str
    line: int
    operator: str
    original: str
    faulted: str
    check: str
    note: str = "-"

    @property
    def active(self):
        return not self.note.startswith("equivalent")


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda match: "\t" if match[1] == "t" else match[1], text)


def read_table(path=TABLE):
    rows = []
    if not Path(path).exists():
        return rows
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise FaultError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        values = dict(zip(COLUMNS, fields))
        if values["operator"] not in OPERATORS:
            raise FaultError(f"{path}:{number}: unknown operator {values['operator']}")
        rows.append(Row(values["id"], values["file"], int(values["line"]), values["operator"],
                        unescape(values["original"]), unescape(values["faulted"]), values["check"], values["note"]))
    return rows


def row_text(row):
    return "\t".join([row.id, row.file, str(row.line), row.operator, escape(row.original), escape(row.faulted), row.check, row.note])


def append_rows(rows, path=TABLE):
    path = Path(path)
    text = path.read_text() if path.exists() else "#" + "\t".join(COLUMNS) + "\n"
    if text and not text.endswith("\n"):
        text += "\n"
    path.write_text(text + "".join(row_text(row) + "\n" for row in rows))


# MATCHING
# A fault follows its line: the recorded line if it still holds the original
# text, else the nearest line that does, else the most similar line, on which
# the same edit is made again.

def locate(row, lines):
    """(index, faulted line) in the current file."""
    original = row.original.strip()
    exact = [at for at, line in enumerate(lines) if line.strip() == original]
    if exact:
        at = min(exact, key=lambda index: abs(index + 1 - row.line))
        return at, re.match(r"\s*", lines[at])[0] + row.faulted.strip()
    scored = sorted(((difflib.SequenceMatcher(None, original, line.strip()).ratio(), -abs(at + 1 - row.line), at)
                     for at, line in enumerate(lines) if line.strip()), reverse=True)
    if not scored or scored[0][0] < 0.75:
        raise FaultError(f"{row.id}: the original line is gone from {row.file}; if its logic was deleted, the row may leave the table")
    at = scored[0][2]
    edited = redo_edit(row, lines[at])
    if edited is None:
        raise FaultError(f"{row.id}: {row.file}:{at + 1} resembles the original line, but the same edit does not apply")
    return at, edited


def redo_edit(row, line):
    """The edit from original to faulted, made on a rewritten line, or None."""
    old, new = row.original.strip(), row.faulted.strip()
    head = 0
    while head < min(len(old), len(new)) and old[head] == new[head]:
        head += 1
    tail = 0
    while tail < min(len(old), len(new)) - head and old[-1 - tail] == new[-1 - tail]:
        tail += 1
    removed, added = old[head:len(old) - tail], new[head:len(new) - tail]
    before, after = old[max(0, head - 6):head], old[len(old) - tail:len(old) - tail + 6]
    pattern = re.escape(before) + "(" + re.escape(removed) + ")" + re.escape(after)
    match = re.search(pattern, line)
    if not match:
        versions = faults_of(row.operator, line)
        return versions[0] if len(versions) == 1 else None
    return line[:match.start(1)] + added + line[match.end(1):]


def draw(path, operators, seed, first, last, taken):
    """One seeded fault in lines first..last of a file, on a line that no row uses yet."""
    lines = Path(path).read_text().splitlines()
    last = min(last or len(lines), len(lines))
    chooser = random.Random(f"{seed}:{path}:{first}:{last}")
    candidates = []
    for number in range(first, last + 1):
        text = lines[number - 1]
        if text.strip() in taken:
            continue
        options = [(operator, version) for operator in operators for version in faults_of(operator, text)]
        if options:
            candidates.append((number, text, options))
    if not candidates:
        raise FaultError(f"no line of {path} {first}-{last} takes any of {', '.join(operators)}")
    number, text, options = chooser.choice(candidates)
    operator = chooser.choice(sorted({operator for operator, _ in options}))
    version = chooser.choice([version for name, version in options if name == operator])
    return number, operator, text, version
