#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the engine, or a routed
block's abstract to its reserved tracks."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# pin sides; core_clk also sits at mid-height
SIDES = {
    "west": ["cs*", "rp*", "dut_clk", "dut_rst_n", "core_clk", "core_rst_n"],
    "east": ["m_axis_call_*", "s_axis_ret_*", "host_clk", "host_rst_n"],
    "south": ["apb_*", "stop_req", "stop_ack"],
    "north": ["scan_*", "test_mode"],
}
MACROS = {"fakeram_256x64": 8, "fakeram7_128x64": 2, "fakeregfile_64x64": 2}
SCAN_TWIN = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_\w+$")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if found:
            value = found.group(2)
            settings[found.group(1)] = float(value) if re.fullmatch(r"-?[\d.]+", value) else value
    return settings


def read_sizes():
    sizes = {}
    for lef in sorted((PLATFORM / "lef").glob("*.lef")):
        master = None
        for line in lef.read_text(errors="replace").splitlines():
            if found := re.match(r"MACRO\s+(\S+)", line):
                master = found.group(1)
            elif master and (found := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                sizes.setdefault(master, (float(found.group(1)), float(found.group(2))))
    return sizes


def read_def(path):
    """The parts of a DEF that the checks need, in microns."""
    design = {"components": {}, "pins": {}, "rows": [], "tracks": {}, "blockages": [], "nets": {}, "vias": {}, "special_cuts": []}
    section, statement = None, ""
    units = 1000.0
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if found := re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS)\s+\d+\s*;", stripped):
            section, statement = found.group(1), ""
            continue
        if re.match(r"END\s+(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS)", stripped):
            section = None
            continue
        if section is None:
            if found := re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped):
                units = float(found.group(1))
            elif found := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped):
                design["die"] = [int(value) / units for value in found.groups()]
            elif found := re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped):
                x, y, count, rows, step_x, step_y = (int(value) for value in found.groups())
                design["rows"].append((x / units, y / units, (x + count * step_x) / units, y / units + 0.27))
            elif found := re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", stripped):
                axis, start, count, step, layer = found.groups()
                design["tracks"].setdefault((layer, axis), (int(start) / units, int(count), int(step) / units))
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+)(.*)", text)
            name, master, rest = found.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
            design["components"][name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / units if place else None,
                "y": int(place.group(3)) / units if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / units for value in halo.groups()] if halo else None,
            }
        elif section == "PINS":
            found = re.match(r"- (\S+)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if "+ SPECIAL" in text:
                continue
            design["pins"][found.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / units if place else None,
                "y": int(place.group(3)) / units if place else None,
            }
        elif section == "BLOCKAGES":
            found = re.search(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if found:
                design["blockages"].append((found.group(1), *[int(value) / units for value in found.groups()[1:]]))
        elif section == "NETS":
            found = re.match(r"- (\S+)(.*)", text)
            design["nets"][found.group(1)] = {
                "pins": re.findall(r"\( (\S+) (\S+) \)", found.group(2)),
                "layers": set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", found.group(2))),
            }
        elif section == "VIAS":
            found = re.match(r"- (\S+)(.*)", text)
            design["vias"][found.group(1)] = found.group(2)
        elif section == "SPECIALNETS":
            for layer, x, y, via in re.findall(r"(?:ROUTED|NEW) (\S+) \d+ (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) (\S+)", text):
                if via in design["vias"]:
                    design["special_cuts"].append((via, int(x) / units, int(y) / units))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        self.failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def bounds(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(first, second, slack=1e-4):
    return first[0] < second[2] - slack and second[0] < first[2] - slack and first[1] < second[3] - slack and second[1] < first[3] - slack


def check_outline(report, design, settings):
    x0, y0, x1, y1 = design["die"]
    ratio = (y1 - y0) / (x1 - x0)
    width = settings["core_width"] + 2 * settings["core_margin"]
    frozen = abs(x1 - x0 - width) < 0.01 and abs(y1 - y0 - 1.5 * width) < 0.01
    report.item("outline", abs(ratio - 1.5) < 0.005 and frozen,
                f"{x1 - x0:.3f} x {y1 - y0:.3f} um, height over width {ratio:.3f} (3:2 with the long edges west and east),"
                f" frozen outline {width:.3f} x {1.5 * width:.3f} um")
    core_width = x1 - x0 - 2 * settings["core_margin"]
    report.item("core", abs(core_width - settings["core_width"]) < 0.01, f"{core_width:.2f} um wide against the settings' {settings['core_width']:.2f}")


def check_utilization(report, design, settings, sizes):
    x0, y0, x1, y1 = design["die"]
    bottom = y0 + round(((y1 - y0) - settings["core_height"]) / 2 / 0.54) * 0.54
    core = (x0 + settings["core_margin"], bottom, x1 - settings["core_margin"], bottom + settings["core_height"])
    outside = [row for row in design["rows"] if row[0] < core[0] - 1e-3 or row[2] > core[2] + 1e-3 or row[1] < core[1] - 1e-3 or row[3] > core[3] + 1e-3]
    report.item("rows", not outside and design["rows"], f"{len(design['rows'])} rows, {len(outside)} outside the core of the settings")
    area = sum(sizes[one["master"]][0] * sizes[one["master"]][1] for one in design["components"].values()
               if not one["master"].startswith(("FILLER", "DECAP")))
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    low = settings["target_utilization"] - settings["utilization_below"]
    high = settings["target_utilization"] + settings["utilization_above"]
    report.item("utilization", low <= utilization <= high,
                f"{100 * utilization:.1f}% of the core in cells, taps and macros (placed: {100 * low:.1f} to {100 * high:.1f} %, the outline fixed)")


def check_macros(report, design, settings, sizes):
    macros = {name: one for name, one in design["components"].items() if one["master"] in MACROS}
    counts = {master: sum(one["master"] == master for one in macros.values()) for master in MACROS}
    report.item("macro count", counts == MACROS, ", ".join(f"{count} {master}" for master, count in counts.items()))
    unfixed = [name for name, one in macros.items() if one["status"] not in ("FIXED", "FIRM")]
    report.item("macros fixed", not unfixed, f"{len(unfixed)} not fixed" + (f": {unfixed[:4]}" if unfixed else ""))
    if unfixed:
        return
    die = design["die"]
    middle = (die[0] + die[2]) / 2

    # Every macro has its pins on its own west edge, so FN (mirrored) faces them east and N faces them west.
    wrong = []
    for name, one in macros.items():
        if one["master"] == "fakeregfile_64x64":
            if one["orient"] != "FN" or bounds(one, sizes)[2] > middle:
                wrong.append(f"{name} {one['orient']} (return buffers are mirrored in the west strip)")
    columns = sorted({one["x"] for one in macros.values() if one["master"] != "fakeregfile_64x64"})
    if len(columns) != 2:
        wrong.append(f"banks and context macros stand in {len(columns)} columns, not 2")
    else:
        west, east = columns
        for name, one in macros.items():
            if one["master"] == "fakeregfile_64x64":
                continue
            expected = "FN" if one["x"] == west else "N"
            if one["orient"] != expected:
                wrong.append(f"{name} {one['orient']} (the {'west' if one['x'] == west else 'east'} column is {expected})")
        channel = east - (west + sizes["fakeram_256x64"][0])
        # the columns stand where the M9 straps reach the channel's rows, so the west one may cross the centre line
        if west + sizes["fakeram_256x64"][0] / 2 < middle or abs(channel - settings["bank_channel"]) > 1.8:
            wrong.append(f"columns at x {west:.2f} and {east:.2f} with a {channel:.2f} um channel, not centred in the east half with {settings['bank_channel']:.2f}")
    report.item("macro orientation", not wrong, "; ".join(wrong) or "return buffers face east, the two columns face their channel")

    # keep-outs: the halo of the settings, no row and no cell inside it
    halo = settings["macro_halo"]
    short = [name for name, one in macros.items() if not one["halo"] or min(one["halo"]) < halo - 1e-3]
    report.item("macro halos", not short, f"{len(short)} macros without a halo of {halo} um" + (f": {short[:4]}" if short else ""))
    zones = {name: (lambda b: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))(bounds(one, sizes)) for name, one in macros.items()}
    rows = [f"row at ({row[0]:.3f}, {row[1]:.3f}) in the keep-out of {name}" for row in design["rows"] for name, zone in zones.items() if overlaps(row, zone)]
    report.item("rows clear of macros", not rows, f"{len(rows)} row pieces inside a macro keep-out" + (f": {rows[:3]}" if rows else ""))
    intruders = []
    for name, one in design["components"].items():
        if one["master"] in MACROS or one["x"] is None:
            continue
        box = bounds(one, sizes)
        intruders += [f"{name} in the keep-out of {macro}" for macro, zone in zones.items() if overlaps(box, zone)]
    report.item("cells clear of macros", not intruders, f"{len(intruders)} cells inside a macro keep-out" + (f": {intruders[:3]}" if intruders else ""))
    clashes = [(a, b) for a in macros for b in macros if a < b and overlaps(bounds(macros[a], sizes), bounds(macros[b], sizes))]
    report.item("macros apart", not clashes, f"{len(clashes)} overlapping pairs")


def side_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(report, design):
    die = design["die"]
    wrong, unplaced = [], []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            unplaced.append(name)
            continue
        wanted = next((side for side, patterns in SIDES.items() if any(fnmatch.fnmatchcase(name.split("[")[0], p) for p in patterns)), None)
        found = side_of(pin, die)
        if wanted != found:
            wrong.append(f"{name} on the {found} edge, wanted {wanted}")
    report.item("pins placed", not unplaced and design["pins"], f"{len(design['pins'])} ports, {len(unplaced)} without a pin" + (f": {unplaced[:4]}" if unplaced else ""))
    report.item("pin sides", not wrong, f"{len(wrong)} pins on the wrong side" + (f": {wrong[:4]}" if wrong else ""))
    clock = design["pins"].get("core_clk")
    middle = (die[1] + die[3]) / 2
    report.item("core_clk mid-height", bool(clock and clock["y"] is not None and abs(clock["y"] - middle) <= 1.0),
                f"at y {clock['y']:.2f}, middle {middle:.2f}" if clock and clock["y"] is not None else "no pin")


def check_layers(report, design, settings):
    low, high = str(settings["signal_layers"]).split("-")
    allowed = SIGNAL_LAYERS[SIGNAL_LAYERS.index(low):SIGNAL_LAYERS.index(high) + 1] if low in SIGNAL_LAYERS and high in SIGNAL_LAYERS else []
    report.item("signal layers", allowed and allowed[-1] == "M7", f"the flow routes signals on {settings['signal_layers']} (M7 at most)")
    above = sorted({name for name, pin in design["pins"].items() if pin["layer"] not in SIGNAL_LAYERS})
    above += sorted(name for name, net in design["nets"].items() if net["layers"] - set(SIGNAL_LAYERS))
    report.item("signal wiring", not above, f"{len(above)} ports or nets above M7" + (f": {above[:4]}" if above else ""))

    # every third track of the reserved layer carries a blockage over the whole die
    layer, period = settings["reserved_layer"], int(settings["reserved_track_period"])
    start, count, step = design["tracks"].get((layer, "X"), (0, 0, 0))
    width = 0.032
    blocked = {round((left + right) / 2, 4) for kind, left, bottom, right, top in design["blockages"]
               if kind == layer and bottom <= design["die"][1] and top >= design["die"][3] and right - left >= width - 1e-4}
    reserved = [round(start + index * step, 4) for index in range(0, count, period)]
    missing = [x for x in reserved if x not in blocked]
    report.item("reserved tracks", count and not missing, f"{len(reserved) - len(missing)} of {len(reserved)} reserved {layer} tracks blocked over the die (every {period}rd of {count})")

    # no supply via may reach into a reserved track
    boxes = {}
    for name, text in design["vias"].items():
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if rule and layer in (rule.group(1), rule.group(3)):
            cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
            enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
            columns = int(rowcol.group(2)) if rowcol else 1
            span = (columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))) / 1000
            side = enclosure[0] if rule.group(1) == layer else enclosure[2]
            boxes[name] = span / 2 + side / 1000
    spacing = 0.032
    crowded = 0
    for via, x, y in design["special_cuts"]:
        if via in boxes and step:
            nearest = start + round((x - start) / (step * period)) * step * period
            if abs(x - nearest) < boxes[via] + width / 2 + spacing - 1e-4:
                crowded += 1
    report.item("reserved tracks clear", crowded == 0, f"{crowded} supply vias within spacing of a reserved track")


