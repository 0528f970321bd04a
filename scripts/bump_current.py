#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path


def specification_figures(path):
    text = Path(path).read_text()
    text = re.sub(r"\s+", " ", text)
    bump = re.search(r"Each VDD_SW bump carries at most about (\d+(?:\.\d+)?) mA", text)
    power = re.search(r"a slice may draw about \d+ mA, about (\d+(?:\.\d+)?) mW", text)
    return (float(bump.group(1)) if bump else None, float(power.group(1)) if power else None)


def main():
    parser = argparse.ArgumentParser(description="Current per VDD_SW bump of each slice at peak power.")
    parser.add_argument("bumps", help="bumps.csv from scripts/bump_map.py")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--power-mw", type=float, help="slice power at peak (default: the specification's budget)")
    parser.add_argument("--limit-ma", type=float, help="current per bump (default: the specification's)")
    parser.add_argument("--volts", type=float, default=0.70, help="supply at which the power is given")
    parser.add_argument("--slices", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    args = parser.parse_args()

    try:
        limit, budget = specification_figures(args.specification)
        with open(args.bumps, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        print(f"FAIL bump current: cannot run: {error}")
        return 2
    limit = args.limit_ma if args.limit_ma is not None else limit
    power = args.power_mw if args.power_mw is not None else budget
    if limit is None or power is None:
        print(f"FAIL bump current: cannot run: no {'bump limit' if limit is None else 'slice power'} "
              f"in {args.specification}; give it as an argument")
        return 2
    if not rows or not {"net", "over"} <= set(rows[0]):
        print(f"FAIL bump current: cannot run: {args.bumps} has no net and over columns")
        return 2

    failed = False
    switched = Counter(row["over"] for row in rows if row["net"] == "VDD_SW")
    stray = sorted(row["bump"] for row in rows if row["net"] == "VDD_SW" and not row["over"].startswith("u_slice"))
    slices = sorted(set(args.slices) | {row["over"] for row in rows if row["over"].startswith("u_slice")})
    source = "argument" if args.power_mw is not None else "specification, Bumps and IR drop"
    print(f"slice power at peak {power:g} mW ({source}) at {args.volts:g} V, so {power / args.volts:.1f} mA per slice")
    print(f"{'slice':10s} {'VDD_SW bumps':>13s} {'mA per bump':>12s} {'limit':>7s}")
    for name in slices:
        count = switched.get(name, 0)
        current = power / args.volts / count if count else float("inf")
        good = current <= limit
        failed |= not good
        print(f"{name:10s} {count:13d} {current:12.2f} {limit:7g}  {'PASS' if good else 'FAIL'}")
    if stray:
        print(f"FAIL VDD_SW bumps outside the slices: {', '.join(stray)}")
        failed = True
    print(f"{'FAIL' if failed else 'PASS'} bump current: worst "
          f"{max(power / args.volts / switched[name] if switched[name] else float('inf') for name in slices):.2f} mA "
          f"per VDD_SW bump, limit {limit:g} mA")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
