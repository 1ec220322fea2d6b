#!/usr/bin/env python3
"""Count the windows of the die that the sign-off's DRC draws checked, over several run folders, and list the
windows that no draw checked with what lies there."""

import argparse
import hashlib
import json
import math
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
CHANNEL_UM = 30.0
WINDOWS_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows; --seed draws others")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# run folder
def draw_of(run):
    report_path = Path(run) / "report.json"
    if not report_path.is_file():
        sys.exit(f"{run}: no report.json")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["drc"]
        status, notes, inputs = check["status"], check["notes"], report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"{report_path}: no drc check with a status, notes and inputs ({error})")
    if status != "pass":
        sys.exit(f"{run}: drc is '{status}', not 'pass', so its windows are not counted")

    counts = []
    for note in notes:
        if "window" not in note:
            continue
        match = WINDOWS_NOTE.fullmatch(note)
        if not match:
            sys.exit(f"{report_path}: unparsed note on windows: {note}")
        counts.append((int(match.group(1)), int(match.group(2))))
    if len(counts) != 1:
        sys.exit(f"{report_path}: {len(counts)} notes on the deck's windows, not one")
    drawn, total = counts[0]

    files = sorted((Path(run) / "drc").glob("window*.gds"), key=lambda path: path.name)
    names = {path.stem for path in files}
    if not files:
        sys.exit(f"{run}: no DRC windows")
    if names != {f"window{index}" for index in range(drawn)}:
        sys.exit(f"{run}: the report names {drawn} windows, the drc folder holds {len(files)} window GDS files")
    return {
        "run": str(run),
        "name": Path(run).name,
        "report_sum": sha256(report_path),
        "inputs": inputs,
        "total": total,
        "files": files,
    }


# window box
def window_box(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    if top is None or top.child_cells():
        sys.exit(f"{path}: not one flat cell")
    left = bottom = right = upper = None
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            left = box.right if left is None else min(left, box.right)
            bottom = box.top if bottom is None else min(bottom, box.top)
            right = box.left if right is None else max(right, box.left)
            upper = box.bottom if upper is None else max(upper, box.bottom)
    if left is None:
        sys.exit(f"{path}: no shapes")
    return layout.dbu, (left, bottom, right, upper)


def cached_boxes(draw, cache):
    if not cache:
        return None
    path = Path(cache) / f"{draw['name']}.boxes"
    if not path.is_file():
        return None
    lines = path.read_text().split("\n")
    if lines[0] != f"report {draw['report_sum']}":
        return None
    stamps = {path.stem: file_stamp(path) for path in draw["files"]}
    boxes = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) == 7 and stamps.get(words[0]) == words[1]:
            boxes[words[0]] = (float(words[2]), tuple(int(word) for word in words[3:]))
    return boxes if set(boxes) == set(stamps) else None


def file_stamp(path):
    status = path.stat()
    return f"{status.st_size}:{status.st_mtime_ns}"


def write_cache(draw, boxes, cache):
    Path(cache).mkdir(parents=True, exist_ok=True)
    lines = [f"report {draw['report_sum']}"]
    stamps = {path.stem: file_stamp(path) for path in draw["files"]}
    lines += [f"{name} {stamps[name]} {dbu} {' '.join(map(str, box))}" for name, (dbu, box) in sorted(boxes.items())]
    (Path(cache) / f"{draw['name']}.boxes").write_text("\n".join(lines) + "\n")


def read_boxes(draws, cache, jobs):
    pending = []
    for draw in draws:
        draw["boxes"] = cached_boxes(draw, cache)
        if draw["boxes"] is None:
            pending += [(draw, path) for path in draw["files"]]
    if pending:
        with ProcessPoolExecutor(max_workers=jobs) as pool:
            read = list(pool.map(window_box, [path for _, path in pending], chunksize=4))
        for draw in draws:
            if draw["boxes"] is None:
                draw["boxes"] = {}
        for (draw, path), value in zip(pending, read):
            draw["boxes"][path.stem] = value
        if cache:
            for draw in {id(draw): draw for draw, _ in pending}.values():
                write_cache(draw, draw["boxes"], cache)


