#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of its cells from the kit's GDS files."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not Path(path).is_file():
            sys.exit(f"stream: missing file {path}")

    # Routing, pins and labels from the DEF
    # The LEFs are given in full, because the technology file's own list is relative
    # to the flow's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF has no design {args.top}")

    # Cell layouts
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append((path, library))
    macros = lef_macros(args.lef)
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    replaced, empty, missing = 0, [], []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        cell.clear()
        source = next((library.cell(cell.name) for _, library in libraries if library.has_cell(cell.name)), None)
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif allow_empty and allow_empty.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"stream: {len(missing)} cells have no layout in the GDS files: {' '.join(sorted(missing)[:10])}")

    # One top cell
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            sys.exit(f"stream: the layout has a second top cell {cell.name}")

    layout.write(args.output)
    print(f"stream: {args.output}: {replaced} cells from the kit's GDS, {len(empty)} left empty "
          f"({' '.join(sorted(empty))}), database unit {layout.dbu:g} um")


if __name__ == "__main__":
    main()