def check_scan(report, design, reset_syncs):
    def in_reset_sync(name):
        return any(name.startswith(prefix + "/") for prefix in reset_syncs)

    # spare flops are held to their own rules by the spare check
    flops = {name: one["master"] for name, one in design["components"].items()
             if re.match(r"(DFF|SDF|ASYNC_DFF)", one["master"]) and not name.startswith("spare_")}
    plain = sorted(name for name, master in flops.items() if not master.startswith("SDF") and not in_reset_sync(name))
    scanned_syncs = sorted(name for name, master in flops.items() if master.startswith("SDF") and in_reset_sync(name))
    scan = sum(master.startswith("SDF") for master in flops.values())
    report.item("scan flops", not plain and scan > 0, f"{scan} scan flops, {len(plain)} other flops outside the reset synchronizers" + (f": {plain[:4]}" if plain else ""))
    report.item("reset synchronizers", not scanned_syncs and any(in_reset_sync(name) for name in flops),
                f"{sum(in_reset_sync(name) for name in flops)} synchronizer flops kept plain, {len(scanned_syncs)} swapped")

    # scan_en reaches every test enable through buffers and pairs of inverters
    drivers = {}
    for net, info in design["nets"].items():
        for instance, pin in info["pins"]:
            drivers.setdefault(net, []).append((instance, pin))
    by_instance = {}
    for net, pins in drivers.items():
        for instance, pin in pins:
            by_instance.setdefault(instance, {})[pin] = net
    reached, waiting, seen = {}, [("scan_en", 0)], set()
    while waiting:
        net, inverted = waiting.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for instance, pin in drivers.get(net, []):
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "SE":
                reached[instance] = inverted
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINVDC)", master):
                output = by_instance.get(instance, {}).get("Y")
                if output:
                    waiting.append((output, inverted ^ bool(re.match(r"(INV|CKINVDC)", master))))
    scan_flops = [name for name, master in flops.items() if master.startswith("SDF")]
    missed = [name for name in scan_flops if reached.get(name) != 0]
    report.item("scan enable", scan_flops and not missed, f"{len(scan_flops) - len(missed)} of {len(scan_flops)} scan flops take scan_en on SE" + (f"; not: {missed[:3]}" if missed else ""))