# LEF masters
def masters_of(lef_paths):
    masters = {}
    for path in lef_paths:
        name = kind = size = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, kind, size = words[1], None, None
            elif name and words[:1] == ["CLASS"]:
                kind = " ".join(words[1:])
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                size = float(words[1]), float(words[3])
            elif name and words[:2] == ["END", name]:
                if size:
                    masters[name] = (kind, *size)
                name = None
    if not any(kind == "BLOCK" for kind, _, _ in masters.values()):
        sys.exit(f"no macro of CLASS BLOCK with a SIZE in {' '.join(map(str, lef_paths))}")
    return masters


# DEF die, core, macros and standard cells
def layout_of(def_path, masters):
    units = None
    die = None
    rows = []
    macros = []
    cells = []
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
                    if masters is None:
                        break
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                continue
            if words[2] not in masters:
                sys.exit(f"{def_path}: {words[1]} is a {words[2]}, which no LEF gives")
            kind, width, height = masters[words[2]]
            box = placed_box(words, width, height, units, def_path)
            if kind == "BLOCK":
                macros.append((words[2], words[1].replace("\\", ""), box))
            elif kind and kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
                cells.append(box)
        else:
            if masters is not None:
                sys.exit(f"{def_path}: ends before END COMPONENTS")
    if units is None or die is None or len(die) != 4:
        sys.exit(f"{def_path}: no UNITS or no rectangular DIEAREA")
    die = [value / units for value in die]
    if masters is None:
        return die, None, [], []
    if not rows:
        sys.exit(f"{def_path}: no ROW, so no core")
    if not macros:
        sys.exit(f"{def_path}: no component of a CLASS BLOCK macro")
    return die, core_of(rows, units), macros, cells


def placed_box(words, width, height, units, def_path):
    place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if not place or words[place[0] + 1] != "(":
        sys.exit(f"{def_path}: {words[1]} is not placed")
    at = place[0]
    x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
    if words[at + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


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


# the die's windows: the die split evenly into as many columns and rows as windows of WINDOW_UM need, as the
# window GDS of the draws lie (a die of 142.992 um holds 15 columns of 9.533 um)
def die_windows(die):
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-9)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-9)
    pitch_x, pitch_y = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    windows = {}
    for row in range(rows):
        for column in range(columns):
            x0, y0 = die[0] + column * pitch_x, die[1] + row * pitch_y
            x1 = die[2] if column == columns - 1 else x0 + pitch_x
            y1 = die[3] if row == rows - 1 else y0 + pitch_y
            windows[(column, row)] = (x0, y0, x1, y1)
    return windows


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def window_size(box):
    return box[2] - box[0], box[3] - box[1]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def box_text(box):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*box)


def place_box(where, box, die, windows):
    if box[0] >= box[2] or box[1] >= box[3]:
        sys.exit(f"{where}: its shapes give no box of a window, {box_text(box)} um")
    if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
        sys.exit(f"{where}: its box {box_text(box)} um lies outside the die {box_text(die)} um")
    # the box is the window and the margin that the GDS carries around it, so it holds one window all but whole
    shares = sorted(((overlap(box, window) / area(window), key) for key, window in windows.items()), reverse=True)
    if shares[0][0] < 0.9 or shares[1][0] >= shares[0][0]:
        sys.exit(f"{where}: its box {box_text(box)} um holds no one window of the die")
    return shares[0][1]


