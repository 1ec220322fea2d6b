#!/usr/bin/env python3
"""Count the 10 um windows of the die that the sign-off's DRC draws checked, over several run folders: each
window*.gds of a folder's drc/ is placed by the median centre of its layers' boxes short of the whole die, and
counted once on the die's grid of 10 um windows."""

import argparse
import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path):
    layout = layout_read(path)
    top = layout.top_cell()
    die = top.bbox()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty() or box.width() * box.height() * 4 > die.width() * die.height():
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        sys.exit(f"{path}: no layer box inside the die")
    # the median centre of the layers' boxes: a few layers (straps, long wires) reach beyond the window
    x = sorted(xs)[len(xs) // 2] * layout.dbu
    y = sorted(ys)[len(ys) // 2] * layout.dbu
    return (int(x // WINDOW_UM), int(y // WINDOW_UM)), die, layout.dbu


def layout_read(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with a drc/ folder")
    arguments = parser.parse_args()
    covered = set()
    grid = None
    for run in arguments.runs:
        files = sorted((Path(run) / "drc").glob("window*.gds"))
        if not files:
            sys.exit(f"{run}: no DRC windows")
        windows = set()
        for path in files:
            cell, die, dbu = window_of(path)
            windows.add(cell)
            grid = (math.ceil(die.width() * dbu / WINDOW_UM), math.ceil(die.height() * dbu / WINDOW_UM))
        if len(windows) != len(files):
            sys.exit(f"{run}: {len(files)} windows fall on {len(windows)} places of the grid")
        new = len(windows - covered)
        covered |= windows
        print(f"{run}: {len(files)} windows, {new} not in an earlier folder")
    total = grid[0] * grid[1]
    print(f"together: {len(covered)} of the die's {total} windows ({grid[0]} x {grid[1]}), {100.0 * len(covered) / total:.0f} %")


if __name__ == "__main__":
    main()
