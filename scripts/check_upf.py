#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import liberty
import netlist

UPF_COMMANDS = (
    "upf_version", "set_design_top", "set_scope", "create_supply_port", "create_supply_net",
    "connect_supply_net", "create_supply_set", "create_power_domain", "set_domain_supply_net",
    "add_port_state", "create_pst", "add_pst_state", "set_port_attributes", "set_isolation",
    "set_isolation_control", "map_isolation_cell", "use_interface_cell", "set_level_shifter",
    "set_retention", "create_power_switch")
FLAGS = ("-include_scope", "-no_isolation", "-update", "-transitive")


class Command:
    def __init__(self, words, split):
        self.split = split
        self.name = words[0]
        self.positional = []
        self.options = {}
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("-") and not re.match(r"^-?\d", word):
                if word in FLAGS or index + 1 == len(words):
                    self.options.setdefault(word, []).append(True)
                    index += 1
                else:
                    self.options.setdefault(word, []).append(words[index + 1])
                    index += 2
            else:
                self.positional.append(word)
                index += 1

    def option(self, key):
        values = self.options.get(key)
        return values[-1] if values else None

    def items(self, key):
        value = self.option(key)
        return list(self.split(value)) if isinstance(value, str) else []


def evaluate_upf(path):
    # UPF is Tcl, so the file runs in a Tcl interpreter with every UPF
    # command recorded instead of executed; loops and expressions work as in
    # any UPF reader, and an unknown command stops the check.
    import tkinter
    interpreter = tkinter.Tcl()
    interpreter.eval("set ::upf_commands {}")
    interpreter.eval("proc upf_record {args} {lappend ::upf_commands $args}")
    for command in UPF_COMMANDS:
        interpreter.eval(f"interp alias {{}} {command} {{}} upf_record {command}")
    interpreter.eval(f"source {{{Path(path).resolve()}}}")
    recorded = interpreter.splitlist(interpreter.eval("set ::upf_commands"))
    return [Command(list(interpreter.splitlist(item)), interpreter.splitlist) for item in recorded]


# RTL
def constants(*paths):
    values = {}
    for path in paths:
        for name, expression in re.findall(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);", Path(path).read_text()):
            try:
                values[name] = arithmetic(expression, values)
            except ValueError:
                pass
    return values


def arithmetic(expression, values):
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: str(values[match.group(0)]) if match.group(0) in values
                  else match.group(0), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise ValueError(f"cannot evaluate {expression!r}")
    return int(eval(text, {"__builtins__": {}}))


class TopRtl:
    def __init__(self, rtl, top):
        path = Path(rtl) / f"{top}.sv"
        self.text = Path(path).read_text()
        self.values = constants(Path(rtl) / "wcse_pkg.sv", path)
        self.ports = netlist.rtl_ports(path, top)
        body = self.text[self.text.index(");", self.text.index(f"module {top}")):]
        self.nets = {}
        for dims, name in re.findall(r"^\s*logic\s+((?:\[[^\]]+\]\s*)*)(\w+)\s*;", body, re.M):
            ranges = re.findall(r"\[([^:\]]+):([^\]]+)\]", dims)
            if ranges:
                high, low = (arithmetic(part, self.values) for part in ranges[0])
                self.nets[name] = abs(high - low) + 1
            else:
                self.nets[name] = 1
        self.instances = {}
        for module, parameters, name, connections in re.findall(
                r"^\s*(\w+)\s*(?:#\s*\(((?:[^()]|\([^()]*\))*)\)\s*)?(u_\w+)\s*\((.*?)\);", body, re.M | re.S):
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
            parameters = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]+?)\s*\)", parameters))
            self.instances[name] = (module, pins, parameters)

    def pass_index(self, expression):
        match = re.fullmatch(r"(\w+)\s*\[\s*(.+?)\s*(?:\+:\s*(\d+))?\s*\]", expression.strip())
        if not match:
            raise ValueError(f"cannot read clamp enable {expression!r}")
        return match.group(1), arithmetic(match.group(2), self.values), int(match.group(3) or 1)


# (element, bit) to (enable net, enable index, direction, clamp instance)
def expected_clamps(rtl, slice_ports):
    slice_pins = {}
    for instance, (module, pins, _) in rtl.instances.items():
        if module in slice_ports:
            for pin, expression in pins.items():
                slice_pins[expression.replace(" ", "")] = (instance, pin)
    expected = {}
    for instance, (module, pins, parameters) in rtl.instances.items():
        if module != "wcse_clamp":
            continue
        width = arithmetic(parameters.get("WIDTH", "1"), rtl.values)
        groups = arithmetic(parameters.get("GROUPS", "1"), rtl.values)
        net, base, count = rtl.pass_index(pins["pass"])
        if count != groups:
            raise ValueError(f"{instance}: {count} enables for {groups} groups")
        source = pins["d"].replace(" ", "")
        if source in rtl.ports and rtl.ports[source][0] == "input":
            element, direction = source, "inputs"
        elif source in slice_pins:
            element, direction = "/".join(slice_pins[source]), "outputs"
        else:
            raise ValueError(f"{instance}: clamp input {source} is neither a top input nor a slice output")
        for bit in range(width):
            expected[(element, bit)] = (net, base + bit // (width // groups), direction, instance)
    return expected


def expand_element(element, widths):
    match = re.fullmatch(r"([\w/]+)(?:\[(\d+)(?::(\d+))?\])?", element)
    if not match:
        raise ValueError(f"cannot read element {element}")
    name = match.group(1)
    if name not in widths:
        raise KeyError(name)
    width = widths[name] or 1
    if match.group(2) is None:
        return name, range(width)
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) else high
    if max(high, low) >= width:
        raise IndexError(f"{element} exceeds {name}[{width - 1}:0]")
    return name, range(min(high, low), max(high, low) + 1)


