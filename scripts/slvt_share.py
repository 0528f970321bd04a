#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

import liberty
import netlist

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^(fakeram|wcse_)")


def find_limit(level, limits_dir, specification):
    # A locked limit wins over the specification's figure.
    limits = Path(limits_dir) / f"{level}.limits.toml"
    if limits.is_file():
        def search(table, path):
            for key, value in table.items():
                if isinstance(value, dict):
                    found = search(value, f"{path}{key}.")
                    if found:
                        return found
                elif "slvt" in key.lower() and isinstance(value, (int, float)):
                    return value, f"{limits}: {path}{key}"
            return None
        found = search(tomllib.loads(limits.read_text()), "")
        if found:
            return found
    if Path(specification).is_file():
        match = re.search(r"SLVT cells make up at most (\d+(?:\.\d+)?)%\s+of the cells", Path(specification).read_text())
        if match:
            return float(match.group(1)), "specification, Corners and margins"
    return None, None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level.")
    parser.add_argument("pairs", nargs="+", help="LEVEL NETLIST [LEVEL NETLIST ...]; a netlist is a .v or a DEF")
    parser.add_argument("--limits", default="signoff", help="folder of the locked limits")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--liberty", nargs="*")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        parser.error("give LEVEL NETLIST pairs")

    try:
        library = liberty.read(args.liberty or liberty.corner_files())
    except OSError as error:
        print(f"FAIL slvt share: cannot run: {error}")
        return 2

    failed = False
    print(f"{'level':14s} {'cells':>8s} {'SLVT':>7s} {'share':>7s} {'area um2':>10s} {'SLVT um2':>9s} {'share':>7s} "
          f"{'limit':>6s}  netlist")
    for level, path in zip(args.pairs[0::2], args.pairs[1::2]):
        try:
            cells = netlist.cell_types(path, level)
        except (OSError, netlist.NetlistError) as error:
            print(f"FAIL {level}: cannot run: {error}")
            failed = True
            continue
        count = slvt = 0
        area = slvt_area = 0.0
        skipped = {"physical": 0, "macro": 0}
        unknown = set()
        for cell in cells.values():
            info = library.get(cell)
            if MACRO.match(cell):
                skipped["macro"] += 1
            elif info is None and PHYSICAL.match(cell):
                skipped["physical"] += 1
            elif info is None or info.threshold is None or info.area is None:
                unknown.add(cell)
            else:
                count += 1
                area += info.area
                if info.threshold == "SLVT":
                    slvt += 1
                    slvt_area += info.area
        if unknown or not count:
            reason = f"cells without a Liberty view: {', '.join(sorted(unknown)[:5])}" if unknown else "no standard cells"
            print(f"FAIL {level}: cannot run: {reason}")
            failed = True
            continue
        share = 100.0 * slvt / count
        area_share = 100.0 * slvt_area / area
        limit, source = find_limit(level, args.limits, args.specification)
        limit_text = f"{limit:g}%" if limit is not None else "none"
        print(f"{level:14s} {count:8d} {slvt:7d} {share:6.1f}% {area:10.1f} {slvt_area:9.1f} {area_share:6.1f}% "
              f"{limit_text:>6s}  {path}")
        print(f"{'':14s} not counted: {skipped['physical']} fill and tap cells, {skipped['macro']} macros")
        if limit is None:
            print(f"INFO {level}: no SLVT limit in {args.limits} or {args.specification}, share reported only")
        elif share > limit:
            print(f"FAIL {level}: SLVT share {share:.1f}% of cells over {limit:g}% ({source})")
            failed = True
        else:
            print(f"PASS {level}: SLVT share {share:.1f}% of cells, limit {limit:g}% ({source})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