def read_tech_layers():
    layers, layer = {}, None
    for line in (PLATFORM / "lef" / "asap7_tech_1x_201209.lef").read_text().splitlines():
        stripped = line.strip()
        if found := re.match(r"LAYER (\S+)$", stripped):
            layer = found.group(1)
            layers[layer] = {}
        elif found := re.match(r"END (\S+)", stripped):
            layer = None if found.group(1) == layer else layer
        elif layer and (found := re.match(r"(WIDTH|SPACING) ([\d.]+) ;", stripped)):
            layers[layer].setdefault(found.group(1).lower(), float(found.group(2)))
    return layers


def read_def_outline(path):
    """The die, the track grid and the signal pins of a DEF, without its cells and wiring."""
    design = {"tracks": {}, "pins": {}}
    units, section, statement = 1000.0, None, ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if found := re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped):
                units = float(found.group(1))
            elif found := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped):
                design["die"] = [int(value) / units for value in found.groups()]
            elif found := re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", stripped):
                axis, start, count, step, layer = found.groups()
                design["tracks"].setdefault((layer, axis), (int(start) / units, int(count), int(step) / units))
            elif re.match(r"PINS \d+ ;", stripped):
                section = "PINS"
            elif stripped.startswith("END PINS"):
                break
            elif section == "PINS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                text, statement = statement.strip(), ""
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N\b", text)
                shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if "+ SPECIAL" in text or not place or not shape:
                    continue
                x, y = int(place.group(1)), int(place.group(2))
                box = [int(value) for value in shape.groups()[1:]]
                design["pins"][text.split()[1]] = (shape.group(1), ((x + box[0]) / units, (y + box[1]) / units, (x + box[2]) / units, (y + box[3]) / units))
    return design


