"""Stream a routed DEF to GDS, with the cells and blocks as instances of their own layouts."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or block, beside the platform's")
    parser.add_argument("--gds", action="append", default=[], help="layout of a block, read after the platform's cells")
    parser.add_argument("--allow-empty", default=r"fakeram7_.*", help="macros that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform).resolve()
    lef_files = [platform / "lef/asap7_tech_1x_201209.lef"]
    lef_files += [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lef_files += [platform / f"lef/{ram}.lef" for ram in ("fakeram7_64x256", "fakeram7_256x34")]
    lef_files += [Path(path).resolve() for path in args.lef]
    gds_files = [platform / f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
    gds_files += [Path(path).resolve() for path in args.gds]

    # LAYER MAP AND LEF FILES
    # The layer map comes from the platform's technology file. Its LEF paths
    # count from the folder of the DEF, so they are given here in full, and no
    # LEF beside the DEF (such as the block's own abstract) is read.
    technology = db.Technology()
    technology.load(str(platform / "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(path) for path in lef_files]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF has no cell {args.top}")

    # CELLS FROM THEIR OWN LAYOUTS
    # The DEF reader draws the cells from their LEF views. Those are emptied and
    # made ghost cells, which the layouts read next fill in by name; a cell that
    # is already drawn is not read twice, so a block's copies of the standard
    # cells do not double them.
    masters = macro_names(lef_files) - {args.top}
    placed = set()
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
            cell.ghost_cell = True
            placed.add(cell.name)
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in gds_files:
        layout.read(str(path), merge)
        print(f"read {path}")

    allowed = re.compile(args.allow_empty)
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if not cell.is_ghost_cell():
            continue
        if allowed.fullmatch(name):
            cell.ghost_cell = False
            print(f"no layout for {name}, written as an empty cell")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # Only the top cell and what it holds are written
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.add_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"wrote {args.out}: {len(placed)} masters, {top.hierarchy_levels()} levels")


if __name__ == "__main__":
    main()