def main():
    parser = argparse.ArgumentParser(description="Checks the UPF against the RTL clamps and a netlist's names.")
    parser.add_argument("upf")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="wcse_top")
    parser.add_argument("--netlist", help="netlist (.v) or DEF of the top whose names must also match")
    parser.add_argument("--enable-flop", default="u_power.clamp_enable_copy[{index}]",
                        help="netlist flop behind clamp_pass[index]")
    parser.add_argument("--liberty", nargs="*")
    args = parser.parse_args()

    failures = []
    passes = []

    def check(ok, item, detail):
        (passes if ok else failures).append(f"{item}: {detail}")

    try:
        commands = evaluate_upf(args.upf)
        rtl = TopRtl(args.rtl, args.top)
        slice_ports = {module: netlist.rtl_ports(Path(args.rtl) / f"{module}.sv", module)
                       for module in ("wcse_slice_w", "wcse_slice_s")}
        expected = expected_clamps(rtl, slice_ports)
        library = liberty.read(args.liberty or liberty.corner_files())
        design = None
        if args.netlist:
            directions = netlist.liberty_directions(library)
            for module, ports in slice_ports.items():
                directions[module] = {name: (direction, width is not None) for name, (direction, width) in ports.items()}
            design = netlist.read(args.netlist, args.top, directions)
    except Exception as error:
        print(f"FAIL upf check: cannot run: {type(error).__name__}: {error}")
        return 2

    def named(kind):
        return [command for command in commands if command.name == kind]

    # SUPPLIES
    supply_ports = {command.positional[0] for command in named("create_supply_port")}
    supply_nets = {command.positional[0] for command in named("create_supply_net")}
    for command in named("connect_supply_net"):
        net, port = command.positional[0], command.option("-ports")
        check(net in supply_nets and port in supply_ports, "connect_supply_net", f"{net} to {port}")
    check(not named("create_power_switch"), "power switch",
          "none in the design, VDD_SW comes from the package regulator")
    check({"VDD", "VDD_SW", "VSS"} <= supply_nets, "supply nets", ", ".join(sorted(supply_nets)))
    for command in named("add_port_state"):
        check(command.positional[0] in supply_ports, "add_port_state", command.positional[0])
    states = {command.positional[0]: [state.split()[0] for state in command.options.get("-state", [])]
              for command in named("add_port_state")}
    check("OFF" in states.get("VDD_SW", []) and "OFF" not in states.get("VDD", []), "port states",
          f"VDD {states.get('VDD')}, VDD_SW {states.get('VDD_SW')}")

    # DOMAINS
    slices = sorted(name for name, (module, _, _) in rtl.instances.items() if module in slice_ports)
    domains = {}
    top_domain = None
    for command in named("create_power_domain"):
        name = command.positional[0]
        domains[name] = set(command.items("-elements"))
        if command.option("-include_scope"):
            top_domain = name
        for element in domains[name]:
            check(element in rtl.instances, f"domain {name}", f"element {element} in the RTL of {args.top}")
            if design is not None:
                check(element in design.cells, f"domain {name}", f"element {element} in {args.netlist}")
    supplies = {}
    for command in named("set_domain_supply_net"):
        domain = command.positional[0]
        power, ground = command.option("-primary_power_net"), command.option("-primary_ground_net")
        supplies[domain] = power
        check(domain in domains and power in supply_nets and ground in supply_nets,
              f"domain {domain}", f"primary supply {power}, {ground}")
    switched = [name for name, power in supplies.items() if power == "VDD_SW"]
    check(top_domain is not None and supplies.get(top_domain) == "VDD", "top domain",
          f"{top_domain} on {supplies.get(top_domain)}")
    check(len(switched) == 1 and domains.get(switched[0]) == set(slices), "slice domain",
          f"{', '.join(switched)} holds {sorted(domains.get(switched[0], [])) if switched else []}, "
          f"the RTL has {slices}")
    for command in named("set_port_attributes"):
        for port in command.items("-ports"):
            check(port in rtl.ports and (design is None or f"{port}[0]" in design.ports or port in design.ports),
                  "set_port_attributes", f"port {port}")

    # ISOLATION
    element_widths = {name: width for name, (_, width) in rtl.ports.items()}
    element_directions = {name: direction for name, (direction, _) in rtl.ports.items()}
    for instance in slices:
        for port, (direction, width) in slice_ports[rtl.instances[instance][0]].items():
            element_widths[f"{instance}/{port}"] = width
            element_directions[f"{instance}/{port}"] = direction
    isolated = {}
    strategies = {}
    for command in named("set_isolation"):
        name = command.positional[0]
        domain = command.option("-domain")
        strategies[name] = domain
        check(domain in domains, f"isolation {name}", f"domain {domain}")
        if command.option("-no_isolation"):
            continue
        signal = command.option("-isolation_signal")
        applies = command.option("-applies_to")
        power = command.option("-isolation_power_net")
        check(command.option("-clamp_value") == "0", f"isolation {name}", f"clamp value {command.option('-clamp_value')}")
        check(power == supplies.get(top_domain), f"isolation {name}", f"isolation supply {power} is always on")
        check(command.option("-isolation_sense") == "low", f"isolation {name}",
              "sense low, since each clamp is an AND with its enable")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", signal or "")
        if not match or match.group(1) not in rtl.nets or int(match.group(2)) >= rtl.nets[match.group(1)]:
            check(False, f"isolation {name}", f"enable {signal} is no net of the RTL of {args.top}")
            continue
        check(True, f"isolation {name}", f"enable {signal} in the RTL")
        index = int(match.group(2))
        if design is not None:
            flop = args.enable_flop.format(index=index)
            check(any(cell.startswith(flop) for cell in design.cells), f"isolation {name}",
                  f"enable flop {flop} in {args.netlist}")
        for element in command.items("-elements"):
            try:
                base, bits = expand_element(element, element_widths)
            except (KeyError, IndexError, ValueError) as error:
                check(False, f"isolation {name}", f"element {element} does not exist ({error})")
                continue
            owner = base.split("/")[0] if "/" in base else None
            if owner:
                check(owner in domains.get(domain, set()), f"isolation {name}", f"{owner} in domain {domain}")
                if design is not None:
                    check(owner in design.cells, f"isolation {name}", f"{owner} in {args.netlist}")
            elif design is not None:
                check(any(port.startswith(f"{base}[") or port == base for port in design.ports),
                      f"isolation {name}", f"port {base} in {args.netlist}")
            wanted = {"input": "inputs", "output": "outputs"}[element_directions[base]]
            if owner:
                check(applies == wanted, f"isolation {name}", f"{base} is an {element_directions[base]} of the slice")
            else:
                check(applies == wanted, f"isolation {name}", f"{base} is an {element_directions[base]} of the top")
            for bit in bits:
                if (base, bit) in isolated:
                    check(False, f"isolation {name}", f"{base}[{bit}] also in {isolated[(base, bit)][2]}")
                isolated[(base, bit)] = (match.group(1), index, name)
    for command in named("map_isolation_cell"):
        name = command.positional[0]
        check(name in strategies, "map_isolation_cell", f"strategy {name}")
        for cell in command.items("-lib_cells"):
            check(liberty.kind(library[cell]) == "and2" if cell in library else False,
                  "map_isolation_cell", f"{cell} is an AND2 of the kit")

    # AGAINST THE RTL CLAMPS
    missing = [key for key in expected if key not in isolated]
    extra = [key for key in isolated if key not in expected]
    wrong = [key for key in expected if key in isolated and isolated[key][:2] != expected[key][:2]]
    for label, keys in (("clamped in the RTL but not isolated in the UPF", missing),
                        ("isolated in the UPF but not clamped in the RTL", extra),
                        ("isolated with another enable than the RTL clamp", wrong)):
        groups = sorted({key[0] for key in keys})
        check(not keys, "clamps", f"{len(keys)} bits {label}" + (f" ({', '.join(groups[:6])})" if keys else ""))
    outputs = [(f"{instance}/{port}", bit) for instance in slices
               for port, (direction, width) in slice_ports[rtl.instances[instance][0]].items()
               if direction == "output" for bit in range(width or 1)]
    unclamped = [key for key in outputs if key not in expected]
    check(not unclamped, "slice outputs", f"{len(outputs) - len(unclamped)} of {len(outputs)} bits clamped in the RTL")
    rd_data = [key for key in expected if expected[key][2] == "inputs"]
    check(len(rd_data) == sum(slice_ports[rtl.instances[instance][0]]["rf_rd_data"][1] for instance in slices),
          "read data", f"{len(rd_data)} register-file read-data bits clamped in the RTL")

    print(f"UPF check of {args.upf} against {args.rtl}/{args.top}.sv" +
          (f" and {args.netlist}" if args.netlist else ""))
    print(f"{len(named('set_isolation'))} isolation strategies, {len(isolated)} isolated bits, "
          f"{len(expected)} clamped bits in the RTL, {len(domains)} domains")
    for line in failures[:30]:
        print(f"  FAIL {line}")
    if len(failures) > 30:
        print(f"  ... {len(failures) - 30} more")
    if failures:
        print(f"FAIL upf check: {len(failures)} failed, {len(passes)} passed")
        return 1
    print(f"PASS upf check: {len(passes)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