# what lies in a window
def what_lies(window, die, core, macros, cells):
    names = [
        f"{master} {instance} ({100.0 * overlap(window, box) / area(window):.0f} %)"
        for master, instance, box in macros
        if overlap(window, box) > 0.0
    ]
    sides = [
        side
        for side, on_edge in (
            ("south", window[1] <= die[1]),
            ("north", window[3] >= die[3]),
            ("west", window[0] <= die[0]),
            ("east", window[2] >= die[2]),
        )
        if on_edge
    ]
    if overlap(window, core) == 0.0:
        place = "margin"
    elif sides:
        place = "-".join(sides) + (" corner" if len(sides) > 1 else " edge")
    elif not names and channel(window, macros):
        place = "channel"
    elif names:
        place = "macro"
    else:
        place = "core"
    return f"{100.0 * cells / area(window):3.0f} %  {place:17} {', '.join(names)}".rstrip()


def channel(window, macros):
    boxes = [box for _, _, box in macros]
    for low, high in ((0, 2), (1, 3)):
        across = 1 - low
        facing = [box for box in boxes if box[across] < window[across + 2] and box[across + 2] > window[across]]
        before = [box[high] for box in facing if box[high] <= window[low]]
        after = [box[low] for box in facing if box[low] >= window[high]]
        if before and after and min(after) - max(before) <= CHANNEL_UM:
            return True
    return False


