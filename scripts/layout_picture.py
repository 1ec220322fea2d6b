#!/usr/bin/env python3
"""Draw a GDS as a small PNG for the README."""

import argparse

import klayout.db as db
import klayout.lay as lay


# signal layers and colours of the picture; M1, the cells' insides and the supply mesh on M8 and M9 are
# left out
LAYERS = [
    ("20/0@1", 0x7fb2e5, 2),
    ("30/0@1", 0x5fbf5f, 2),
    ("40/0@1", 0xe5a04c, 2),
    ("50/0@1", 0xa66fd9, 2),
    ("60/0@1", 0xd95f5f, 2),
    ("70/0@1", 0xc8b400, 2),
    ("235/0@1", 0x000000, 1),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.clear_layers()
    for source, color, pattern in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
