#!/usr/bin/env python3
"""Count the 10 um windows of the die that the sign-off's DRC draws checked, over several run folders: each
window*.gds of a folder's drc/ is placed by the median centre of its layers' boxes short of the whole die, and
counted once on the die's grid of 10 um windows."""

import argparse
import math
import re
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


# macro sizes
def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:2] == ["END", name]:
                name = None
    if not sizes:
        sys.exit(f"no macro with a SIZE in {' '.join(map(str, lef_paths))}")
    return sizes


# die, core and macros of a DEF
def layout_of(def_path, sizes):
    units = None
    die = None
    rows = []
    macros = []
    statement = ""
    in_components = False
    with open(def_path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(word) for word in words[1:] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) >= 3 and words[0] == "-" and words[2] in sizes:
                macros.append(macro_box(words, sizes, units, def_path))
        else:
            sys.exit(f"{def_path}: ends before END COMPONENTS")
    if units is None or die is None or len(die) != 4:
        sys.exit(f"{def_path}: no UNITS or no rectangular DIEAREA")
    if not rows:
        sys.exit(f"{def_path}: no ROW, so no core")
    if not macros:
        sys.exit(f"{def_path}: no component of the macros {' '.join(sorted(sizes))}")
    die = [value / units for value in die]
    return die, core_of(rows, units), macros


def macro_box(words, sizes, units, def_path):
    master = words[2]
    place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if not place or words[place[0] + 1] != "(":
        sys.exit(f"{def_path}: macro {words[1]} is not placed")
    at = place[0]
    x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
    width, height = sizes[master]
    if words[at + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return master, words[1].replace("\\", ""), (x, y, x + width, y + height)


def core_of(rows, units):
    xs, ys = [], []
    for words in rows:
        x, y = float(words[3]) / units, float(words[4]) / units
        count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = float(words[at + 1]) / units, float(words[at + 2]) / units
        xs += [x, x + count_x * step_x]
        ys += [y, y + (count_y - 1) * step_y]
    # a row's height is the rows' pitch, since the DEF does not give the site's size and the rows abut
    heights = sorted(set(ys))
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
    return min(xs), min(ys), max(xs), max(ys) + pitch


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def what_lies(window, core, macros):
    area = (window[2] - window[0]) * (window[3] - window[1])
    names = [
        f"{master} {instance} ({100.0 * overlap(window, box) / area:.0f} %)"
        for master, instance, box in macros
        if overlap(window, box) > 0.0
    ]
    if names:
        return ", ".join(names)
    if overlap(window, core) == 0.0:
        return "die edge/margin"
    return "standard cells"


def box_text(box):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*box)


def write_uncovered(path, runs, grid, covered, die, core, macros):
    columns, rows = grid
    lines = [
        f"# made by scripts/drc_windows.py --uncovered from {' '.join(runs)}",
        f"{'window':8} {'x um':>16} {'y um':>16}  what lies there (macro's share of the window)",
    ]
    count = 0
    for row in range(rows):
        for column in range(columns):
            if (column, row) in covered:
                continue
            x0, y0 = column * WINDOW_UM, row * WINDOW_UM
            x1, y1 = min(x0 + WINDOW_UM, die[2]), min(y0 + WINDOW_UM, die[3])
            lies = what_lies((x0, y0, x1, y1), core, macros)
            lines.append(f"{column:>3},{row:<4} {x0:>7.3f}-{x1:<8.3f} {y0:>7.3f}-{y1:<8.3f}  {lies}")
            count += 1
    Path(path).write_text("\n".join(lines) + "\n")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with a drc/ folder")
    parser.add_argument("--uncovered", help="file for the windows that no folder checked")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, for --uncovered")
    parser.add_argument("--lef", action="append", default=[], help="a macro's LEF file, for --uncovered")
    arguments = parser.parse_args()
    if arguments.uncovered and not (arguments.def_path and arguments.lef):
        parser.error("--uncovered needs --def and --lef")

    # layout first, so a bad DEF fails before the windows are read
    if arguments.uncovered:
        die, core, macros = layout_of(arguments.def_path, macro_sizes(arguments.lef))

    covered = set()
    grid = None
    window_die = None
    for run in arguments.runs:
        files = sorted((Path(run) / "drc").glob("window*.gds"))
        if not files:
            sys.exit(f"{run}: no DRC windows")
        windows = set()
        for path in files:
            cell, die_box, dbu = window_of(path)
            windows.add(cell)
            grid = (math.ceil(die_box.width() * dbu / WINDOW_UM), math.ceil(die_box.height() * dbu / WINDOW_UM))
            window_die = [die_box.left * dbu, die_box.bottom * dbu, die_box.right * dbu, die_box.top * dbu]
        if len(windows) != len(files):
            sys.exit(f"{run}: {len(files)} windows fall on {len(windows)} places of the grid")
        new = len(windows - covered)
        covered |= windows
        print(f"{run}: {len(files)} windows, {new} not in an earlier folder")
    total = grid[0] * grid[1]
    print(f"together: {len(covered)} of the die's {total} windows ({grid[0]} x {grid[1]}), {100.0 * len(covered) / total:.0f} %")

    if arguments.uncovered:
        if any(abs(a - b) > 0.001 for a, b in zip(die, window_die)):
            sys.exit(f"the DEF's die {box_text(die)} um is not the windows' die {box_text(window_die)} um")
        count = write_uncovered(arguments.uncovered, arguments.runs, grid, covered, die, core, macros)
        print(f"{count} windows not covered, by location in {arguments.uncovered}")


if __name__ == "__main__":
    main()
