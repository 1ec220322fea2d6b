#!/usr/bin/env python3
"""Write the LEF abstract of the routed block from its DEF, with the reserved M7 tracks left open."""

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
METALS = [f"M{index}" for index in range(1, 10)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        if found := re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line):
            settings[found.group(1)] = found.group(2)
    return settings


def read_tech(path):
    """Routing layers' width and spacing, and the fixed vias' shapes, in microns."""
    layers, vias = {}, {}
    layer = via = None
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if found := re.match(r"LAYER (\S+)$", stripped):
            layer = found.group(1)
            layers.setdefault(layer, {})
        elif found := re.match(r"VIA (\S+)", stripped):
            via, layer = found.group(1), None
            vias[via] = []
        elif (found := re.match(r"END (\S+)", stripped)) and found.group(1) in (layer, via):
            layer = via = None
        elif via and (found := re.match(r"LAYER (\S+) ;", stripped)):
            vias[via].append([found.group(1)])
        elif via and (found := re.match(r"RECT (\S+) (\S+) (\S+) (\S+) ;", stripped)):
            vias[via][-1].append(tuple(float(value) for value in found.groups()))
        elif layer and (found := re.match(r"(WIDTH|SPACING|PITCH) ([\d.]+)", stripped)):
            layers[layer].setdefault(found.group(1).lower(), float(found.group(2)))
    shapes = {name: [(entry[0], box) for entry in entries for box in entry[1:]] for name, entries in vias.items()}
    return layers, shapes


