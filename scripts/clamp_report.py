#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

import liberty
import netlist

SLICE_MODULES = ("wcse_slice_w", "wcse_slice_s")


class Tracer:
    def __init__(self, design, kinds, library, enable, bypass):
        self.design = design
        self.kinds = kinds
        self.library = library
        self.enable = enable
        self.bypass = bypass
        self.enables = {}

    def kind(self, instance):
        return self.kinds.get(self.design.cells[instance])

    def single_input(self, instance):
        cell = self.library[self.design.cells[instance]]
        return self.design.pin_nets[instance].get(cell.inputs[0])

    def output(self, instance):
        cell = self.library[self.design.cells[instance]]
        return self.design.pin_nets[instance].get(cell.outputs[0])

    def driver(self, net):
        drivers = self.design.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        return drivers[0], None

    # Back from net through buffers and inverters to the first other driver
    def source(self, net):
        inversions = 0
        for _ in range(64):
            driver, error = self.driver(net)
            if error:
                return None, inversions, error
            instance, pin = driver
            if instance is None:
                return ("port", pin), inversions, None
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.single_input(instance)
                continue
            return ("cell", instance, pin), inversions, None
        return None, inversions, f"buffer chain from {net} does not end"

    def is_enable_flop(self, terminal):
        if terminal[0] != "cell":
            return False
        cell = self.library.get(self.design.cells[terminal[1]])
        return bool(cell and cell.sequential and self.enable.search(terminal[1]))

    def enable_of(self, net):
        if net in self.enables:
            return self.enables[net]
        terminal, inversions, error = self.source(net)
        if error:
            result = (None, error)
        elif self.is_enable_flop(terminal):
            result = (terminal[1], None)
        elif terminal[0] == "cell" and self.kinds.get(self.design.cells[terminal[1]]) != "sequential":
            result = self.override(terminal[1], inversions)
        else:
            what = terminal[1] if terminal[0] == "port" else f"{self.design.cells[terminal[1]]} {terminal[1]}"
            result = (None, f"enable comes from {what}, not from a clamp-enable flop")
        self.enables[net] = result
        return result

    def override(self, instance, inversions):
        # One gate may merge the test override into the enable, as the RTL's
        # clamp_pass = ~copy | scan_mode does. It must open the clamp when the
        # override is high and follow the flop when it is low.
        cell = self.library.get(self.design.cells[instance])
        if cell is None or len(cell.outputs) != 1 or len(cell.inputs) != 2:
            return None, f"enable comes from {self.design.cells[instance]} {instance}, not from a clamp-enable flop"
        flop = None
        roles = {}
        for pin in cell.inputs:
            terminal, parity, error = self.source(self.design.pin_nets[instance].get(pin))
            if error:
                return None, error
            if self.is_enable_flop(terminal):
                flop = terminal[1]
                roles[pin] = ("flop", parity)
            elif terminal[0] == "port" and terminal[1] == self.bypass:
                roles[pin] = ("bypass", parity)
            else:
                return None, f"enable gate {instance} has an input from {terminal[1]}"
        if sorted(role for role, _ in roles.values()) != ["bypass", "flop"]:
            return None, f"enable gate {instance} does not combine a clamp-enable flop with {self.bypass}"

        def enable_value(flop_value, bypass_value):
            values = {}
            for pin, (role, parity) in roles.items():
                value = flop_value if role == "flop" else bypass_value
                values[pin] = bool(value) != bool(parity % 2)
            return liberty.evaluate(cell.functions[cell.outputs[0]], values) != bool(inversions % 2)

        if not (enable_value(0, 1) and enable_value(1, 1)):
            return None, f"enable gate {instance} does not open the clamps with {self.bypass} high"
        if enable_value(0, 0) == enable_value(1, 0):
            return None, f"enable gate {instance} ignores the clamp-enable flop with {self.bypass} low"
        return flop, None

    def clamp(self, instance, data_pin):
        cell = self.library[self.design.cells[instance]]
        other = [pin for pin in cell.inputs if pin != data_pin][0]
        net = self.design.pin_nets[instance].get(other)
        if net is None:
            return None, f"clamp {instance} has no enable connection"
        return self.enable_of(net)

    # A clamp merged into a gate: with the override low, one value of a
    # clamp-enable flop on another input makes the output ignore data_pin.
    def blocked(self, instance, data_pin):
        cell = self.library.get(self.design.cells[instance])
        if cell is None or cell.sequential or len(cell.outputs) != 1 or len(cell.inputs) > 8:
            return False
        roles = {}
        for pin in cell.inputs:
            if pin == data_pin:
                continue
            terminal, parity, error = self.source(self.design.pin_nets[instance].get(pin))
            if error:
                roles[pin] = ("free", None, 0)
            elif self.is_enable_flop(terminal):
                roles[pin] = ("flop", terminal[1], parity % 2)
            elif terminal[0] == "port" and terminal[1] == self.bypass:
                roles[pin] = ("bypass", None, parity % 2)
            else:
                roles[pin] = ("free", None, 0)
        flops = sorted({name for role, name, _ in roles.values() if role == "flop"})
        free = [pin for pin, (role, _, _) in roles.items() if role == "free"]
        function = cell.functions[cell.outputs[0]]
        for flop in flops:
            for value in (False, True):
                others = [pin for pin, (role, name, _) in roles.items() if role == "flop" and name != flop]
                independent = True
                for bits in itertools.product((False, True), repeat=len(free) + len(others)):
                    values = dict(zip(free + others, bits))
                    for pin, (role, name, parity) in roles.items():
                        if role == "bypass":
                            values[pin] = bool(parity)
                        elif name == flop:
                            values[pin] = value != bool(parity)
                    low = liberty.evaluate(function, {**values, data_pin: False})
                    high = liberty.evaluate(function, {**values, data_pin: True})
                    if low != high:
                        independent = False
                        break
                if independent:
                    return True
        return False

    # Every path from net through buffers and inverters must end in a clamp.
    # Gives the enable flops, the errors, and whether each error is a merged clamp.
    def forward(self, net, first_gate=False):
        enables = set()
        errors = []
        merged = True
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.design.loads.get(net, []):
                if instance is None:
                    errors.append(f"reaches output port {pin} without a clamp")
                    merged = False
                    continue
                kind = self.kind(instance)
                cell = self.design.cells[instance]
                if kind in ("buffer", "inverter"):
                    if first_gate:
                        errors.append(f"{cell} {instance} ahead of the clamp")
                        merged = False
                    else:
                        pending.append(self.output(instance))
                    continue
                if kind == "and2":
                    flop, error = self.clamp(instance, pin)
                    if not error:
                        enables.add(flop)
                        continue
                if self.blocked(instance, pin):
                    errors.append(f"clamp merged into {cell} {instance}/{pin}")
                else:
                    errors.append(f"reaches {cell} {instance}/{pin} without a clamp")
                    merged = False
        return enables, errors, merged and bool(errors)


