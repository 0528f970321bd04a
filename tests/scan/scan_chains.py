#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
GATE = re.compile(r"^(AND|OR|AO|OA)\d\w*_ASAP7_75t_")
INVERTING_GATE = re.compile(r"^(NAND|NOR|AOI|OAI)\d\w*_ASAP7_75t_")
GATE_DEPTH = 2
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
SYNC_FIRST_STAGE = "first_stage"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # bit name -> direction
        self.port_bits = {}   # port name -> bit names, msb first
        self.instances = []   # (cell, name, {pin bit: net bit})
        self.loads = {}       # net -> [(instance index, pin)]
        self.drivers = {}     # net -> (instance index, pin) or ("port", name)
        self.aliases = []     # (left net, right net) from assign


def bits_of(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, widths):
        # A list of net bits, msb first, or None for a constant bit
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(widths)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            size = int(token.split("'")[0])
            return [None] * size
        name = token
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return bits_of(name, high, low)
            self.take("]")
            return [f"{name}[{high}]"]
        if name in widths:
            return bits_of(name, *widths[name])
        return [name]


def parse_netlist(path, modules):
    parser = Parser(Path(path).read_text())
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        widths = {}
        while parser.take() != ";":
            pass
        while True:
            keyword = parser.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                span = parser.range()
                names = []
                while True:
                    names.append(parser.take())
                    if parser.take() == ";":
                        break
                for name in names:
                    bits = bits_of(name, *span) if span else [name]
                    if span:
                        widths[name] = span
                    if keyword != "wire":
                        module.port_bits[name] = bits
                        for bit in bits:
                            module.ports[bit] = keyword
                continue
            if keyword == "assign":
                left = parser.expression(widths)
                parser.take("=")
                right = parser.expression(widths)
                parser.take(";")
                module.aliases += list(zip(left, right))
                continue
            cell = keyword
            name = parser.take()
            if name == "#":
                raise ValueError(f"{path}: parameterized instance of {cell}")
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                pins[pin] = parser.expression(widths)
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            module.instances.append((cell, name, pins))
        modules[module.name] = module


def parse_models(paths):
    # Pin directions of the leaf cells, from their simulation models
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = {}
            for direction, names in re.findall(
                    r"\b(input|output|inout)\b([^;)]*?)(?=\b(?:input|output|inout)\b|[;)])", match.group(2)):
                for piece in names.split(","):
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", piece))
                    if words and words[0] in ("input", "output", "inout"):
                        break
                    if words:
                        pins[words[-1]] = direction
            directions[match.group(1)] = pins
    return directions


def model_name(cell):
    return CELL_SUFFIX.sub("_ASAP7_75t_R", cell)


class Design:
    def __init__(self, modules, directions, top):
        self.modules = modules
        self.directions = directions
        self.top = top
        self.contexts = {(): modules[top]}
        for module in modules.values():
            self.index(module)

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports[pin]
        base = pin.split("[")[0]
        pins = self.directions.get(model_name(cell))
        if pins is None or base not in pins:
            raise ValueError(f"no direction for {cell}.{pin}")
        return pins[base]

    def index(self, module):
        union = {}

        def root(net):
            while union.get(net, net) != net:
                net = union[net]
            return net

        for left, right in module.aliases:
            if left is not None and right is not None:
                union[root(left)] = root(right)
        module.root = root
        for bit, direction in module.ports.items():
            if direction == "input":
                module.drivers[root(bit)] = ("port", bit)
            else:
                module.loads.setdefault(root(bit), []).append(("port", bit))
        for position, (cell, name, pins) in enumerate(module.instances):
            expanded = {}
            for pin, bits in pins.items():
                if cell in self.modules:
                    names = self.modules[cell].port_bits[pin]
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    if net is None:
                        continue
                    net = root(net)
                    expanded[pin_bit] = net
                    if self.pin_direction(cell, pin_bit) == "output":
                        module.drivers[net] = (position, pin_bit)
                    else:
                        module.loads.setdefault(net, []).append((position, pin_bit))
            module.instances[position] = (cell, name, expanded)

    # A context is the path of instance names down to a module.
    def module_at(self, path):
        if path not in self.contexts:
            parent = self.module_at(path[:-1])
            cell = parent.instances[self.instance_by_name(parent, path[-1])][0]
            self.contexts[path] = self.modules[cell]
        return self.contexts[path]

    def instance_by_name(self, module, name):
        if not hasattr(module, "by_name"):
            module.by_name = {instance: position for position, (_, instance, _) in enumerate(module.instances)}
        return module.by_name[name]

    def next_stops(self, path, net, parity, seen, depth=GATE_DEPTH):
        # Scan flops and scan outputs reached forward from a net through
        # buffers, inverters and hierarchy, and through at most GATE_DEPTH
        # AND-OR gates (the output clamps), whose other inputs the simulation
        # must hold at their passing values
        module = self.module_at(path)
        net = module.root(net)
        if (path, net, depth) in seen:
            return []
        seen.add((path, net, depth))
        stops = []
        for position, pin in module.loads.get(net, []):
            if position == "port":
                if not path:
                    if pin.startswith("scan_out["):
                        stops.append(("out", path, pin, parity))
                    continue
                parent = self.module_at(path[:-1])
                cell, _, pins = parent.instances[self.instance_by_name(parent, path[-1])]
                if pin in pins:
                    stops += self.next_stops(path[:-1], pins[pin], parity, seen, depth)
                continue
            cell, name, pins = module.instances[position]
            if cell in self.modules:
                stops += self.next_stops(path + (name,), pin, parity, seen, depth)
            elif SCAN_FLOP.match(cell):
                if pin == "SI":
                    stops.append(("flop", path, position, parity))
            elif "Y" not in pins:
                continue
            elif BUFFER.match(cell) or INVERTER.match(cell):
                stops += self.next_stops(path, pins["Y"], parity ^ bool(INVERTER.match(cell)), seen, depth)
            elif depth and (GATE.match(cell) or INVERTING_GATE.match(cell)):
                stops += self.next_stops(path, pins["Y"], parity ^ bool(INVERTING_GATE.match(cell)), seen, depth - 1)
        return stops

    def clock_root(self, path, net):
        # The top port behind a clock pin, through buffers, inverters, clock
        # gates and hierarchy, with the count of inversions
        inversions = 0
        for _ in range(256):
            module = self.module_at(path)
            driver = module.drivers.get(module.root(net))
            if driver is None:
                return None, inversions
            if driver[0] == "port":
                if not path:
                    return driver[1], inversions
                parent = self.module_at(path[:-1])
                _, _, pins = parent.instances[self.instance_by_name(parent, path[-1])]
                net = pins.get(driver[1])
                path = path[:-1]
                if net is None:
                    return None, inversions
                continue
            cell, _, pins = module.instances[driver[0]]
            if cell in self.modules:
                return None, inversions
            if CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A")
                inversions += bool(INVERTER.match(cell))
            else:
                return None, inversions
            if net is None:
                return None, inversions
        return None, inversions