def cell_area(windows, cells):
    areas = dict.fromkeys(windows, 0.0)
    x0, y0, pitch_x, pitch_y = windows[(0, 0)][0], windows[(0, 0)][1], *window_size(windows[(0, 0)])
    for box in cells:
        for column in range(int((box[0] - x0) // pitch_x), int((box[2] - x0) // pitch_x) + 1):
            for row in range(int((box[1] - y0) // pitch_y), int((box[3] - y0) // pitch_y) + 1):
                if (column, row) in areas:
                    areas[(column, row)] += overlap(box, windows[(column, row)])
    return areas


def write_uncovered(path, runs, windows, covered, die, core, macros, cells):
    areas = cell_area(windows, cells)
    lines = [
        f"# made by scripts/drc_windows.py --uncovered from {' '.join(runs)}",
        f"# cells: standard cells other than fill, decaps and taps, as a share of the window; channel: between two"
        f" macros at most {CHANNEL_UM:.0f} um apart",
        f"{'window':8} {'x um':>16} {'y um':>16}  {'cells':>5}  {'place':17} macros (share of the window)",
    ]
    for (column, row), window in windows.items():
        if (column, row) in covered:
            continue
        lies = what_lies(window, die, core, macros, areas[(column, row)])
        x0, y0, x1, y1 = window
        lines.append(f"{column:>3},{row:<4} {x0:>7.3f}-{x1:<8.3f} {y0:>7.3f}-{y1:<8.3f}  {lies}")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(lines) - 3


# stopping rule
def stop_reason(rows, total, percent, stall):
    draws, fewer = stall
    needed = math.ceil(percent * total / 100.0 - 1e-9)
    name, _, covered = rows[-1]
    if covered >= needed:
        return f"stop after {name}: {covered} of {total} windows, at least {needed} ({percent:g} %)"
    last = [new for _, new, _ in rows[-draws:]]
    if len(rows) >= draws and all(new < fewer for new in last):
        return f"stop after {name}: the last {draws} draws added {', '.join(map(str, last))} windows, each fewer than {fewer}"
    return None


def go_on(rows, total, percent, stall):
    needed = math.ceil(percent * total / 100.0 - 1e-9)
    last = [new for _, new, _ in rows[-stall[0]:]]
    return (
        f"go on after {rows[-1][0]}: {rows[-1][2]} of {total} windows, short of {needed} ({percent:g} %),"
        f" and the last draws added {', '.join(map(str, last))}"
    )


def write_table(path, rows, total, verdict):
    lines = [f"{'seed':>8} {'new windows':>12} {'total':>6} {'percent':>8}"]
    for name, new, covered in rows:
        seed = name[4:] if re.fullmatch(r"seed\d+", name) else name
        lines.append(f"{seed:>8} {new:>12} {covered:>6} {100.0 * covered / total:>8.1f}")
    Path(path).write_text("\n".join(lines + [verdict]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders of --only drc, in the order of the draws")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF that the draws checked")
    parser.add_argument("--lef", action="append", default=[], help="a LEF of the macros or cells, for --uncovered")
    parser.add_argument("--uncovered", help="file for the windows that no draw checked")
    parser.add_argument("--cache", help="folder for the windows' boxes of each run folder, kept by report and GDS file")
    parser.add_argument("--jobs", type=int, default=1, help="processes that read the windows' GDS")
    parser.add_argument("--until", type=float, metavar="PERCENT", help="stop at this share of the die's windows")
    parser.add_argument("--stall", type=int, nargs=2, default=[5, 5], metavar=("DRAWS", "FEWER"),
                        help="or after DRAWS draws in a row that each added fewer than FEWER windows")
    parser.add_argument("--table", help="file for the table of new windows by draw, with --until")
    arguments = parser.parse_args()
    if arguments.uncovered and not arguments.lef:
        parser.error("--uncovered needs --lef")
    if arguments.table and arguments.until is None:
        parser.error("--table needs --until")

    # layout first, so a bad DEF fails before the windows are read
    masters = masters_of(arguments.lef) if arguments.uncovered else None
    die, core, macros, cells = layout_of(arguments.def_path, masters)
    windows = die_windows(die)
    def_sum = sha256(arguments.def_path)

    draws = [draw_of(run) for run in arguments.runs]
    for draw in draws:
        if draw["inputs"] != draws[0]["inputs"]:
            sys.exit(f"{draw['run']} checked other inputs than {draws[0]['run']}")
        if draw["total"] != len(windows):
            sys.exit(
                f"{draw['run']}: the report counts {draw['total']} windows on the die, a die of"
                f" {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um has {len(windows)} of at most {WINDOW_UM:g} um"
            )
    if def_sum not in draws[0]["inputs"].values():
        sys.exit(f"{arguments.def_path} is not the layout that the draws checked")
    read_boxes(draws, arguments.cache, arguments.jobs)

    covered = {}
    rows = []
    verdict = None
    for index, draw in enumerate(draws):
        drawn = {}
        for name, (dbu, box) in sorted(draw["boxes"].items()):
            box_um = tuple(value * dbu for value in box)
            key = place_box(f"{draw['run']}/drc/{name}.gds", box_um, die, windows)
            if key in drawn:
                sys.exit(f"{draw['run']}: {drawn[key][0]} and {name} both hold window {key[0]},{key[1]}")
            drawn[key] = (name, box)
            if key in covered and covered[key] != box:
                sys.exit(
                    f"{draw['run']}/drc/{name}.gds and {covered[key]} of an earlier draw hold window {key[0]},{key[1]}"
                    f" with other boxes"
                )
        new = [key for key in drawn if key not in covered]
        covered.update({key: box for key, (_, box) in drawn.items()})
        rows.append((draw["name"], len(new), len(covered)))
        print(
            f"{draw['run']}: {len(drawn)} windows, {len(new)} new, {len(covered)} of {len(windows)}"
            f" ({100.0 * len(covered) / len(windows):.1f} %)"
        )
        if arguments.until is not None:
            verdict = stop_reason(rows, len(windows), arguments.until, arguments.stall)
            if verdict:
                later = [draw["run"] for draw in draws[index + 1:]]
                if later:
                    print(f"not counted, after the stop: {' '.join(later)}")
                break
    print(f"together: {len(covered)} of the die's {len(windows)} windows, {100.0 * len(covered) / len(windows):.1f} %")

    if arguments.uncovered:
        runs = [draw["run"] for draw in draws[: len(rows)]]
        count = write_uncovered(arguments.uncovered, runs, windows, covered, die, core, macros, cells)
        print(f"{count} windows not covered, by location in {arguments.uncovered}")
    if arguments.until is not None:
        verdict = verdict or go_on(rows, len(windows), arguments.until, arguments.stall)
        print(verdict)
        if arguments.table:
            write_table(arguments.table, rows, len(windows), verdict)


if __name__ == "__main__":
    main()