def main():
    parser = argparse.ArgumentParser(
        description="Clamp report: every slice output and switched-domain input of the top meets a clamp first.")
    parser.add_argument("netlist", help="gate netlist (.v) or DEF of the top")
    parser.add_argument("--top", default="wcse_top")
    parser.add_argument("--rtl", default="rtl", help="folder with the slice wrappers")
    parser.add_argument("--slices", default=r"^u_slice(\d+)$", help="slice instances, with the SIMD number")
    parser.add_argument("--ports", default=r"^rf(\d+)_rd_data\[\d+\]$",
                        help="switched-domain input ports, with the SIMD number")
    parser.add_argument("--enable", default=r"\bu_power\.clamp_enable", help="clamp-enable flop names")
    parser.add_argument("--bypass", default="scan_mode", help="port that may force the clamps open")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the flow's slow corner)")
    parser.add_argument("--show", type=int, default=20, help="failing bits to list")
    args = parser.parse_args()

    try:
        library = liberty.read(args.liberty or liberty.corner_files())
        directions = netlist.liberty_directions(library)
        slice_ports = {}
        for module in SLICE_MODULES:
            slice_ports[module] = netlist.rtl_ports(Path(args.rtl) / f"{module}.sv", module)
            directions[module] = {name: (direction, width is not None)
                                  for name, (direction, width) in slice_ports[module].items()}
        design = netlist.read(args.netlist, args.top, directions)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"FAIL clamp report: cannot run: {error}")
        return 2

    kinds = {name: ("sequential" if cell.sequential else liberty.kind(cell)) for name, cell in library.items()}
    tracer = Tracer(design, kinds, library, re.compile(args.enable), args.bypass)
    slice_pattern = re.compile(args.slices)
    port_pattern = re.compile(args.ports)

    # SLICE OUTPUTS AND SWITCHED INPUTS
    rows = defaultdict(lambda: {"bits": 0, "clamped": 0, "unloaded": 0, "merged": 0, "failed": 0,
                                "enables": set()})
    failures = []
    expected = {}
    slices = sorted((name for name in design.cells if slice_pattern.match(name)),
                    key=lambda name: int(slice_pattern.match(name).group(1)))
    for instance in slices:
        module = design.cells[instance]
        if module not in slice_ports:
            print(f"FAIL clamp report: {instance} is a {module}, not a slice view")
            return 2
        simd = slice_pattern.match(instance).group(1)
        expected[instance] = sum(width or 1 for direction, width in slice_ports[module].values()
                                 if direction == "output")
        expected[f"rf{simd}"] = slice_ports[module]["rf_rd_data"][1]
        for pin, net in sorted(design.pin_nets[instance].items()):
            if design.pins[instance][pin][0] != "output":
                continue
            row = rows[(instance, netlist.bus_base(pin))]
            row["bits"] += 1
            if not design.loads.get(net):
                row["unloaded"] += 1
                continue
            enables, errors, merged = tracer.forward(net)
            if errors:
                row["merged" if merged else "failed"] += 1
                failures.append(f"{instance}/{pin}: {'; '.join(errors)}")
            else:
                row["clamped"] += 1
                row["enables"] |= enables

    for port in sorted(design.ports):
        match = port_pattern.match(port)
        if not match or design.ports[port] != "input":
            continue
        row = rows[(f"rf{match.group(1)}", netlist.bus_base(port))]
        row["bits"] += 1
        net = design.net(port)
        if not design.loads.get(net):
            row["unloaded"] += 1
            continue
        enables, errors, merged = tracer.forward(net, first_gate=True)
        if errors:
            row["merged" if merged else "failed"] += 1
            failures.append(f"port {port}: {'; '.join(errors)}")
        else:
            row["clamped"] += 1
            row["enables"] |= enables

    # REPORT
    print(f"Clamp report of {args.netlist} ({design.name})")
    print(f"{'owner':10s} {'group':14s} {'bits':>6s} {'clamped':>8s} {'merged':>7s} {'failed':>7s} "
          f"{'unloaded':>9s} {'enables':>8s}")
    totals = defaultdict(int)
    owners = defaultdict(int)
    for (owner, group), row in sorted(rows.items()):
        print(f"{owner:10s} {group:14s} {row['bits']:6d} {row['clamped']:8d} {row['merged']:7d} "
              f"{row['failed']:7d} {row['unloaded']:9d} {len(row['enables']):8d}")
        owners[owner] += row["bits"]
        for key in ("bits", "clamped", "unloaded", "merged", "failed"):
            totals[key] += row[key]
    every_enable = set().union(*(row["enables"] for row in rows.values())) if rows else set()
    print(f"total: {totals['bits']} bits, {totals['clamped']} clamped by an AND gate, {totals['merged']} with the "
          f"clamp merged into logic, {totals['failed']} unclamped, {totals['unloaded']} unloaded; "
          f"{len(every_enable)} clamp-enable flops")
    print("A merged clamp still blocks the bit logically, but it is no discrete isolation cell, so it fails.")

    problems = list(failures)
    if not slices:
        problems.append(f"no slice instance matches {args.slices}")
    for owner, count in expected.items():
        if owners.get(owner, 0) != count:
            problems.append(f"{owner}: {owners.get(owner, 0)} bits in the netlist, {count} in the RTL")
    if totals["unloaded"]:
        problems.append(f"{totals['unloaded']} bits have no load, so their clamps cannot be shown")
    for line in problems[:args.show]:
        print(f"  {line}")
    if len(problems) > args.show:
        print(f"  ... {len(problems) - args.show} more")
    if problems:
        print(f"FAIL clamp report: {totals['failed']} unclamped bits, {totals['merged']} merged clamps, "
              f"{len(problems)} problems")
        return 1
    print(f"PASS clamp report: {totals['clamped']} bits clamped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
