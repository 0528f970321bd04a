import re
from pathlib import Path


class NetlistError(Exception):
    pass


class Design:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def alias(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            if second in self.ports:
                first, second = second, first
            self.aliases[second] = first

    def connectivity(self):
        self.loads = {}
        self.drivers = {}
        self.pin_nets = {}
        for port, direction in self.ports.items():
            net = self.net(port)
            target = self.drivers if direction == "input" else self.loads
            target.setdefault(net, []).append((None, port))
        for instance, pins in self.pins.items():
            nets = self.pin_nets[instance] = {}
            for pin, (direction, net) in pins.items():
                if net is None:
                    continue
                net = self.net(net)
                nets[pin] = net
                target = self.drivers if direction == "output" else self.loads
                target.setdefault(net, []).append((instance, pin))


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# VERILOG
VERILOG_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, based, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif based:
            yield ("const", based.replace(" ", ""))
        elif number:
            yield ("number", number)
        elif symbol:
            yield ("symbol", symbol)


def constant_bits(text):
    size, _, value = text.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width:
        bits = "".join(bin(int(d, 16))[2:].zfill(width) if d not in "xXzZ?" else d * width for d in digits)
    else:
        bits = bin(int(digits))[2:]
    size = int(size) if size else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in bits]


class VerilogReader:
    def __init__(self, path):
        self.items = list(tokens(Path(path).read_text()))
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {item[1]!r}")
        self.position += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, word = self.take()
            if word == "module":
                design = self.module()
                found[design.name] = design
        return found

    def module(self):
        design = Design(self.take()[1])
        widths = {}
        self.skip_statement()
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.take()
                if self.peek()[1] in ("wire", "logic", "reg"):
                    self.take()
                bits = self.range()
                while True:
                    name = self.take()[1]
                    widths[name] = bits
                    if word != "wire":
                        for bit in expand(name, bits):
                            design.ports[bit] = word
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression(widths)
                self.take("=")
                right = self.expression(widths)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    if not source.startswith("1'b"):
                        design.alias(target, source)
            elif kind == "name":
                self.instance(design, widths)
            else:
                raise NetlistError(f"{self.path}: unexpected {word!r} in module {design.name}")
        return design

    def instance(self, design, widths):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            depth = 0
            while True:
                word = self.take()[1]
                depth += word == "("
                depth -= word == ")"
                if word == ")" and depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(widths)
            self.take(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        design.cells[name] = cell
        design.pins[name] = connections

    def expression(self, widths):
        kind, word = self.take()
        if word == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.expression(widths)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(widths)
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression(widths)
            self.take("}")
            return bits
        if kind == "const":
            return constant_bits(word)
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected {word!r} in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
            return expand(word, (high, low))
        if word not in widths:
            raise NetlistError(f"{self.path}: net {word} is not declared")
        return expand(word, widths[word])


def expand(name, bits):
    if bits is None:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def port_bits(module, pin):
    return [bit for bit in module.ports if bit == pin or bus_base(bit) == pin]


def flatten(modules, top):
    # Modules of the file that the top instantiates are inlined, their cells
    # and inner nets named with the instance path and a slash.
    flat = Design(top.name)
    flat.ports = dict(top.ports)

    def add(module, prefix, binding):
        def rename(net):
            if net.startswith("1'b"):
                return net
            net = module.net(net)
            return binding.get(net, prefix + net if prefix else net)

        for name, cell in module.cells.items():
            connections = module.pins[name]
            if cell in modules:
                inner = modules[cell]
                inner_binding = {}
                for pin, bits in connections.items():
                    names = port_bits(inner, pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{prefix}{name}: pin {pin} of {cell} takes {len(names)} bits, given {len(bits)}")
                    for bit, net in zip(names, bits):
                        inner_binding[inner.net(bit)] = rename(net)
                add(inner, f"{prefix}{name}/", inner_binding)
            else:
                flat.cells[prefix + name] = cell
                flat.pins[prefix + name] = {pin: [rename(net) for net in bits] for pin, bits in connections.items()}

    add(top, "", {})
    return flat


def read_verilog(path, top, directions):
    modules = VerilogReader(path).modules()
    if top not in modules:
        raise NetlistError(f"{path}: no module {top} (found {', '.join(sorted(modules)) or 'none'})")
    design = flatten(modules, modules[top])
    # Fillers, taps and other physical cells connect nothing
    for instance in [name for name, cell in design.cells.items()
                     if cell not in directions and not design.pins[name]]:
        del design.cells[instance]
        del design.pins[instance]
    for instance, cell in design.cells.items():
        if cell not in directions:
            raise NetlistError(f"{path}: no pin directions for cell {cell} ({instance})")
        known = directions[cell]
        pins = {}
        for pin, bits in design.pins[instance].items():
            if pin not in known:
                raise NetlistError(f"{path}: cell {cell} has no pin {pin} ({instance})")
            if len(bits) == 1 and not known[pin][1]:
                names = [pin]
            else:
                names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            for bit, net in zip(names, bits):
                pins[bit] = (known[pin][0], None if net.startswith("1'b") else net)
        design.pins[instance] = pins
    design.connectivity()
    return design


# DEF
def def_name(text):
    return text.replace("\\", "")


def read_def(path, directions):
    text = Path(path).read_text()
    name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    design = Design(name.group(1) if name else Path(path).stem)

    def section(keyword):
        start = re.search(rf"^{keyword}\s+\d+\s*;", text, re.M)
        end = re.search(rf"^END {keyword}\b", text, re.M)
        if not start or not end:
            raise NetlistError(f"{path}: no {keyword} section")
        return text[start.end():end.start()]

    for record in section("COMPONENTS").split(";"):
        fields = record.split()
        if len(fields) >= 3 and fields[0] == "-":
            design.cells[def_name(fields[1])] = fields[2]
            design.pins[def_name(fields[1])] = {}
    for record in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", record, re.S)
        if match:
            port, net, direction = match.groups()
            design.ports[def_name(port)] = direction.lower()
            design.alias(def_name(port), def_name(net))
    for record in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        net = def_name(match.group(1))
        terminals = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", terminals):
            if instance == "PIN":
                design.alias(def_name(pin), net)
                continue
            instance, pin = def_name(instance), def_name(pin)
            cell = design.cells.get(instance)
            if cell is None:
                raise NetlistError(f"{path}: net {net} names unknown component {instance}")
            known = directions.get(cell)
            if known is None or bus_base(pin) not in known:
                raise NetlistError(f"{path}: no direction for pin {pin} of cell {cell}")
            design.pins[instance][pin] = (known[bus_base(pin)][0], net)
    design.connectivity()
    return design


def read(path, top, directions):
    text_path = str(path)
    if text_path.endswith(".def"):
        return read_def(path, directions)
    if text_path.endswith(".v"):
        return read_verilog(path, top, directions)
    raise NetlistError(f"{path}: expected a .v or .def file")


# DIRECTIONS
def liberty_directions(cells):
    table = {}
    for name, cell in cells.items():
        table[name] = {pin: (direction, pin in cell.buses) for pin, direction in cell.pins.items()}
    return table


def rtl_ports(path, module):
    text = Path(path).read_text()
    match = re.search(rf"\bmodule\s+{module}\b.*?\((.*?)\);", text, re.S)
    if not match:
        raise NetlistError(f"{path}: no module {module}")
    ports = {}
    for direction, high, low, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)",
            match.group(1)):
        width = abs(int(high) - int(low)) + 1 if high else None
        ports[name] = (direction, width)
    return ports


# CELL LISTS
def cell_types(path, top):
    text_path = str(path)
    if text_path.endswith(".def"):
        text = Path(path).read_text()
        start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
        end = re.search(r"^END COMPONENTS\b", text, re.M)
        if not start or not end:
            raise NetlistError(f"{path}: no COMPONENTS section")
        cells = {}
        for record in text[start.end():end.start()].split(";"):
            fields = record.split()
            if len(fields) >= 3 and fields[0] == "-":
                cells[def_name(fields[1])] = fields[2]
        return cells
    if text_path.endswith(".v"):
        modules = VerilogReader(path).modules()
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        return dict(modules[top].cells)
    raise NetlistError(f"{path}: expected a .v or .def file")
