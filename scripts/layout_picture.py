#!/usr/bin/env python3
"""Draw the floorplan of a placed or routed DEF as a small PNG for the README."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_KINDS = {
    "fakeram_256x64": ("bank", 0xf3c98f),
    "fakeram7_128x64": ("context", 0xa9d8a0),
    "fakeregfile_64x64": ("return buffer", 0xc9b5e8),
}

# port groups by name, first match wins
PORT_GROUPS = [
    (r"(cs|rp)(\d)_", "site {1}: cs{1}_, rp{1}_", (0x2066a8, 0x74a9d8)),
    (r"m_axis_call_", "outbound calls (m_axis_call)", (0xc0392b,)),
    (r"s_axis_ret_", "returns (s_axis_ret)", (0xe67e73,)),
    (r"(apb_|stop_)", "APB, stop_req, stop_ack", (0x2e8b57,)),
    (r"(scan_|test_mode)", "scan and test", (0x7b4fa6,)),
    (r"core_clk$", "core_clk", (0x000000,)),
    (r"\w+_(clk|rst_n)$", "", (0x444444,)),
]

DENSITY_STEPS = [0.15, 0.35, 0.55, 0.75]
DENSITY_COLOURS = [0xe6edf5, 0xcbd9ea, 0xadc3df, 0x8eaad2]
RESERVED_COLOUR = 0xd7301f
TRACK_COLOUR = 0xb0b0b0
TEXT_COLOUR = 0x202020
SPARE_COLOUR = 0x1a9850
REVISION_COLOUR = 0x000000


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    cells, sites = {}, {}
    for path in paths:
        macro = pin = None
        use = "SIGNAL"
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": []}
                    cells[words[1]] = macro
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and macro is None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and not pin:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "RECT" and pin and use not in ("POWER", "GROUND"):
                    macro["pins"].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in cells:
                    macro = None
    return cells, sites


def read_def(path):
    design = {"rows": [], "tracks": [], "components": [], "pins": []}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                break
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "TRACKS":
                design["tracks"].append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    design["components"].append(
                        (words[1].replace("\\", ""), words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
            elif section == "PINS" and words[0] == "-":
                pin = {"name": words[1].replace("\\", ""), "special": "SPECIAL" in words}
                design["pins"].append(pin)
            elif section == "PINS" and pin is not None:
                match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and "layer" not in pin:
                    pin["layer"] = match.group(1)
                    pin["rect"] = tuple(int(match.group(index)) for index in range(2, 6))
                match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["at"] = (int(match.group(2)), int(match.group(3)))
    return design


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# unit vectors of the sides, and how a DEF orientation moves them
SIDES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def pin_side(macro):
    width, height = macro["size"]
    votes = dict.fromkeys(SIDES, 0)
    for x0, y0, x1, y1 in macro["pins"]:
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        votes[min(distances, key=distances.get)] += 1
    return max(votes, key=votes.get)


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, colour, frame=None, fill=True, width=1, above=0):
        key = (colour, frame, fill, width, above)
        for known, layer in self.styles:
            if known == key:
                return layer
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((key, layer))
        return layer

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def label(self, string, x, y, height, rotate=False, anchor="centre"):
        region = self.text.text(string, self.layout.dbu, height / self.text.dheight())
        bbox = region.bbox()
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
            bbox = region.bbox()
        if anchor == "centre":
            shift = db.Point(int(round(x / self.layout.dbu)) - bbox.center().x, int(round(y / self.layout.dbu)) - bbox.center().y)
        else:
            shift = db.Point(int(round(x / self.layout.dbu)) - bbox.left, int(round(y / self.layout.dbu)) - bbox.center().y)
        region.move(shift.x, shift.y)
        self.top.shapes(self.layer(TEXT_COLOUR, above=2)).insert(region)

    def text_width(self, string, height):
        return len(string) * self.text.dwidth() * height / self.text.dheight()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the reserved tracks")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    units = design["units"]
    picture = Picture(1.0 / units)

    def um(value):
        return value / units

    die = [um(value) for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # core, the bounding box of the rows
    row_boxes = []
    for site, x, y, count, step in design["rows"]:
        site_height = sites[site][1]
        row_boxes.append((um(x), um(y), um(x) + count * um(step), um(y) + site_height))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))

    # standard-cell density, without taps, fillers and decaps
    missing = sorted({cell for _, cell, *_ in design["components"] if cell not in cells})
    if missing:
        sys.exit(f"layout_picture: no LEF view of {len(missing)} cells, among them {', '.join(missing[:5])}")
    bin_size = 2.16
    columns = int(die_width / bin_size) + 1
    rows = int(die_height / bin_size) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macros = {}
    for name, cell, x, y, orientation in design["components"]:
        view = cells[cell]
        if view["class"].startswith("BLOCK"):
            macros.setdefault(cell, []).append((name, um(x), um(y), orientation))
            continue
        if view["class"].startswith(("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")):
            continue
        width, height = view["size"]
        column = min(int((um(x) + width / 2 - die[0]) / bin_size), columns - 1)
        row = min(int((um(y) + height / 2 - die[1]) / bin_size), rows - 1)
        area[row][column] += width * height
    levels = [db.Region() for _ in DENSITY_COLOURS]
    scale = 1.0 / picture.layout.dbu
    for row in range(rows):
        for column in range(columns):
            density = area[row][column] / (bin_size * bin_size)
            level = sum(density >= step for step in DENSITY_STEPS) - 1
            if level >= 0:
                x0, y0 = die[0] + column * bin_size, die[1] + row * bin_size
                levels[level].insert(db.Box(int(x0 * scale), int(y0 * scale),
                                            int((x0 + bin_size) * scale), int((y0 + bin_size) * scale)))
    core_box = db.Box(*[int(value * scale) for value in core])
    for level, region in enumerate(levels):
        picture.top.shapes(picture.layer(DENSITY_COLOURS[level])).insert(region.merged() & db.Region(core_box))
    picture.box(picture.layer(0x909090, fill=False), *core)

    # spare clusters, a square at the centre of each, and the revision tie cells
    clusters = {}
    revision = []
    for name, cell, x, y, orientation in design["components"]:
        width, height = cells[cell]["size"]
        if name.startswith("spare_"):
            box = clusters.setdefault(name.rsplit("_", 2)[0], [um(x), um(y), um(x) + width, um(y) + height])
            box[:] = [min(box[0], um(x)), min(box[1], um(y)), max(box[2], um(x) + width), max(box[3], um(y) + height)]
        elif name.startswith("revision_twin_"):
            revision.append((um(x), um(y)))
    spare_layer = picture.layer(SPARE_COLOUR, above=1)
    for x0, y0, x1, y1 in clusters.values():
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        picture.box(spare_layer, middle_x - 1.4, middle_y - 1.4, middle_x + 1.4, middle_y + 1.4)
    for x, y in revision:
        picture.box(picture.layer(REVISION_COLOUR, above=1), x - 0.8, y - 0.8, x + 0.8, y + 0.8)

    # macros, labelled by function and numbered in name order, with a bar on their pin edge
    found = {kind: len(macros.get(kind, [])) for kind in MACRO_KINDS}
    if sum(found.values()) == 0:
        sys.exit("layout_picture: no macro of " + ", ".join(MACRO_KINDS))
    for cell, (function, colour) in MACRO_KINDS.items():
        width, height = cells[cell]["size"]
        side = pin_side(cells[cell])
        for number, (name, x, y, orientation) in enumerate(sorted(macros.get(cell, []), key=lambda item: natural_key(item[0]))):
            w, h = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
            picture.box(picture.layer(colour, frame=0x505050), x, y, x + w, y + h)
            dx, dy = ORIENTATIONS[orientation](*SIDES[side])
            bar = 0.9
            if dx:
                edge = x + w if dx > 0 else x
                picture.box(picture.layer(0x303030, above=1), edge - bar * (dx > 0), y, edge + bar * (dx < 0), y + h)
            else:
                edge = y + h if dy > 0 else y
                picture.box(picture.layer(0x303030, above=1), x, edge - bar * (dy > 0), x + w, edge + bar * (dy < 0))
            text = f"{function} {number}"
            room = w - 2 * bar - 1.0
            rotate = picture.text_width(text, 3.0) > room and h > w
            if rotate:
                room = h - 2.0
            size = min(3.0, 3.0 * room / picture.text_width(text, 3.0))
            picture.label(text, x + w / 2 - dx * bar / 2, y + h / 2 - dy * bar / 2, size, rotate=rotate)

    # pins by side, coloured by interface, one label for each run of a group along a side
    tick = 2.2
    signal_pins = [pin for pin in design["pins"] if not pin["special"] and "at" in pin]
    runs = {}
    pin_layers = {}
    for pin in signal_pins:
        px, py = um(pin["at"][0]), um(pin["at"][1])
        distances = {"west": px - die[0], "east": die[2] - px, "south": py - die[1], "north": die[3] - py}
        side = min(distances, key=distances.get)
        group, colour = "", 0x444444
        for pattern, template, colours in PORT_GROUPS:
            match = re.match(pattern, pin["name"])
            if match:
                group = template.format(*match.groups())
                number = int(match.group(2)) if "{1}" in template else 0
                colour = colours[number % len(colours)]
                break
        runs.setdefault((side, group), []).append((px, py))
        pin_layers.setdefault(pin.get("layer", "?"), set()).add(side)
        layer = picture.layer(colour)
        half = 0.25
        if side == "west":
            picture.box(layer, die[0] - tick, py - half, die[0], py + half)
        elif side == "east":
            picture.box(layer, die[2], py - half, die[2] + tick, py + half)
        elif side == "south":
            picture.box(layer, px - half, die[1] - tick, px + half, die[1])
        else:
            picture.box(layer, px - half, die[3], px + half, die[3] + tick)

    # A group of one pin is labelled inside the die beside it, the others outside along their span.
    size = 3.0
    offset = tick + 1.0 + size / 2
    for (side, group), points in runs.items():
        if not group:
            continue
        if len(points) == 1:
            px, py = points[0]
            width = picture.text_width(group, size)
            if side in ("west", "east"):
                x = die[0] + 1.0 if side == "west" else die[2] - 1.0 - width
                picture.label(group, x, py, size, anchor="left")
            else:
                y = die[1] + 1.0 + size / 2 if side == "south" else die[3] - 1.0 - size / 2
                picture.label(group, px, y, size)
            continue
        if side in ("west", "east"):
            middle = (min(y for _, y in points) + max(y for _, y in points)) / 2
            x = die[0] - offset if side == "west" else die[2] + offset
            picture.label(group, x, middle, size, rotate=True)
        else:
            middle = (min(x for x, _ in points) + max(x for x, _ in points)) / 2
            y = die[1] - offset if side == "south" else die[3] + offset
            picture.label(group, middle, y, size)
    picture.box(picture.layer(0x000000, fill=False, width=2), *die)

    # legend below the die: sizes, the density scale and the pin edge on the left
    line = 5.0
    top = die[1] - 2 * offset - 1.0
    picture.label(f"die {die_width:g} x {die_height:g} um", die[0], top - line / 2, size, anchor="left")
    x = die[0]
    y = top - 1.5 * line
    text = "cell density from"
    picture.label(text, x, y, size, anchor="left")
    x += picture.text_width(text + " ", size)
    for level, colour in enumerate(DENSITY_COLOURS):
        picture.box(picture.layer(colour, frame=0x909090), x, y - 1.6, x + 4.0, y + 1.6)
        text = f"{DENSITY_STEPS[level] * 100:.0f}" + (" %" if level == len(DENSITY_COLOURS) - 1 else "")
        picture.label(text, x + 5.0, y, size, anchor="left")
        x += 5.0 + picture.text_width(text + " ", size)
    picture.label("dark bar: macro pin edge", die[0], top - 2.5 * line, size, anchor="left")
    picture.label(f"green: {len(clusters)} spare clusters, black: revision cells", die[0], top - 3.5 * line, size, anchor="left")
    order = list(SIDES)
    text = "pins " + ", ".join(f"{layer} " + " and ".join(sorted(sides, key=order.index))
                               for layer, sides in sorted(pin_layers.items()))
    picture.label(text, die[0], top - 4.5 * line, size, anchor="left")

    # A reserved track is narrower than a pixel of the picture, so a strip of them is drawn magnified.
    layer_name = settings["reserved_layer"]
    period = int(settings["reserved_track_period"])
    tracks = sorted({start + step * index
                     for direction, start, count, step, layer in design["tracks"] if layer == layer_name and direction == "X"
                     for index in range(count)})
    if len(tracks) < 2:
        sys.exit(f"layout_picture: the DEF has no vertical tracks on {layer_name}")
    reserved_count = len(range(0, len(tracks), period))
    pitch = um(tracks[1] - tracks[0])
    zoom = 18.0
    shown = 8 * period
    strip_left = die[2] - shown * pitch * zoom - 1.0
    wire = 0.032 * zoom
    for index in range(shown + 1):
        x = strip_left + index * pitch * zoom
        colour = RESERVED_COLOUR if index % period == 0 else TRACK_COLOUR
        picture.box(picture.layer(colour), x - wire / 2, top - 2 * line + 1.0, x + wire / 2, top)
    picture.box(picture.layer(0x909090, fill=False), strip_left - 1.0, top - 2 * line + 1.0,
                strip_left + shown * pitch * zoom + 1.0, top)
    caption = f"{layer_name} x{zoom:.0f}: red reserved, 1 in {period}"
    picture.label(caption, die[2] - picture.text_width(caption, size), top - 2.5 * line, size, anchor="left")

    # drawing
    view = lay.LayoutView()
    view.show_layout(picture.layout, False)
    view.clear_layers()
    for (colour, frame, fill, width, above), layer in sorted(picture.styles, key=lambda style: style[0][4]):
        info = picture.layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = frame if frame is not None else colour
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    # the picture keeps the 2:3 of the README
    box = picture.top.dbbox().enlarged(2.0)
    if box.width() * 3 < box.height() * 2:
        box = box.enlarged((box.height() * 2 / 3 - box.width()) / 2, 0)
    else:
        box = box.enlarged(0, (box.width() * 3 / 2 - box.height()) / 2)
    height = args.width * 3 // 2
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, box, False)
    print(f"layout_picture: {args.out}, {args.width} x {height} pixels, {sum(found.values())} macros, "
          f"{len(signal_pins)} pins, {reserved_count} of {len(tracks)} {layer_name} tracks reserved")


if __name__ == "__main__":
    main()
