#!/usr/bin/env python3
"""Compare the layers of two GDS files that a metal-only ECO must leave unchanged."""

import argparse
import sys

import klayout.db as db

# Layers of the ASAP7 layer map (platforms/asap7/KLayout/asap7.lyp) that hold the base of the layout.
# Every datatype of these layer numbers is compared, so pins and labels are included.
BASE_LAYERS = [
    (1, "well", "below V1, drawn by the cells"),
    (2, "fin", "below V1, drawn by the cells"),
    (3, "substrate", "below V1, drawn by the cells"),
    (7, "gate", "below V1, drawn by the cells"),
    (10, "gate cut", "below V1, drawn by the cells"),
    (11, "active", "below V1, drawn by the cells"),
    (12, "n select", "below V1, drawn by the cells"),
    (13, "p select", "below V1, drawn by the cells"),
    (16, "LIG", "local interconnect on the gates, drawn by the cells"),
    (17, "LISD", "local interconnect on source and drain, drawn by the cells"),
    (18, "V0", "below V1, drawn by the cells"),
    (19, "M1", "the cells' own wiring and the rails; signal routing starts on M2"),
    (88, "SDT", "below V1, drawn by the cells"),
    (97, "SLVT", "threshold marker of the SLVT cells"),
    (98, "LVT", "threshold marker of the LVT cells"),
    (100, "boundary", "cell outlines, which move with any placement change"),
    (235, "die area", "the die outline, fixed by the floorplan"),
    (75, "V7", "power grid only, above the signal routing"),
    (80, "M8", "power grid only, above the signal routing"),
    (85, "V8", "power grid only, above the signal routing"),
    (90, "M9", "power grid only, above the signal routing"),
]
PURPOSES = {0: "", 2: " label", 251: " pin"}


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


def flat(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), db.Texts()
    return db.Region(top.begin_shapes_rec(index)), db.Texts(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--eco", required=True, help="GDS of the ECO layout")
    args = parser.parse_args()

    try:
        base, base_top = read(args.base)
        eco, eco_top = read(args.eco)
    except ValueError as error:
        print(f"FAIL  {error}")
        print("BASE LAYERS FAIL")
        return 1

    if base_top.name != eco_top.name or abs(base.dbu - eco.dbu) > 1e-12:
        print(f"FAIL  top cell: {base_top.name} ({base.dbu} um) in the base, {eco_top.name} ({eco.dbu} um) in the ECO")
        print("BASE LAYERS FAIL")
        return 1

    failed = False
    present = {(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()}
    for number, name, reason in BASE_LAYERS:
        datatypes = sorted(datatype for layer, datatype in present if layer == number)
        shapes = 0
        for datatype in datatypes:
            base_region, base_texts = flat(base, base_top, number, datatype)
            eco_region, eco_texts = flat(eco, eco_top, number, datatype)
            base_count = base_region.count() + base_texts.count()
            eco_count = eco_region.count() + eco_texts.count()
            shapes += base_count + eco_count

            base_region.merged_semantics = True
            eco_region.merged_semantics = True
            difference = base_region ^ eco_region
            area = difference.area() * base.dbu * base.dbu
            labels = {(text.string, text.x, text.y) for text in base_texts.each()} \
                ^ {(text.string, text.x, text.y) for text in eco_texts.each()}
            verdict = "FAIL" if not difference.is_empty() or labels else "PASS"
            failed |= verdict == "FAIL"
            purpose = PURPOSES.get(datatype, f" datatype {datatype}")
            print(f"{verdict}  {number}/{datatype} {name}{purpose}: base {base_count} shapes, ECO {eco_count} shapes, "
                  f"XOR {area:.6f} um2, {len(labels)} labels apart")
        if shapes == 0:
            print(f"FAIL  {number} {name}: no shapes in either file ({reason})")
            failed = True

    print("BASE LAYERS FAIL" if failed else "BASE LAYERS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
