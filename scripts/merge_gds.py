#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts, keeping every cell as an instance."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="prefix of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, so the LEF list is given here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # cell layouts replace the abstracts made from LEF
    filled = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"merge_gds: {path} has a database unit of {library.dbu}, the layout {layout.dbu}")
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or source.name == args.top or source.name in filled:
                continue
            target.clear()
            target.copy_tree(source)
            filled.add(source.name)

    # every library cell under the top must now have a layout
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    missing = []
    for index in top.called_cells():
        name = layout.cell(index).name
        if name not in macros or name in filled:
            continue
        if args.allow_empty and name.startswith(args.allow_empty):
            continue
        missing.append(name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, among them {', '.join(sorted(missing)[:10])}")

    # only the top and what it calls
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()
    # without the time of writing, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: {args.out} with {len(filled)} cell layouts")


if __name__ == "__main__":
    main()
