#!/usr/bin/env python3
"""Record which layers of an ECO's GDS differ from the base's, by an XOR of every layer and datatype."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise ValueError(f"cannot read {path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_names(path):
    names = {}
    text = Path(path).read_text()
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"no layer names in {path}")
    return names


def mask_name(names, layer):
    for (number, _), name in sorted(names.items()):
        if number == layer:
            words = name.split()
            return " ".join(words[:-1]) if len(words) > 1 and words[-1].lower() in PURPOSES else name
    return f"layer {layer}"


# metals and vias in the order of the stack, other layers after them
def stack_order(mask):
    found = re.fullmatch(r"([MV])(\d+)", mask)
    return (0, 2 * int(found.group(2)) + (found.group(1) == "V")) if found else (1, mask)


def count(layout, top, index, flags):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = flags
    total = 0
    while not shapes.at_end():
        total += 1
        shapes.next()
    return total


def labels(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    found = set()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


class Area(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# XOR area in tiles on several threads, each tile counting the area inside its own box
def xor_area(base, base_top, base_index, eco, eco_top, eco_index, threads):
    processor = db.TilingProcessor()
    processor.input("base", base, base_top.cell_index(), base_index)
    processor.input("eco", eco, eco_top.cell_index(), eco_index)
    processor.dbu = base.dbu
    processor.frame = base_top.dbbox() + eco_top.dbbox()
    processor.tile_size(40.0, 40.0)
    processor.threads = threads
    area = Area()
    processor.output("area", area)
    processor.queue("_output(area, (base ^ eco).area(_tile.bbox))")
    processor.execute("eco masks")
    return area.total * base.dbu * base.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--eco", required=True, help="GDS of the ECO layout")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit, for the layer names")
    parser.add_argument("--out", help="the record, written only when both files were compared")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        names = layer_names(args.layers)
        base, base_top = read(args.base)
        eco, eco_top = read(args.eco)
        if base_top.name != eco_top.name or abs(base.dbu - eco.dbu) > 1e-12:
            raise ValueError(f"top cell {base_top.name} ({base.dbu} um) in the base, {eco_top.name} ({eco.dbu} um) in the ECO")
    except (OSError, ValueError) as error:
        print(f"MASKS FAIL: {error}")
        return 1

    lines = [f"base {args.base}", f"ECO  {args.eco}"]
    print("\n".join(lines), flush=True)
    present = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})
    changed_masks, changed_labels = [], []
    for layer, datatype in present:
        base_index = base.layer(layer, datatype)
        eco_index = eco.layer(layer, datatype)
        base_count = count(base, base_top, base_index, db.Shapes.SAll)
        eco_count = count(eco, eco_top, eco_index, db.Shapes.SAll)
        area = xor_area(base, base_top, base_index, eco, eco_top, eco_index, args.threads)
        apart = labels(base, base_top, base_index) ^ labels(eco, eco_top, eco_index)
        mask = mask_name(names, layer)
        name = names.get((layer, datatype), f"{mask} datatype {datatype}")
        if area > 0 and mask not in changed_masks:
            changed_masks.append(mask)
        if apart and name not in changed_labels:
            changed_labels.append(name)
        verdict = "changed" if area > 0 or apart else "same   "
        line = (f"{verdict}  {layer}/{datatype} {name}: base {base_count} shapes, ECO {eco_count} shapes, "
                f"XOR {area:.6f} um2, {len(apart)} labels apart")
        lines.append(line)
        print(line, flush=True)

    changed_masks.sort(key=stack_order)
    summary = [f"changed masks: {' '.join(changed_masks) if changed_masks else 'none'}",
               f"changed labels: {', '.join(changed_labels) if changed_labels else 'none'}",
               f"MASKS DONE: {len(present)} layers and datatypes compared, {len(changed_masks)} masks changed"]
    print("\n".join(summary))
    if args.out:
        partial = Path(args.out + ".partial")
        partial.write_text("\n".join(lines + summary) + "\n")
        partial.replace(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
