"""Congestion by routing layer at global route, from the router's guides, as a table and a heat map."""

import argparse
import bisect
import re
import struct
import sys
import zlib

import numpy as np


class InputError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("signal_layers", "layer_adjustment"):
        if name not in settings:
            raise InputError(f"{path}: no {name}")
    return settings


def read_grid(path):
    grid = {"layers": {}, "tracks": {}, "obstructions": [], "macros": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            try:
                key = fields[0] if fields else ""
                if key == "database" and len(fields) == 2:
                    grid["database"] = fields[1]
                elif key == "dbu" and len(fields) == 2:
                    grid["dbu"] = int(fields[1])
                elif key == "die" and len(fields) == 5:
                    grid["die"] = [int(value) for value in fields[1:]]
                elif key in ("gcell_x", "gcell_y") and len(fields) > 2:
                    grid[key] = np.array([int(value) for value in fields[1:]])
                elif key == "layer" and len(fields) == 5 and fields[2] in ("HORIZONTAL", "VERTICAL"):
                    grid["layers"][fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
                elif key == "tracks" and len(fields) > 2 and fields[1] in grid["layers"]:
                    grid["tracks"][fields[1]] = np.array(sorted(int(value) for value in fields[2:]))
                elif key == "obstruction" and len(fields) == 6 and fields[1] in grid["layers"]:
                    grid["obstructions"].append((fields[1], *[int(value) for value in fields[2:]]))
                elif key == "macro" and len(fields) == 6:
                    grid["macros"].append([int(value) for value in fields[2:]])
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path} line {number}: unparsed line: {line.strip()[:80]}")
    for key in ("database", "dbu", "die", "gcell_x", "gcell_y"):
        if key not in grid:
            raise InputError(f"{path}: no {key} line")
    return grid


def signal_layers(settings, grid):
    names = list(grid["layers"])
    first, _, last = settings["signal_layers"].partition("-")
    if first not in names or (last or first) not in names:
        raise InputError(f"signal layers {settings['signal_layers']} are not all routing layers of the grid")
    layers = names[names.index(first):names.index(last or first) + 1]
    for layer in layers:
        if layer not in grid["tracks"]:
            raise InputError(f"no tracks of {layer} in the grid")
    return layers


def gcell_index(lines, values):
    return np.searchsorted(lines, values, side="right") - 1


def read_guides(path, grid, layers):
    """Per layer, the runs of gcells that each net's guides cover along the layer's direction."""
    die = grid["die"]
    runs = {layer: [] for layer in layers}
    wrong_way = {layer: 0 for layer in layers}
    net = None
    state = "net"
    boxes = []

    column_lines, row_lines = grid["gcell_x"].tolist(), grid["gcell_y"].tolist()

    def close_net():
        covered = {}
        for layer, x0, y0, x1, y1 in boxes:
            columns = [bisect.bisect_right(column_lines, x) - 1 for x in (x0, x1 - 1)]
            rows = [bisect.bisect_right(row_lines, y) - 1 for y in (y0, y1 - 1)]
            if grid["layers"][layer][0] == "HORIZONTAL":
                along, across = columns, rows
            else:
                along, across = rows, columns

            # A guide one gcell long is a via or a pin's reach, and takes no track across the gcell.
            if along[0] == along[1]:
                if across[0] != across[1]:
                    wrong_way[layer] += 1
                continue
            for line in range(across[0], across[1] + 1):
                covered.setdefault((layer, line), []).append((along[0], along[1]))
        for (layer, line), spans in covered.items():
            spans.sort()
            start, end = spans[0]
            for low, high in spans[1:]:
                if low > end:
                    runs[layer].append((line, start, end))
                    start = low
                end = max(end, high)
            runs[layer].append((line, start, end))

    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if state == "net":
                if len(fields) != 1 or fields[0] in "()":
                    raise InputError(f"{path} line {number}: expected a net name: {line.strip()[:80]}")
                net = fields[0]
                state = "open"
            elif state == "open":
                if fields != ["("]:
                    raise InputError(f"{path} line {number}: expected '(' after net {net}")
                boxes = []
                state = "boxes"
            elif fields == [")"]:
                close_net()
                state = "net"
            else:
                if len(fields) != 5:
                    raise InputError(f"{path} line {number}: unparsed line: {line.strip()[:80]}")
                layer = fields[4]
                if layer not in grid["layers"]:
                    raise InputError(f"{path} line {number}: guide of net {net} on unknown layer {layer}")
                try:
                    x0, y0, x1, y1 = (int(value) for value in fields[:4])
                except ValueError:
                    raise InputError(f"{path} line {number}: unparsed line: {line.strip()[:80]}")
                if not (die[0] <= x0 < x1 <= die[2] and die[1] <= y0 < y1 <= die[3]):
                    raise InputError(f"{path} line {number}: guide of net {net} outside the die or empty")
                if layer in runs:
                    boxes.append((layer, x0, y0, x1, y1))
    if state != "net":
        raise InputError(f"{path}: cut off inside the guides of net {net}")
    if net is None:
        raise InputError(f"{path}: no guides")
    return runs, wrong_way


def orient(grid, layer):
    horizontal = grid["layers"][layer][0] == "HORIZONTAL"
    if horizontal:
        return horizontal, grid["gcell_x"], grid["gcell_y"], grid["die"][2], grid["die"][3]
    return horizontal, grid["gcell_y"], grid["gcell_x"], grid["die"][3], grid["die"][2]


def demand(grid, layer, runs):
    """Wires over each gcell edge along the layer, one line of gcells a row."""
    _, along_lines, across_lines, _, _ = orient(grid, layer)
    steps = np.zeros((len(across_lines), len(along_lines)), dtype=np.int64)
    if runs:
        table = np.array(runs)
        np.add.at(steps, (table[:, 0], table[:, 1]), 1)
        np.add.at(steps, (table[:, 0], table[:, 2]), -1)
    return np.cumsum(steps, axis=1)[:, :-1]


def capacity(grid, layer, adjustment):
    """Free tracks over each gcell edge, from the centre of one gcell to the next, less the adjustment.

    A track counts by the share of that span that no obstruction covers, widened by the layer's spacing.
    """
    horizontal, along_lines, across_lines, along_end, across_end = orient(grid, layer)
    _, width, spacing = grid["layers"][layer]
    tracks = grid["tracks"][layer]

    # obstructions drawn on a raster of a tenth of a gcell along each track
    step = max(1, int(np.min(np.diff(along_lines))) // 10)
    bins = (along_end - along_lines[0] + step - 1) // step
    blocked = np.zeros((len(tracks), bins), dtype=bool)
    reach = width / 2 + spacing
    for name, x0, y0, x1, y1 in grid["obstructions"]:
        if name != layer:
            continue
        low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        first = np.searchsorted(tracks, low - reach, side="right")
        last = np.searchsorted(tracks, high + reach, side="left")
        start_bin = max(0, int(np.ceil((start - along_lines[0]) / step - 0.5)))
        end_bin = min(bins - 1, int(np.floor((end - along_lines[0]) / step - 0.5)))
        if first < last and start_bin <= end_bin:
            blocked[first:last, start_bin:end_bin + 1] = True

    bin_centres = along_lines[0] + (np.arange(bins) + 0.5) * step
    gcell_centres = (along_lines + np.append(along_lines[1:], along_end)) / 2
    starts = np.searchsorted(bin_centres, gcell_centres)
    free = np.add.reduceat((~blocked).astype(np.uint16), starts, axis=1)[:, :-1] / np.diff(starts)
    track_line = gcell_index(across_lines, tracks)
    inside = (track_line >= 0) & (tracks < across_end)
    total = np.zeros((len(across_lines), len(along_lines) - 1))
    np.add.at(total, track_line[inside], free[inside])
    return total * (1 - adjustment)


def gcell_use(grid, layer, demand_edges, capacity_edges):
    """The larger use of a gcell's two edges, NaN where neither has a free track."""
    with np.errstate(divide="ignore", invalid="ignore"):
        use = np.where(capacity_edges > 0, demand_edges / capacity_edges, np.nan)
    padded = np.pad(use, ((0, 0), (1, 1)), constant_values=np.nan)
    with np.errstate(invalid="ignore"):
        gcells = np.fmax(padded[:, :-1], padded[:, 1:])
    return gcells if orient(grid, layer)[0] else gcells.T


def statistics(use, demand_edges, capacity_edges):
    values = use[~np.isnan(use)]
    return {
        "gcells": int(values.size),
        "mean": float(values.mean()) if values.size else 0.0,
        "p99": float(np.percentile(values, 99)) if values.size else 0.0,
        "max": float(values.max()) if values.size else 0.0,
        "over": int((values > 1).sum()),
        "stranded": int(((capacity_edges <= 0) & (demand_edges > 0)).sum()),
    }


def write_table(path, results, database, adjustment, wrong_way):
    lines = [f"congestion by layer at global route: {database}",
             f"use of a gcell: wires over the busier of its two edges along the layer, against the free tracks "
             f"there less {100 * adjustment:g} %", ""]
    lines.append(f"{'layer':<6} {'direction':<10} {'gcells':>7} {'mean use':>9} {'99th pct':>9} {'max use':>9} "
                 f"{'over 100 %':>10} {'blocked edges used':>18}")
    for layer, direction, figures in results:
        lines.append(f"{layer:<6} {direction.lower():<10} {figures['gcells']:>7} {100 * figures['mean']:>7.1f} % "
                     f"{100 * figures['p99']:>7.1f} % {100 * figures['max']:>7.1f} % {figures['over']:>10} "
                     f"{figures['stranded']:>18}")
    busiest = max(results, key=lambda result: result[2]["mean"])
    lines += ["", f"most used layer: {busiest[0]} (mean use {100 * busiest[2]['mean']:.1f} %)"]
    skipped = sum(wrong_way.values())
    if skipped:
        lines.append(f"guides across their layer's direction, not counted: {skipped}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return lines


FONT = {
    "0": "111/101/101/101/111", "1": "010/110/010/010/111", "2": "111/001/111/100/111", "3": "111/001/111/001/111",
    "4": "101/101/111/001/001", "5": "111/100/111/001/111", "6": "111/100/111/101/111", "7": "111/001/001/001/001",
    "8": "111/101/111/101/111", "9": "111/101/111/001/111", "%": "101/001/010/100/101", ">": "100/010/001/010/100",
    " ": "00/00/00/00/00", "A": "010/101/111/101/101", "C": "111/100/100/100/111", "K": "101/101/110/101/101",
    "M": "10001/11011/10101/10001/10001", "N": "1001/1101/1011/1001/1001", "O": "111/101/101/101/111",
    "R": "110/101/110/101/101", "T": "111/010/010/010/010",
}
SCALE = 2


def draw_text(image, x, y, text):
    for character in text:
        glyph = np.array([[bit == "1" for bit in row] for row in FONT[character].split("/")])
        glyph = np.kron(glyph, np.ones((SCALE, SCALE), dtype=bool))
        image[y:y + glyph.shape[0], x:x + glyph.shape[1]][glyph] = 0
        x += glyph.shape[1] + SCALE


def colours(use):
    stops = np.array([0.0, 0.25, 0.5, 0.75, 1.0])
    palette = np.array([[30, 30, 110], [40, 110, 220], [60, 190, 90], [240, 220, 40], [220, 40, 30]])
    image = np.stack([np.interp(np.minimum(use, 1), stops, palette[:, channel]) for channel in range(3)], axis=-1)
    image[use > 1] = (255, 0, 255)
    return image.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"tEXt", b"Software\x00generated by scripts/congestion_map.py (make congestion-map)"))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def write_picture(path, grid, maps):
    columns, rows = len(grid["gcell_x"]), len(grid["gcell_y"])
    margin, label = 12, 7 * SCALE + 6
    per_row = 3
    panel_rows = (len(maps) + per_row - 1) // per_row
    width = margin + per_row * (columns + margin)
    height = margin + panel_rows * (rows + label + margin) + label + 10
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    for index, (layer, use) in enumerate(maps):
        left = margin + (index % per_row) * (columns + margin)
        top = margin + (index // per_row) * (rows + label + margin)
        draw_text(image, left, top, layer)
        panel = colours(np.nan_to_num(use))
        panel[np.isnan(use)] = (150, 150, 150)

        # gcells over capacity are drawn three gcells wide to be seen at this scale
        over = np.nan_to_num(use) > 1
        wide = over.copy()
        for shift in (-1, 1):
            wide |= np.roll(over, shift, axis=0) | np.roll(over, shift, axis=1)
        panel[wide] = (255, 0, 255)
        image[top + label:top + label + rows, left:left + columns] = panel[::-1]

        # macro outlines
        for x0, y0, x1, y1 in grid["macros"]:
            column0, column1 = gcell_index(grid["gcell_x"], [x0, x1 - 1])
            row0, row1 = gcell_index(grid["gcell_y"], [y0, y1 - 1])
            y_top, y_bottom = top + label + rows - 1 - row1, top + label + rows - 1 - row0
            image[y_top:y_bottom + 1, [left + column0, left + column1]] = 255
            image[[y_top, y_bottom], left + column0:left + column1 + 1] = 255

    # legend
    top = height - label - 6
    left = margin
    bar = np.linspace(0, 1, 200)
    image[top:top + 5 * SCALE, left:left + 200] = colours(bar)[None, :, :]
    for value in (0, 50, 100):
        draw_text(image, left + 2 * value - (0 if value == 0 else 6 * SCALE), top + 5 * SCALE + 2, str(value))
    image[top:top + 5 * SCALE, left + 210:left + 230] = (255, 0, 255)
    draw_text(image, left + 236, top, ">100%")
    image[top:top + 5 * SCALE, left + 290:left + 310] = (150, 150, 150)
    draw_text(image, left + 316, top, "NO TRACK")
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="the router's guides of the global routes")
    parser.add_argument("--grid", required=True, help="gcells, tracks, obstructions and macros of the same database")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the layers and their adjustment")
    parser.add_argument("--table", required=True)
    parser.add_argument("--picture")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        grid = read_grid(args.grid)
        layers = signal_layers(settings, grid)
        adjustment = float(settings["layer_adjustment"])
        runs, wrong_way = read_guides(args.guides, grid, layers)
    except (InputError, OSError) as error:
        sys.exit(f"congestion map: {error}")

    results, maps = [], []
    for layer in layers:
        demand_edges = demand(grid, layer, runs[layer])
        capacity_edges = capacity(grid, layer, adjustment)
        use = gcell_use(grid, layer, demand_edges, capacity_edges)
        results.append((layer, grid["layers"][layer][0], statistics(use, demand_edges, capacity_edges)))
        maps.append((layer, use))
    print("\n".join(write_table(args.table, results, grid["database"], adjustment, wrong_way)))
    if args.picture:
        write_picture(args.picture, grid, maps)


if __name__ == "__main__":
    main()
