import gzip
import itertools
import os
import re
from pathlib import Path

DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"
FAMILIES = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))
THRESHOLDS = ("LVT", "RVT", "SLVT")
MACROS = ("fakeram7_64x256", "fakeram7_256x34")

GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(area|direction|function|next_state)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$")


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.area = None
        self.pins = {}
        self.buses = set()
        self.functions = {}
        self.state = None
        self.next_state = None

    @property
    def threshold(self):
        match = re.search(r"_(LVT|RVT|SLVT|SRAM)_", self.library)
        return match.group(1) if match else None

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def sequential(self):
        return self.state is not None


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    if os.environ.get("FLOW_HOME"):
        return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    return Path(DEFAULT_PLATFORM)


def corner_files(platform=None, tag="SS"):
    # The flow's slow-corner set, with the SLVT flops added so that any cell maps
    lib_dir = Path(platform or platform_dir()) / "lib" / "NLDM"
    files = [lib_dir / f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib" for vt in THRESHOLDS]
    for vt in THRESHOLDS:
        for family, date in FAMILIES:
            files.append(lib_dir / f"asap7sc7p5t_{family}_{vt}_{tag}_nldm_{date}.lib.gz")
    files += [lib_dir / f"{macro}.lib" for macro in MACROS]
    return files


def read(paths):
    cells = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise FileNotFoundError(f"Liberty file {path} not found")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = None
            for line in handle:
                opened = line.count("{")
                match = GROUP.match(line) if opened else None
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = Cell(name.strip(), path.name)
                        cells[cell.name] = cell
                        cell_depth = depth
                        pin = None
                    elif cell and kind in ("pin", "bus") and depth == cell_depth + 1:
                        pin = name.strip()
                        cell.pins[pin] = None
                        if kind == "bus":
                            cell.buses.add(pin)
                        pin_depth = depth
                    elif cell and kind in ("ff", "latch"):
                        cell.state = [part.strip() for part in name.split(",")]
                elif cell and ":" in line:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        value = value.strip()
                        if key == "area" and depth == cell_depth + 1:
                            cell.area = float(value)
                        elif key == "direction" and pin and depth == pin_depth + 1:
                            cell.pins[pin] = value
                        elif key == "function" and pin and depth == pin_depth + 1:
                            cell.functions[pin] = value
                        elif key == "next_state":
                            cell.next_state = value
                depth += opened - line.count("}")
                if cell and depth <= cell_depth:
                    cell = None
                elif pin and depth <= pin_depth:
                    pin = None
    return cells


# BOOLEAN FUNCTIONS
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def evaluate(function, values):
    tokens = [match.group(1) or match.group(2) for match in TOKEN.finditer(function)
              if match.group(1) or (match.group(2) and match.group(2).strip())]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {function!r}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = bool(values[token])
        else:
            raise ValueError(f"unknown name {token!r} in function {function!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = value != conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {function!r}")
    return result


def truth_table(cell, output):
    inputs = cell.inputs
    table = {}
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        table[bits] = evaluate(cell.functions[output], values)
    return inputs, table


def kind(cell):
    if cell.sequential or len(cell.outputs) != 1 or cell.outputs[0] not in cell.functions:
        return None
    inputs, table = truth_table(cell, cell.outputs[0])
    if len(inputs) == 1:
        if table[(False,)] is False and table[(True,)] is True:
            return "buffer"
        if table[(False,)] is True and table[(True,)] is False:
            return "inverter"
    if len(inputs) == 2 and all(value == (bits == (True, True)) for bits, value in table.items()):
        return "and2"
    return None
