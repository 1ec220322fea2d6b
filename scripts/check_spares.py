#!/usr/bin/env python3
"""Hold the spare clusters and the revision tie cells of a DEF to the rules of the specification's Spare
cells section."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import PLATFORM, Report, bounds, read_def, read_sizes

SPARE_NAME = re.compile(r"^spare_(\w+?)_y(\d{3})_([a-z0-9]+)_(\d+)$")
REVISION_TIE = re.compile(r"^u_apb_regs\.g_revision\[(\d)\]\.u_tie/")
TIE_OUTPUT = {"TIEHI": "H", "TIELO": "L"}


def read_spare_settings(path):
    text = Path(path).read_text()
    settings = {}
    for name in ("spare_low_ties", "spare_half_width", "spare_row_pitch", "spare_reach", "macro_halo"):
        found = re.search(rf"^set {name} (\S+)$", text, re.M)
        if not found:
            sys.exit(f"cannot judge: no {name} in {path}")
        settings[name] = float(found.group(1))
    mix = re.search(r"^set spare_mix \{(.*?)\}", text, re.M | re.S)
    strips = re.search(r"^set spare_strips \{(.*?)\}", text, re.M)
    if not mix or not strips:
        sys.exit(f"cannot judge: no spare_mix or spare_strips in {path}")
    words = mix.group(1).split()
    if len(words) % 3:
        sys.exit(f"cannot judge: spare_mix in {path} is not a list of kind, master and count")
    settings["mix"] = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    settings["strips"] = strips.group(1).split()
    return settings


def read_eco_list(path):
    """The last net that the list gives each pin it names, None for an open pin."""
    pins = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"cannot judge: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace("\\", "").split()
        if not words:
            continue
        if words[0] == "create_net" and len(words) == 2:
            continue
        if words[0] == "disconnect" and len(words) == 3:
            pins[(words[1], words[2])] = None
        elif words[0] == "connect" and len(words) == 4:
            pins[(words[1], words[2])] = words[3]
        else:
            sys.exit(f"cannot judge: {path}:{number} is no change of a metal-only ECO: {line.strip()}")
    if not pins:
        sys.exit(f"cannot judge: {path} names no pin")
    return pins


def read_directions(masters):
    directions = {}
    for lef in sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
        master = pin = None
        for line in lef.read_text(errors="replace").splitlines():
            if found := re.match(r"MACRO\s+(\S+)", line):
                master = found.group(1) if found.group(1) in masters else None
            elif master and (found := re.match(r"\s*PIN\s+(\S+)", line)):
                pin = found.group(1)
            elif master and pin and (found := re.match(r"\s*DIRECTION\s+(\w+)", line)):
                directions.setdefault(master, {})[pin] = found.group(1)
    missing = set(masters) - directions.keys()
    if missing:
        sys.exit(f"cannot judge: no pin directions for {sorted(missing)}")
    return directions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout to judge")
    parser.add_argument("--placed", required=True, help="the placed DEF where the spares were first put")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--revision", required=True, help="the revision that the tie cells must give, such as 0x01")
    parser.add_argument("--eco", help="the change list of a metal-only ECO, whose spares may be connected as it says")
    arguments = parser.parse_args()
    settings = read_spare_settings(arguments.settings)
    listed = read_eco_list(arguments.eco) if arguments.eco else {}
    listed_instances = {instance for instance, _ in listed}
    design = read_def(arguments.def_file)
    placed = read_def(arguments.placed)
    sizes = read_sizes()
    components = {name.replace("\\", ""): one for name, one in design["components"].items()}
    if "die" not in design or not design["rows"] or not components:
        sys.exit(f"cannot judge {arguments.def_file}: no die area, rows or components")
    report = Report()

    # nets by pin; the points of routed wires are no pins
    pins_of = {net: [(instance.replace("\\", ""), pin) for instance, pin in info["pins"]
                     if instance != "*" and not re.fullmatch(r"-?\d+", instance)]
               for net, info in design["nets"].items()}
    net_of = {pin: net for net, pins in pins_of.items() for pin in pins}
    plain = {net: net.replace("\\", "") for net in pins_of}

    # pins of the list, each on the net that it gives
    unlike = []
    for (instance, pin), net in sorted(listed.items(), key=str):
        found = net_of.get((instance, pin))
        if (plain[found] if found else None) != net:
            unlike.append(f"{instance}/{pin} on {plain[found] if found else 'no net'}, the list gives {net or 'no net'}")

    # A load that the list puts on a cluster's tie net is no fault of the tie or of the other spares on it.
    def foreign(net, prefix):
        return [pin for pin in pins_of.get(net, []) if not pin[0].startswith(prefix + "_")
                and listed.get(pin, "") != plain.get(net)]

    # clusters and their mix
    spares = {name: one for name, one in components.items() if name.startswith("spare_")}
    clusters = {}
    badly_named = []
    for name, one in spares.items():
        found = SPARE_NAME.match(name)
        if not found:
            badly_named.append(name)
            continue
        region, height, kind, index = found.groups()
        clusters.setdefault(f"spare_{region}_y{height}", {}).setdefault(kind, []).append((name, one))
    incomplete = []
    for cluster, kinds in sorted(clusters.items()):
        for kind, (master, count) in settings["mix"].items():
            cells = kinds.get(kind, [])
            if len(cells) != count or any(one["master"] != master or one["status"] != "FIXED" for _, one in cells):
                incomplete.append(f"{cluster}: {len(cells)} {kind} of {count} {master}")
        for kind in kinds.keys() - settings["mix"].keys():
            incomplete.append(f"{cluster}: {kind} is no kind of the mix")
    complete = [cluster for cluster in clusters if not any(item.startswith(cluster + ":") for item in incomplete)]
    area = sum(sizes[one["master"]][0] * sizes[one["master"]][1] for one in spares.values())
    report.item("spare clusters", complete and not incomplete and not badly_named,
                f"{len(complete)} complete clusters of {len(clusters)}, {len(spares)} cells, {area:.1f} um2"
                + (f"; {'; '.join((incomplete + badly_named)[:4])}" if incomplete or badly_named else ""))

    # reach from every point of the standard-cell rows, by strip
    halo = settings["macro_halo"]
    macros = []
    for one in components.values():
        if one["master"].startswith("fake"):
            x0, y0, x1, y1 = bounds(one, sizes)
            macros.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    core_left = min(row[0] for row in design["rows"])
    core_right = max(row[2] for row in design["rows"])
    edges = sorted({round(core_left, 3), round(core_right, 3)} | {round(box[0], 3) for box in macros} | {round(box[2], 3) for box in macros})
    if len(edges) - 1 != len(settings["strips"]):
        sys.exit(f"cannot judge: {len(edges) - 1} strips between the macro columns, the settings name {len(settings['strips'])}")
    centres = []
    for cluster in complete:
        boxes = [bounds(one, sizes) for kind in clusters[cluster].values() for _, one in kind]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2, (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    worst = {strip: (0.0, None) for strip in settings["strips"]}
    held = {strip: 0 for strip in settings["strips"]}
    for x, _ in centres:
        for strip, left, right in zip(settings["strips"], edges, edges[1:]):
            if left <= x < right:
                held[strip] += 1
    for index, (left, low, right, high) in enumerate(design["rows"]):
        if index % 4:
            continue
        y = (low + high) / 2
        x = left + 0.25
        while x < right:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
                distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
                strip = next(name for name, a, b in zip(settings["strips"], edges, edges[1:]) if a <= x <= b)
                if distance > worst[strip][0]:
                    worst[strip] = (distance, (round(x, 2), round(y, 2)))
            x += 1.0
    for strip in settings["strips"]:
        distance, point = worst[strip]
        report.item(f"spare reach {strip}", distance <= settings["spare_reach"],
                    f"{held[strip]} clusters, farthest point {point} at {distance:.1f} um, limit {settings['spare_reach']:.1f} um")
    lacking = [strip for strip in ("west", "channel", "east") if held.get(strip, 0) == 0]
    report.item("spare regions", not lacking, "the west strip, the bank channel and the east strip hold clusters"
                + (f"; none in {', '.join(lacking)}" if lacking else ""))

    # inputs tied within the cluster, outputs open
    directions = read_directions({one["master"] for one in spares.values()})
    floating, wrong_tie, driven, scan, clock = [], [], [], [], []
    used = {instance for (instance, pin), net in listed.items() if net and (instance in spares or instance.startswith("revision_twin_"))
            and plain.get(net_of.get((instance, pin))) == net}
    for name, one in sorted(spares.items()):
        master = one["master"]
        cluster = SPARE_NAME.match(name)
        prefix = f"spare_{cluster.group(1)}_y{cluster.group(2)}" if cluster else name
        tie = next((kind for kind in TIE_OUTPUT if master.startswith(kind)), None)
        for pin, direction in directions[master].items():
            net = net_of.get((name, pin))
            if pin in ("VDD", "VSS") or (name, pin) in listed:
                continue
            if direction == "OUTPUT":
                if tie:
                    if net is None or foreign(net, prefix):
                        wrong_tie.append(f"{name}/{pin} drives {'nothing' if net is None else 'outside its cluster'}")
                        used.add(name)
                elif net is not None:
                    driven.append(f"{name}/{pin} on {net}")
                    used.add(name)
                continue
            if net is None:
                floating.append(f"{name}/{pin}")
                continue
            drivers = [(instance, driver) for instance, driver in pins_of[net]
                       if instance.startswith(prefix + "_") and driver in TIE_OUTPUT.values()]
            expected = "H" if pin in ("RESETN", "SETN") else "L"
            tied = len(drivers) == 1 and drivers[0][1] == expected and not foreign(net, prefix)
            if not tied:
                used.add(name)
                wrong = f"{name}/{pin} on {net}"
                if pin in ("SI", "SE"):
                    scan.append(wrong)
                elif pin == "CLK":
                    clock.append(wrong)
                else:
                    wrong_tie.append(wrong)
    report.item("spare inputs tied", not floating and not wrong_tie,
                f"{len(floating)} floating inputs, {len(wrong_tie)} inputs or tie cells outside their cluster's ties"
                + (f": {'; '.join((floating + wrong_tie)[:4])}" if floating or wrong_tie else ""))
    report.item("spare outputs open", not driven, f"{len(driven)} spare outputs connected" + (f": {'; '.join(driven[:4])}" if driven else ""))
    report.item("spares off scan chains", not scan, f"{len(scan)} scan inputs or enables of spare flops not tied low"
                + (f": {'; '.join(scan[:4])}" if scan else ""))
    report.item("spares off clock trees", not clock, f"{len(clock)} clock pins of spare flops not tied low"
                + (f": {'; '.join(clock[:4])}" if clock else ""))

    # kept as placed
    first = {name: one for name, one in placed["components"].items() if name.startswith("spare_")}
    changed = [f"{name} removed" for name in sorted(first.keys() - spares.keys())]
    changed += [f"{name} added" for name in sorted(spares.keys() - first.keys())]
    for name in sorted(first.keys() & spares.keys()):
        before, after = first[name], spares[name]
        for field in ("master", "x", "y", "orient", "status"):
            if before[field] != after[field]:
                changed.append(f"{name} {field} {before[field]} -> {after[field]}")
    report.item("spares kept", first and not changed, f"{len(first)} spares of {Path(arguments.placed).name} compared"
                + (f"; {'; '.join(changed[:4])}" if changed else ""))

    # Revision tie cells and their twins. A list may move a bit from its tie cell to the twin, and the cell
    # that drives must then give the revision's value while the other stays open.
    revision = int(arguments.revision, 0)
    problems, nets = [], set()
    for bit in range(8):
        ties = [(name, one) for name, one in components.items()
                if (found := REVISION_TIE.match(name)) and int(found.group(1)) == bit and one["master"].startswith("TIE")]
        twin = components.get(f"revision_twin_{bit}")
        expected = "TIEHI" if revision >> bit & 1 else "TIELO"
        if len(ties) != 1 or twin is None:
            problems.append(f"bit {bit}: {len(ties)} tie cells, twin {'missing' if twin is None else 'present'}")
            continue
        name, tie = ties[0]
        if {tie["master"][:5], twin["master"][:5]} != set(TIE_OUTPUT):
            problems.append(f"bit {bit}: {tie['master']} with twin {twin['master']}, not one of each value")
            continue
        outputs = {cell: net_of.get((cell, TIE_OUTPUT[one["master"][:5]])) for cell, one in ((name, tie), (f"revision_twin_{bit}", twin))}
        driving = [cell for cell, net in outputs.items() if net is not None]
        if len(driving) != 1:
            problems.append(f"bit {bit}: {len(driving)} of the tie cell and its twin connected")
            continue
        driver = driving[0]
        net = outputs[driver]
        if not components[driver]["master"].startswith(expected):
            problems.append(f"bit {bit}: {driver} ({components[driver]['master']}) drives, revision {arguments.revision} needs {expected}")
        if driver != name:
            used.add(driver)
            if not {name, driver} <= listed_instances:
                problems.append(f"bit {bit}: the twin drives, and the ECO list {'names not both cells' if listed else 'is not given'}")
        loads = [pin for pin in pins_of.get(net, []) if pin[0] != driver]
        if net != f"revision_{bit}" or not loads or net in nets:
            problems.append(f"bit {bit}: net {net} with {len(loads)} loads, revision_{bit} expected")
        nets.add(net)
        tie_box, twin_box = bounds(tie, sizes), bounds(twin, sizes)
        if abs(tie_box[1] - twin_box[1]) > 1e-3 or min(abs(tie_box[2] - twin_box[0]), abs(twin_box[2] - tie_box[0])) > 1e-3 \
                or tie["status"] != "FIXED" or twin["status"] != "FIXED":
            problems.append(f"bit {bit}: twin not fixed beside the tie cell")
    report.item("revision cells", not problems, f"eight tie cells for revision {arguments.revision}, each on its net revision_N with its twin beside it"
                + (f"; {'; '.join(problems[:4])}" if problems else ""))

    # every pin of the list as it says, and every used spare in it
    if arguments.eco:
        unlisted = [f"{name} used but not in the list" for name in sorted(used - listed_instances)]
        report.item("eco list", not unlike and not unlisted,
                    f"{len(listed) - len(unlike)} of the {len(listed)} pins of {Path(arguments.eco).name} on the nets it gives, {len(used)} spares and twins used, "
                    f"{len(used & listed_instances)} of them in the list"
                    + (f"; {'; '.join((unlike + unlisted)[:4])}" if unlike or unlisted else ""))

    print(f"{'SPARES FAIL' if report.failures else 'SPARES PASS'}: {report.failures} checks failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