def generated_via(text, units):
    """Metal shapes of a via that the DEF defines by a rule or by rectangles."""
    shapes = [(layer, tuple(int(value) / units for value in box))
              for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    rule = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
    if rule:
        cut_x, cut_y = (int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups())
        space_x, space_y = (int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups())
        enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
        rows, columns = (int(value) for value in re.search(r"\+ ROWCOL (\d+) (\d+)", text).groups()) if "ROWCOL" in text else (1, 1)
        if "+ ORIGIN" in text or "+ OFFSET" in text or "+ PATTERN" in text:
            raise ValueError(f"via with an origin, offset or pattern: {text}")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, (extra_x, extra_y) in ((rule.group(1), enclosure[0:2]), (rule.group(2), enclosure[2:4])):
            shapes.append((layer, tuple(value / units for value in (-half_x - extra_x, -half_y - extra_y, half_x + extra_x, half_y + extra_y))))
    return shapes


def path_boxes(points, width, extension):
    """Rectangles of a wire's segments; a point may repeat the coordinate before it as '*'."""
    boxes, last = [], None
    for x, y, ext in points:
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        if last is not None:
            half = width / 2
            reach = extension if not ext else int(ext)
            x0, x1 = sorted((last[0], x))
            y0, y1 = sorted((last[1], y))
            if y0 == y1:
                boxes.append((x0 - reach, y0 - half, x1 + reach, y1 + half))
            else:
                boxes.append((x0 - half, y0 - reach, x1 + half, y1 + reach))
        last = (x, y)
    return boxes


def read_def(path, tech_vias, layers, keep):
    design = {"pins": [], "supply": {net: [] for net in SUPPLIES}, "metal": [], "tracks": {}}
    units = 1000.0
    vias = {}
    section, statement = None, ""
    net = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if found := re.match(r"(PINS|NETS|SPECIALNETS|VIAS)\s+\d+\s*;", stripped):
                section, statement = found.group(1), ""
                continue
            if re.match(r"END (PINS|NETS|SPECIALNETS|VIAS)\b", stripped):
                section = None
                continue
            if section is None:
                if found := re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped):
                    units = float(found.group(1))
                elif found := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped):
                    design["die"] = tuple(int(value) / units for value in found.groups())
                elif found := re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", stripped):
                    axis, start, count, step, layer = found.groups()
                    design["tracks"].setdefault((layer, axis), (int(start) / units, int(count), int(step) / units))
                continue

            if section in ("NETS", "SPECIALNETS"):
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                found = re.search(r"(?:\+ ROUTED|NEW) (M\d)\b(.*)", stripped)
                if not found:
                    continue
                layer, rest = found.groups()
                special = section == "SPECIALNETS"
                width = re.match(r"\s*(\d+)", rest) if special else None
                width = int(width.group(1)) if width else round(layers[layer]["width"] * units)
                points = POINT.findall(rest)
                via = re.search(r"\)\s+(\w+)\s*;?\s*$", rest)
                shapes = []
                if via and via.group(1) != "RECT":
                    x, y = int(points[-1][0]), int(points[-1][1])
                    definition = vias.get(via.group(1)) or tech_vias.get(via.group(1))
                    if definition is None:
                        sys.exit(f"{path}: unknown via {via.group(1)}")
                    shapes += [(metal, (x / units + box[0], y / units + box[1], x / units + box[2], y / units + box[3]))
                               for metal, box in definition if metal in METALS]
                elif rect := re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest):
                    x, y = int(points[0][0]), int(points[0][1])
                    box = [int(value) for value in rect.groups()]
                    shapes.append((layer, ((x + box[0]) / units, (y + box[1]) / units, (x + box[2]) / units, (y + box[3]) / units)))
                else:
                    # special wires end flush, signal wires half a width beyond their end points
                    extension = 0 if special else width / 2
                    shapes += [(layer, tuple(value / units for value in box)) for box in path_boxes(points, width, extension)]
                for metal, box in shapes:
                    if special and net in SUPPLIES and metal in SUPPLY_LAYERS:
                        design["supply"][net].append((metal, box))
                    elif metal in keep:
                        design["metal"].append((metal, box, net))
                continue

            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "VIAS":
                found = re.match(r"- (\S+)(.*)", text)
                vias[found.group(1)] = generated_via(found.group(2), units)
            elif section == "PINS" and "+ SPECIAL" not in text:
                name = re.match(r"- (\S+)", text).group(1)
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                use = re.search(r"\+ USE (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not place or text.count("+ PORT") > 1:
                    sys.exit(f"{path}: pin {name} is not placed, or has more than one port")
                if place.group(3) not in ORIENT:
                    sys.exit(f"{path}: pin {name} has orientation {place.group(3)}")
                turn = ORIENT[place.group(3)]
                x, y = int(place.group(1)), int(place.group(2))
                shapes = []
                for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    corners = [turn(int(box[0]), int(box[1])), turn(int(box[2]), int(box[3]))]
                    xs = sorted(corner[0] + x for corner in corners)
                    ys = sorted(corner[1] + y for corner in corners)
                    shapes.append((layer, (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)))
                if not shapes:
                    sys.exit(f"{path}: pin {name} has no shape")
                design["pins"].append({"name": name, "direction": direction.group(1) if direction else "INPUT",
                                       "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    return design


def corridors(design, settings, layers):
    """The reserved tracks of the layer, each with the span kept open around it."""
    layer = settings["reserved_layer"]
    period = int(settings["reserved_track_period"])
    if (layer, "X") not in design["tracks"]:
        sys.exit(f"no vertical {layer} tracks in the DEF")
    start, count, step = design["tracks"][layer, "X"]
    reach = layers[layer]["width"] / 2 + layers[layer]["spacing"]
    return layer, [(start + index * step, reach) for index in range(0, count, period)]


def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def write_lef(path, design, layer, obstructions, layers):
    x0, y0, x1, y1 = design["die"]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO cme_engine", "  CLASS BLOCK ;", "  FOREIGN cme_engine 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {fmt(x1 - x0)} BY {fmt(y1 - y0)} ;"]

    def port(shapes, indent="    "):
        block = [f"{indent}PORT"]
        for metal in METALS:
            boxes = sorted({box for name, box in shapes if name == metal})
            if boxes:
                block.append(f"{indent}  LAYER {metal} ;")
                block += [f"{indent}    RECT {' '.join(fmt(value) for value in box)} ;" for box in boxes]
        block.append(f"{indent}END")
        return block

    for pin in sorted(design["pins"], key=lambda pin: pin["name"]):
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        lines += port(pin["shapes"])
        lines.append(f"  END {pin['name']}")
    for net, use in SUPPLIES.items():
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        lines += port(design["supply"][net])
        lines.append(f"  END {net}")

    lines.append("  OBS")
    for metal in METALS:
        boxes = sorted(set(obstructions.get(metal, [])))
        if not boxes:
            continue
        # The strips between open tracks are wider than a wire, but stand for wires of the layer's own width,
        # so the spacing table's wide-metal rule must not apply to them.
        rule = f" DESIGNRULEWIDTH {fmt(layers[metal]['width'])}" if metal == layer else ""
        lines.append(f"    LAYER {metal}{rule} ;")
        lines += [f"      RECT {' '.join(fmt(value) for value in box)} ;" for box in boxes]
    lines += ["  END", "END cme_engine", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layers, tech_vias = read_tech(TECH_LEF)
    reserved = settings["reserved_layer"]
    design = read_def(arguments.def_file, tech_vias, layers, METALS[METALS.index(reserved):])
    if "die" not in design or not design["pins"] or not all(design["supply"].values()):
        sys.exit(f"{arguments.def_file}: no die area, no signal pins or no supply shapes on {' and '.join(SUPPLY_LAYERS)}")
    x0, y0, x1, y1 = design["die"]
    layer, tracks = corridors(design, settings, layers)
    spans = [(max(x0, x - reach), min(x1, x + reach)) for x, reach in tracks]

    # Every layer up to the reserved one is taken over the whole die; on the reserved layer only the strips
    # between open tracks are.
    below = METALS[:METALS.index(layer)]
    obstructions = {metal: [design["die"]] for metal in below}
    edges = [x0] + [edge for span in spans for edge in span] + [x1]
    obstructions[layer] = [(left, y0, right, y1) for left, right in zip(edges[0::2], edges[1::2]) if right - left > 1e-4]

    # Metal of the block that enters an open track, or a layer above it, is obstructed as it is.
    intruders = []
    for metal, box, net in design["metal"] + [(metal, box, pin["name"]) for pin in design["pins"] for metal, box in pin["shapes"]]:
        if metal == layer and any(box[0] < right - 1e-4 and box[2] > left + 1e-4 for left, right in spans):
            obstructions[layer].append(box)
            intruders.append(f"{net} at x {fmt(box[0])} to {fmt(box[2])}, y {fmt(box[1])} to {fmt(box[3])}")
        elif METALS.index(metal) > METALS.index(layer):
            obstructions.setdefault(metal, []).append(box)
            intruders.append(f"{net} on {metal}")

    write_lef(arguments.out, design, layer, obstructions, layers)
    reach = tracks[0][1]
    print(f"{len(tracks)} reserved {layer} tracks kept open, each {fmt(2 * reach)} um wide over {fmt(y1 - y0)} um")
    print(f"{sum(metal == layer for metal, box, net in design['metal'])} {layer} shapes of wires and vias looked at")
    print(f"{len(design['pins'])} signal pins, supply pins on {' and '.join(SUPPLY_LAYERS)}: "
          + ", ".join(f"{net} {len(design['supply'][net])} shapes" for net in SUPPLIES))
    print(f"{len(intruders)} shapes of the block obstructed in open tracks or above {layer}" + (f": {intruders[:5]}" if intruders else ""))


if __name__ == "__main__":
    main()
