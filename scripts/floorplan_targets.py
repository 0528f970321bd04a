#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import liberty

FILL = re.compile(r"^(FILLER|DECAP)")
SLICE = re.compile(r"^wcse_slice_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sites = {}
    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append((site, int(x) / dbu, int(y) / dbu, int(count_x), int(count_y), int(step_x) / dbu, int(step_y) / dbu))
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS\b", text, re.M)
    if not start or not end:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for name, master, status, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            text[start.end():end.start()]):
        components.append((name.replace("\\", ""), master, status, int(x) / dbu, int(y) / dbu, orient))
    unplaced = len(re.findall(r"^\s*-\s+\S+\s+\S+\s*(?:\+\s+UNPLACED\s*)?;", text[start.end():end.start()], re.M))
    return rows, components, unplaced


def footprint(component, sizes):
    name, master, status, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def utilization(path, lefs, site_height, target, tolerance):
    rows, components, unplaced = read_def(path)
    sizes = lef_sizes(lefs)
    if not rows:
        raise ValueError(f"{path}: no rows")
    height = site_height
    x0 = min(row[1] for row in rows)
    y0 = min(row[2] for row in rows)
    x1 = max(row[1] + row[3] * row[5] for row in rows)
    y1 = max(row[2] + height for row in rows)
    core = (x1 - x0) * (y1 - y0)
    cells = macros = fill = 0.0
    counted = 0
    missing = set()
    for component in components:
        master = component[1]
        if master not in sizes:
            missing.add(master)
            continue
        width, depth = sizes[master]
        if FILL.match(master):
            fill += width * depth
        elif master.startswith("fakeram"):
            macros += width * depth
        else:
            cells += width * depth
            counted += 1
    if missing:
        raise ValueError(f"{path}: no LEF size for {', '.join(sorted(missing)[:5])}")
    if unplaced:
        raise ValueError(f"{path}: {unplaced} components are not placed")
    specification = 100.0 * (cells + macros) / core
    free = 100.0 * cells / (core - macros)
    ok = abs(specification - target) <= tolerance
    print(f"{path}: core {x1 - x0:.2f} x {y1 - y0:.2f} um ({core:.0f} um2), {counted} cells and taps {cells:.1f} um2, "
          f"SRAMs {macros:.0f} um2, fill {fill:.0f} um2 not counted")
    print(f"  utilization {specification:.1f}% = (cells and taps + SRAMs) / core, target {target:g}% +- {tolerance:g}")
    print(f"  cells and taps over the core less the SRAMs: {free:.1f}% (for reference)")
    return ok, specification


def channels(path, lefs, limit):
    rows, components, unplaced = read_def(path)
    sizes = lef_sizes(lefs)
    slices = {}
    for component in components:
        if SLICE.match(component[1]):
            if component[1] not in sizes:
                raise ValueError(f"{path}: no LEF for {component[1]}")
            slices[component[0]] = footprint(component, sizes)
    if len(slices) < 2:
        raise ValueError(f"{path}: {len(slices)} slice instances placed")

    def centre(box, axis):
        return (box[axis] + box[axis + 2]) / 2

    def facing(a, b, axis):
        return min(a[3 - axis], b[3 - axis]) - max(a[1 - axis], b[1 - axis]) > 0

    # Side by side (rows overlap) are channels, one above the other is the band.
    results = []
    names = sorted(slices)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = slices[first], slices[second]
            if facing(a, b, 0) and facing(a, b, 1):
                depth = min(min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))
                results.append(("overlap", first, second, -depth))
                continue
            for axis, kind in ((0, "channel"), (1, "band")):
                if not facing(a, b, axis):
                    continue
                low, high = sorted((a, b), key=lambda box: centre(box, axis))
                between = [name for name, box in slices.items() if name not in (first, second)
                           and facing(box, a, axis) and facing(box, b, axis)
                           and centre(low, axis) < centre(box, axis) < centre(high, axis)]
                if not between:
                    results.append((kind, first, second, high[axis] - low[axis + 2]))
    print(f"{path}: slices " + ", ".join(f"{n} ({box[0]:.3f}, {box[1]:.3f})-({box[2]:.3f}, {box[3]:.3f})"
                                         for n, box in sorted(slices.items())))
    ok = True
    for kind, first, second, gap in results:
        if gap < 0:
            ok = False
            print(f"  FAIL {first} overlaps {second} by {-gap:.3f} um")
        elif kind == "channel":
            good = gap <= limit
            ok &= good
            print(f"  {'PASS' if good else 'FAIL'} channel {first} to {second}: {gap:.3f} um, limit {limit:g} um")
        else:
            print(f"  INFO {first} to {second} across the band: {gap:.3f} um, not a channel")
    for lef in lefs:
        if Path(lef).stat().st_mtime > Path(path).stat().st_mtime:
            print(f"  NOTE {lef} is newer than {path}, so the slice outlines read here may not be "
                  f"those the top was laid out with")
    if not any(kind == "channel" for kind, *_ in results):
        print("  FAIL no two slices sit side by side")
        ok = False
    return ok


def main():
    parser = argparse.ArgumentParser(description="Slice utilization and the channels between slices at the top.")
    parser.add_argument("--slice", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"))
    parser.add_argument("--top", metavar="DEF", help="top DEF with the slices placed")
    parser.add_argument("--slice-lef", action="append", default=[], help="LEF of each slice view")
    parser.add_argument("--target", type=float, default=63.0, help="utilization target in percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="points either side of the target")
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel between slices in um")
    args = parser.parse_args()
    if not args.slice and not args.top:
        parser.error("give --slice or --top")

    lef_dir = liberty.platform_dir() / "lef"
    lefs = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [lef_dir / "fakeram7_64x256.lef", lef_dir / "fakeram7_256x34.lef"]
    failed = False
    for level, path in args.slice:
        try:
            ok, figure = utilization(path, lefs, 0.270, args.target, args.tolerance)
        except (OSError, ValueError) as error:
            print(f"FAIL {level} utilization: cannot run: {error}")
            failed = True
            continue
        print(f"{'PASS' if ok else 'FAIL'} {level} utilization: {figure:.1f}%")
        failed |= not ok
    if args.top:
        try:
            ok = channels(args.top, args.slice_lef, args.channel)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL channels: cannot run: {error}")
            ok = False
        print(f"{'PASS' if ok else 'FAIL'} channels between slices")
        failed |= not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
