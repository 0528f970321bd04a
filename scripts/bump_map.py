#!/usr/bin/env python3
import argparse
import math
import csv
import re
import sys
from pathlib import Path

SLICE_MASTERS = ("wcse_slice_w", "wcse_slice_s")
SOURCE_LAYER = "M9"


def parse_def(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    die = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    slices = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        if master in SLICE_MASTERS:
            slices[name] = (master, int(x) / dbu, int(y) / dbu, orient)

    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*-\s+", special)[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+" + SOURCE_LAYER + r"\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            half = int(width) / dbu / 2
            low, high = sorted((int(y0) / dbu, int(y1) / dbu))
            straps.setdefault(net, []).append((int(x0) / dbu, half, low, high))
    return die, slices, straps


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def inside_polygon(x, y, polygon):
    inside = False
    count = len(polygon)
    for index in range(count):
        x0, y0 = polygon[index]
        x1, y1 = polygon[(index + 1) % count]
        if (y0 > y) != (y1 > y):
            cross = x0 + (y - y0) * (x1 - x0) / (y1 - y0)
            if x < cross:
                inside = not inside
    return inside


def box_inside_polygon(box, polygon):
    x0, y0, x1, y1 = box
    steps = 8
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = x0 + (x1 - x0) * i / steps
            y = y0 + (y1 - y0) * j / steps
            nudged_x = min(max(x, x0 + 1e-6), x1 - 1e-6)
            nudged_y = min(max(y, y0 + 1e-6), y1 - 1e-6)
            if not inside_polygon(nudged_x, nudged_y, polygon):
                return False
    return True


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def sites_along(low, high, offset, pitch, inset):
    first = math.ceil((low + inset - offset) / pitch)
    last = math.floor((high - inset - offset) / pitch)
    if last < first:
        return 0, 0.0
    room = min(offset + first * pitch - (low + inset), (high - inset) - (offset + last * pitch))
    return last - first + 1, room


def strap_points(net_straps, pad, cy, half, reach):
    """Feed points on the straps that lie wholly under the pad, each a pin's reach inside the strap's ends."""
    points = []
    for x, strap_half, low, high in net_straps:
        if pad[0] <= x - strap_half and x + strap_half <= pad[2]:
            for dy in (-half * 0.75, 0.0, half * 0.75):
                if low + reach <= cy + dy <= high - reach:
                    points.append((x, cy + dy))
    return points


def axis_offsets(slice_areas, pitch, inset, per_side, axis):
    """Offsets along one axis that give every slice per_side sites or more, centres inset or
    more inside it, each offset with its room beyond that to the nearest slice edge."""
    offsets = []
    for step in range(int(pitch * 10)):
        offset = step / 10.0
        counts = [sites_along(area[axis], area[axis + 2], offset, pitch, inset) for area in slice_areas]
        if all(count >= per_side for count, _ in counts):
            offsets.append((offset, min(spare for _, spare in counts)))
    if not offsets:
        sys.exit(f"bump_map: no {pitch:g} um grid gives every slice {per_side} sites along {'xy'[axis]}")
    return offsets


def grid_sites(origin, die, slice_areas, pitch, half, inset):
    """Sites whose pad lies inside the outline and over one slice or none: (i, j, x, y, owner)."""
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    sites = []
    i = int((min(xs) - origin[0]) // pitch)
    while origin[0] + i * pitch <= max(xs):
        j = int((min(ys) - origin[1]) // pitch)
        while origin[1] + j * pitch <= max(ys):
            cx = origin[0] + i * pitch
            cy = origin[1] + j * pitch
            pad = (cx - half, cy - half, cx + half, cy + half)
            j += 1
            if not box_inside_polygon(pad, die):
                continue
            centre = (cx - inset, cy - inset, cx + inset, cy + inset)
            owner = [name for name, area in slice_areas.items() if contains(area, centre)]
            if not owner and any(overlaps(area, pad) for area in slice_areas.values()):
                continue
            sites.append((i, j, cx, cy, owner[0] if owner else None))
        i += 1
    return sites


def choose_origin(die, slice_areas, pitch, half, inset, per_side):
    """Grid offset that gives every slice per_side sites or more along both axes, centres
    inset or more inside it. Along each axis in turn, among the offsets that keep at least
    half the room of the roomiest one, the one that puts the most pads on the outline wins,
    then the one with the most room: a column that the notch edge would cut by a fraction of
    a micron is so taken in."""
    choices = []
    for axis in (0, 1):
        offsets = axis_offsets(list(slice_areas.values()), pitch, inset, per_side, axis)
        most = max(room for _, room in offsets)
        choices.append([item for item in offsets if item[1] >= most / 2])
    origin = [max(choice, key=lambda item: item[1])[0] for choice in choices]
    for axis in (0, 1):
        def rank(item):
            trial = list(origin)
            trial[axis] = item[0]
            return (len(grid_sites(trial, die, slice_areas, pitch, half, inset)), item[1])
        origin[axis] = max(choices[axis], key=rank)[0]
    return tuple(origin)


def main():
    parser = argparse.ArgumentParser(
        description="Bump map of wcse_top on a 50 um grid aligned to the slices, with the sign-off sources.")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF with the power grid")
    parser.add_argument("--lef", action="append", required=True, help="LEF of each slice view")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0, help="pad width in um")
    parser.add_argument("--sites", type=int, default=4, help="least sites along each side of a slice")
    parser.add_argument("--inset", type=float, default=2.0, help="least distance of a site centre inside its slice")
    parser.add_argument("--volts", type=float, default=0.63, help="supply at the timing corner")
    parser.add_argument("--switched", type=int, default=9, help="least VDD_SW sites over each slice")
    parser.add_argument("--pin-reach", type=float, default=1.0,
                        help="half length of the supply pin drawn at each point, kept inside the strap")
    args = parser.parse_args()

    die, slices, straps = parse_def(args.def_file)
    sizes = lef_sizes(args.lef)
    if len(slices) != 4:
        sys.exit(f"bump_map: expected 4 slices in {args.def_file}, found {sorted(slices)}")
    for net in ("VDD", "VDD_SW", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_map: no {SOURCE_LAYER} straps of {net} in {args.def_file}")

    slice_areas = {}
    for name, (master, x, y, orient) in slices.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        slice_areas[name] = (x, y, x + width, y + height)

    half = args.pad / 2
    origin = choose_origin(die, slice_areas, args.pitch, half, args.inset, args.sites)

    bumps = []
    for i, j, cx, cy, owner in grid_sites(origin, die, slice_areas, args.pitch, half, args.inset):
        pad = (cx - half, cy - half, cx + half, cy + half)
        parity = (i + j) % 2
        if owner:
            net = "VDD_SW" if parity else "VSS"
        else:
            net = "VDD" if parity else "VSS"
        points = strap_points(straps[net], pad, cy, half, args.pin_reach)
        if not points:
            sys.exit(f"bump_map: no {SOURCE_LAYER} strap of {net} lies under the pad at ({cx:.2f}, {cy:.2f})")
        bumps.append({"net": net, "x": cx, "y": cy, "region": owner or "top", "points": points})

    for name in slice_areas:
        owned = sum(1 for bump in bumps if bump["region"] == name)
        if owned < args.sites * args.sites:
            sys.exit(f"bump_map: {name} holds {owned} bumps, fewer than {args.sites} x {args.sites}")

    # Sites beyond the checkerboard's share go to VDD_SW, nearest the slice's centre first.
    for name, area in slice_areas.items():
        centre_x = (area[0] + area[2]) / 2
        centre_y = (area[1] + area[3]) / 2
        grounds = sorted((bump for bump in bumps if bump["region"] == name and bump["net"] == "VSS"),
                         key=lambda bump: (bump["x"] - centre_x) ** 2 + (bump["y"] - centre_y) ** 2)
        while sum(1 for bump in bumps if bump["region"] == name and bump["net"] == "VDD_SW") < args.switched:
            for bump in grounds:
                pad = (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)
                points = strap_points(straps["VDD_SW"], pad, bump["y"], half, args.pin_reach)
                if points:
                    bump.update(net="VDD_SW", points=points)
                    grounds.remove(bump)
                    break
            else:
                sys.exit(f"bump_map: {name} has no VSS site with a VDD_SW strap under its pad to give VDD_SW")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "bumps.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bump", "net", "x_um", "y_um", "pad_um", "over", "strap_points"])
        for index, bump in enumerate(bumps):
            writer.writerow([f"B{index:03d}", bump["net"], f"{bump['x']:.3f}", f"{bump['y']:.3f}",
                             f"{args.pad:g}", bump["region"], len(bump["points"])])

    lines = ["# Generated by scripts/bump_map.py from the floorplan DEF.",
             f"# {len(bumps)} bumps at {args.pitch:g} um, grid origin ({origin[0]:.1f}, {origin[1]:.1f}) um,"
             f" each fed at points on the {SOURCE_LAYER} straps under its {args.pad:g} um pad."]
    for net in ("VDD", "VDD_SW", "VSS"):
        points = [p for bump in bumps if bump["net"] == net for p in bump["points"]]
        body = ", ".join(f'["{SOURCE_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
        volts = 0.0 if net == "VSS" else args.volts
        with open(out / f"{net}.vsrc", "w") as handle:
            for x, y in points:
                handle.write(f"{x:.3f}, {y:.3f}, 1.0, {volts}\n")
    (out / "power_sources.toml").write_text("\n".join(lines) + "\n")

    print(f"bump grid origin ({origin[0]:.1f}, {origin[1]:.1f}) um, pitch {args.pitch:g} um, pad {args.pad:g} um")
    for net in ("VDD", "VDD_SW", "VSS"):
        count = sum(1 for bump in bumps if bump["net"] == net)
        points = sum(len(bump["points"]) for bump in bumps if bump["net"] == net)
        print(f"{net:7s} {count:4d} bumps {points:5d} source points")
    for name in sorted(slice_areas):
        owned = [bump["net"] for bump in bumps if bump["region"] == name]
        print(f"{name}: {owned.count('VDD_SW')} VDD_SW, {owned.count('VSS')} VSS")


if __name__ == "__main__":
    main()