def read_abstract(path):
    """The outline, pin shapes and obstructions of a LEF abstract, by layer."""
    abstract = {"pins": {}, "uses": {}, "obstructions": {}}
    pin = layer = None
    in_obstructions = False
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if found := re.match(r"SIZE ([\d.]+) BY ([\d.]+) ;", stripped):
            abstract["size"] = (float(found.group(1)), float(found.group(2)))
        elif found := re.match(r"PIN (\S+)$", stripped):
            pin, layer = found.group(1), None
            abstract["pins"][pin] = {}
        elif pin and (found := re.match(r"USE (\S+) ;", stripped)):
            abstract["uses"][pin] = found.group(1)
        elif stripped == "OBS":
            in_obstructions, pin = True, None
        elif found := re.match(r"LAYER (\S+)( DESIGNRULEWIDTH \S+)? ;", stripped):
            layer = found.group(1)
        elif found := re.match(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", stripped):
            box = tuple(float(value) for value in found.groups())
            if in_obstructions:
                abstract["obstructions"].setdefault(layer, []).append(box)
            elif pin:
                abstract["pins"][pin].setdefault(layer, []).append(box)
            else:
                raise ValueError(f"a shape outside any pin or obstruction: {line}")
        elif pin and stripped == f"END {pin}":
            pin = None
        elif in_obstructions and stripped == "END":
            in_obstructions = False
    return abstract


def uncovered(boxes, region, holes):
    """A point of the region, outside the holes' x spans, that no box covers, or None."""
    x0, y0, x1, y1 = region
    edges = sorted({x0, x1} | {edge for box in boxes for edge in (box[0], box[2]) if x0 < edge < x1}
                   | {edge for hole in holes for edge in hole if x0 < edge < x1})
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        if right - left < 1e-4 or any(hole[0] < middle < hole[1] for hole in holes):
            continue
        reach = y0
        for low, high in sorted((box[1], box[3]) for box in boxes if box[0] <= middle <= box[2]):
            if low > reach + 1e-4:
                break
            reach = max(reach, high)
        if reach < y1 - 1e-4:
            return middle, reach
    return None


def check_abstract(report, design, abstract, settings, layers):
    x0, y0, x1, y1 = design["die"]
    size = abstract.get("size", (0, 0))
    report.item("abstract outline", abs(size[0] - (x1 - x0)) < 1e-3 and abs(size[1] - (y1 - y0)) < 1e-3,
                f"{size[0]} x {size[1]} um against the die's {x1 - x0:.3f} x {y1 - y0:.3f}")

    # each reserved track, with the layer's spacing either side, is free of every shape from edge to edge
    layer, period = settings["reserved_layer"], int(settings["reserved_track_period"])
    start, count, step = design["tracks"].get((layer, "X"), (0, 0, 0))
    reach = layers[layer]["width"] / 2 + layers[layer]["spacing"]
    tracks = [start + index * step for index in range(0, count, period)]
    spans = [(max(x0, x - reach), min(x1, x + reach)) for x in tracks]
    shapes = abstract["obstructions"].get(layer, []) + [box for pin in abstract["pins"].values() for box in pin.get(layer, [])]
    blocked = []
    for x, (left, right) in zip(tracks, spans):
        hits = [box for box in shapes if box[0] < right - 1e-4 and box[2] > left + 1e-4 and box[1] < y1 and box[3] > y0]
        if hits:
            blocked.append(f"x {x:.3f} under ({hits[0][0]} {hits[0][1]} {hits[0][2]} {hits[0][3]})")
    report.item("abstract reserved tracks", count and not blocked,
                f"{len(spans) - len(blocked)} of {len(spans)} reserved {layer} tracks free from the south edge to the north edge, "
                f"{2 * reach:.3f} um wide" + (f"; blocked: {blocked[:3]}" if blocked else ""))

    # everything else up to the reserved layer is obstructed
    gaps = []
    for metal in SIGNAL_LAYERS[:SIGNAL_LAYERS.index(layer) + 1]:
        spot = uncovered(abstract["obstructions"].get(metal, []), design["die"], spans if metal == layer else [])
        if spot:
            gaps.append(f"{metal} at ({spot[0]:.3f}, {spot[1]:.3f})")
    report.item("abstract obstructions", not gaps, f"M1 to {layer} obstructed outside the reserved tracks" if not gaps else f"open: {gaps}")

    # supply pins on the two top layers, the M9 straps running the height of the block
    wrong = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(net, {})
        straps = [box for box in pin.get("M9", []) if box[1] <= y0 + 1e-4 and box[3] >= y1 - 1e-4]
        if abstract["uses"].get(net) != use or not straps or not pin.get("M8"):
            wrong.append(f"{net}: use {abstract['uses'].get(net)}, {len(straps)} M9 straps, {len(pin.get('M8', []))} M8 shapes")
    report.item("abstract supply pins", not wrong, "; ".join(wrong) or "VDD and VSS on M8 and M9, with M9 straps from edge to edge")

    # signal pins where the router placed them
    moved = [name for name, (metal, box) in design["pins"].items()
             if not any(all(abs(a - b) < 1e-3 for a, b in zip(box, shape)) for shape in abstract["pins"].get(name, {}).get(metal, []))]
    report.item("abstract signal pins", design["pins"] and not moved,
                f"{len(design['pins']) - len(moved)} of {len(design['pins'])} pins of the DEF in place" + (f"; not: {moved[:4]}" if moved else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--reset-syncs", help="instances of cme_reset_sync, one a line")
    parser.add_argument("--abstract", help="hold this LEF abstract of the routed DEF to the reserved tracks, in place of the floorplan rules")
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings)
    if arguments.abstract:
        if not Path(arguments.abstract).is_file():
            sys.exit(f"cannot judge {arguments.abstract}: no such file")
        design = read_def_outline(arguments.def_file)
        abstract = read_abstract(arguments.abstract)
        if "die" not in design or "size" not in abstract:
            sys.exit(f"cannot judge {arguments.abstract}: no die area in {arguments.def_file} or no size in the abstract")
        report = Report()
        check_abstract(report, design, abstract, settings, read_tech_layers())
        print(f"{'ABSTRACT FAIL' if report.failures else 'ABSTRACT PASS'}: {report.failures} checks failed")
        sys.exit(1 if report.failures else 0)
    if not arguments.reset_syncs:
        parser.error("--reset-syncs is needed for the floorplan rules")
    reset_syncs = [line.strip() for line in Path(arguments.reset_syncs).read_text().splitlines() if line.strip()]
    design = read_def(arguments.def_file)
    sizes = read_sizes()
    missing = sorted({one["master"] for one in design["components"].values()} - sizes.keys())
    if missing or "die" not in design:
        sys.exit(f"cannot judge {arguments.def_file}: no die area or unknown cells {missing[:4]}")
    report = Report()
    check_outline(report, design, settings)
    check_utilization(report, design, settings, sizes)
    check_macros(report, design, settings, sizes)
    check_pins(report, design)
    check_layers(report, design, settings)
    check_scan(report, design, reset_syncs)
    print(f"{'FLOORPLAN FAIL' if report.failures else 'FLOORPLAN PASS'}: {report.failures} checks failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