def trace(design, port):
    chain = []
    errors = []
    parity = 0
    path, net = (), port
    seen = set()
    while True:
        stops = design.next_stops(path, net, parity, seen)
        if len(stops) != 1:
            where = chain[-1]["name"] if chain else port
            errors.append(f"{len(stops)} scan paths leave {where}")
            return chain, None, parity, errors
        kind, path, target, parity = stops[0]
        if kind == "out":
            return chain, target, parity, errors
        module = design.module_at(path)
        cell, name, pins = module.instances[target]
        clock, clock_inversions = design.clock_root(path, pins.get("CLK"))
        chain.append({"name": "/".join(path + (name.lstrip("\\"),)), "path": path,
                      "clock": clock, "clock_inversions": clock_inversions})
        if "QN" not in pins:
            errors.append(f"{name} has no QN net")
            return chain, None, parity, errors
        net = pins["QN"]
        parity ^= 1
        seen = set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--domain", action="append", default=[],
                        help="MODULE=SUPPLY for the instances of a module, the top being the rest")
    parser.add_argument("--top-domain", default="VDD")
    parser.add_argument("--header", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        parse_netlist(path, modules)
    if arguments.top not in modules:
        sys.exit(f"scan chains: no module {arguments.top}")
    design = Design(modules, parse_models(arguments.model), arguments.top)
    domains = dict(item.split("=", 1) for item in arguments.domain)
    top = modules[arguments.top]

    scan_inputs = list(top.port_bits.get("scan_in", []))
    scan_inputs.sort(key=lambda bit: int(bit.split("[")[1].rstrip("]")))
    if not scan_inputs:
        sys.exit("scan chains: the top has no scan_in port")

    rows = []
    problems = []
    for index, port in enumerate(scan_inputs):
        chain, end, parity, errors = trace(design, port)
        problems += [f"chain {index}: {error}" for error in errors]
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index}: {port} ends at {end}")
        clocks = sorted({str(flop["clock"]) for flop in chain})
        supplies = sorted({domains.get(design.module_at(flop["path"][:1]).name if flop["path"] else "",
                                       arguments.top_domain) for flop in chain})
        if len(clocks) > 1:
            problems.append(f"chain {index}: mixes clocks {', '.join(clocks)}")
        if "None" in clocks:
            problems.append(f"chain {index}: a flop clock is not traced to a top port")
        if any(flop["clock_inversions"] % 2 for flop in chain):
            problems.append(f"chain {index}: a flop is clocked on the falling edge")
        if len(supplies) > 1:
            problems.append(f"chain {index}: mixes supplies {', '.join(supplies)}")
        if chain and SYNC_FIRST_STAGE in chain[-1]["name"]:
            problems.append(f"chain {index}: ends on synchronizer stage {chain[-1]['name']}")
        if not chain:
            problems.append(f"chain {index}: no scan flops")
        rows.append((index, len(chain), parity, clocks[0] if len(clocks) == 1 else "mixed" if clocks else "-",
                     "/".join(supplies), chain[0]["name"] if chain else "-", chain[-1]["name"] if chain else "-"))

    with open(arguments.report, "w") as report:
        report.write("chain\tlength\tinverting\tclock\tsupply\tfirst\tlast\n")
        for row in rows:
            report.write("\t".join(str(field) for field in row) + "\n")
        for problem in problems:
            report.write(f"PROBLEM\t{problem}\n")

    # Chain table for the testbench
    with open(arguments.header, "w") as header:
        header.write(f"// Written by tests/scan/scan_chains.py from {' '.join(arguments.netlist)}\n")
        header.write(f"localparam int CHAIN_COUNT = {len(rows)};\n")
        header.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};\n" % ", ".join(str(row[1]) for row in rows))
        header.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{%s};\n" % ", ".join(f"1'b{row[2]}" for row in rows))
        header.write("localparam bit CHAIN_ON_REG_CLK [CHAIN_COUNT] = '{%s};\n"
                     % ", ".join("1'b1" if row[3] == "reg_clk" else "1'b0" for row in rows))

    for row in rows:
        print("scan chain %d: %d flops, %s, %s, %s, %s to %s"
              % (row[0], row[1], "inverting" if row[2] else "non-inverting", row[3], row[4], row[5], row[6]))
    for problem in problems:
        print(f"scan chain problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
