#!/usr/bin/env python3
"""Coupling delay on hold ends against their slack, from extracted coupling capacitance."""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")

# The constraints drive every input port with this cell.
PORT_DRIVER = "BUFx4_ASAP7_75t_L"

# Table row of the driver's input slew, in ps. Hold paths at the fast corner see 5 to 20 ps.
SLEW_PS = 10.0


class CannotRun(Exception):
    pass


def worst_ends(facts, count):
    """The worst hold ends of one sign-off session, from its per-end slack rows (ns), or every end for a count
    of None."""
    ends = {}
    rows = 0
    with open(facts) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            if len(fields) < 7:
                raise CannotRun(f"{facts}: unparsed slack line: {line.strip()}")
            rows += 1
            end, slack = fields[5], float(fields[4]) * 1000.0
            if end not in ends or slack < ends[end]:
                ends[end] = slack
    if rows == 0:
        raise CannotRun(f"{facts}: no hold slack rows")
    return sorted(ends.items(), key=lambda item: item[1])[:count], ends


def end_count(text):
    return None if text == "all" else int(text)


def read_paths(path):
    """Ends and the drivers along their paths, as the timing session wrote them."""
    ends = {}
    if not Path(path).is_file():
        raise CannotRun(f"{path}: no paths from the timing session")
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 3:
                ends[fields[1]] = {"slack": float(fields[2]), "stages": []}
            elif fields[0] == "stage" and len(fields) == 6 and fields[1] in ends:
                ends[fields[1]]["stages"].append(dict(zip(("side", "pin", "cell", "net"), fields[2:])))
            else:
                raise CannotRun(f"{path}: unparsed line: {line.strip()}")
    if not ends:
        raise CannotRun(f"{path}: no ends")
    return ends


def plain(name):
    return name.replace("\\", "")


def read_coupling(spef, nets):
    """Total coupling capacitance (fF) of each named net, from its own *CAP section."""
    wanted = {plain(net) for net in nets}
    names = {}
    coupling = {}
    entries = 0
    scale = None
    current = None
    section = None
    with open(spef) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                name = plain(names.get(key, key))
                current = name if name in wanted else None
                if current is not None:
                    coupling[current] = 0.0
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "names" and re.match(r"\*\d+\s+\S", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif section == "names" and line.startswith("*"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    entries += 1
                    if current is not None:
                        coupling[current] += float(fields[3])
    if scale is None:
        raise CannotRun(f"{spef}: no *C_UNIT line")
    if entries == 0:
        raise CannotRun(f"{spef}: no coupling capacitance entries")
    missing = wanted - coupling.keys()
    if missing:
        raise CannotRun(f"{spef}: {len(missing)} path nets not extracted, such as {sorted(missing)[0]}")
    return {net: value * scale for net, value in coupling.items()}, entries


def liberty_groups(text, keyword):
    """Blocks `keyword (name) { ... }` of a Liberty text, by brace matching."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth:
            opening, closing = text.find("{", index), text.find("}", index)
            if closing == -1:
                raise CannotRun(f"unbalanced braces in {keyword} {match.group(1)}")
            if opening != -1 and opening < closing:
                depth, index = depth + 1, opening + 1
            else:
                depth, index = depth - 1, closing + 1
        yield match.group(1), text[match.end():index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


def drive_resistances(liberty_files, cells):
    """Delay-versus-load slope (ps/fF, kilohm) of each cell's output arcs, the largest of its arcs."""
    slopes = {}
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        time = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
        load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.I)
        if not time or not load:
            raise CannotRun(f"{path}: no time or load unit")
        scale = {"ps": 1.0, "ns": 1000.0}[time.group(1)] / {"ff": 1.0, "pf": 1000.0}[load.group(1).lower()]
        for cell, body in liberty_groups(text, "cell"):
            if cell not in cells:
                continue
            worst = None
            for table_kind in ("cell_rise", "cell_fall"):
                for _, table in liberty_groups(body, table_kind):
                    slews = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table).group(1))
                    loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table).group(1))
                    values = numbers(re.search(r"values\s*\((.*)\)", table, re.S).group(1))
                    row = min(range(len(slews)), key=lambda i: abs(slews[i] - SLEW_PS))
                    delays = values[row * len(loads):(row + 1) * len(loads)]
                    slope = scale * (delays[1] - delays[0]) / (loads[1] - loads[0])
                    worst = slope if worst is None else max(worst, slope)
            if worst is not None:
                slopes[cell] = worst
    missing = cells - slopes.keys()
    if missing:
        raise CannotRun(f"no delay table for {len(missing)} driving cells, such as {sorted(missing)[0]}")
    return slopes


def command_ends(args):
    try:
        chosen, _ = worst_ends(args.facts, args.count)
    except CannotRun as error:
        print(f"FAIL  cannot run: {error}", file=sys.stderr)
        return 2
    Path(args.out).write_text("".join(f"{end}\n" for end, _ in chosen))
    return 0


def command_table(args):
    rows = []
    try:
        paths = {}
        facts = {}
        chosen = {}
        for mode in args.modes:
            paths[mode] = read_paths(Path(args.paths) / f"{mode}.tsv")
            worst, all_ends = worst_ends(Path(args.timing) / mode / args.corner / "sta.tsv", args.count)
            facts[mode] = all_ends
            chosen[mode] = [end for end, _ in worst]
            missing = set(chosen[mode]) - paths[mode].keys()
            if missing:
                raise CannotRun(f"{mode}: {len(missing)} ends not timed, such as {sorted(missing)[0]}")
        nets = {stage["net"] for mode in paths for end in chosen[mode] for stage in paths[mode][end]["stages"]
                if stage["net"] != "-"}
        cells = {PORT_DRIVER if stage["cell"] == "port" else stage["cell"]
                 for mode in paths for end in chosen[mode] for stage in paths[mode][end]["stages"]}
        coupling, entries = read_coupling(args.spef, nets)
        resistance = drive_resistances(args.liberty, cells)
    except CannotRun as error:
        Path(args.out).write_text(f"FAIL  cannot run: {error}\n")
        print(f"FAIL  cannot run: {error}")
        return 2

    for mode in args.modes:
        for end in chosen[mode]:
            timed = paths[mode][end]
            parts = {"data": 0.0, "launch_clock": 0.0, "capture_clock": 0.0}
            for stage in timed["stages"]:
                if stage["net"] == "-":
                    continue
                cell = PORT_DRIVER if stage["cell"] == "port" else stage["cell"]
                parts[stage["side"]] += resistance[cell] * coupling[plain(stage["net"])] * args.miller_swing
            slack = facts[mode][end]
            delta = sum(parts.values())
            rows.append((end, mode, slack, timed["slack"], parts, delta, slack - delta))

    rows.sort(key=lambda row: row[6])
    failing = [row for row in rows if row[6] < 0]
    scope = "every end" if args.count is None else f"the {args.count} worst ends"
    lines = [f"# parasitics {args.spef} ({entries} coupling entries)",
             f"# slack: sign-off, {args.corner}, {scope} of each mode; "
             f"Miller swing {args.miller_swing} on each net; drive slope at {SLEW_PS:.0f} ps input slew",
             f"{'end':<64} {'mode':<8} {'slack':>7} {'retimed':>7} {'data':>6} {'launch':>6} {'capture':>7} "
             f"{'delta':>6} {'left':>7}"]
    for end, mode, slack, retimed, parts, delta, left in rows:
        lines.append(f"{end:<64} {mode:<8} {slack:7.2f} {retimed:7.2f} {parts['data']:6.2f} "
                     f"{parts['launch_clock']:6.2f} {parts['capture_clock']:7.2f} {delta:6.2f} {left:7.2f}")

    # by mode
    summary = []
    for mode in args.modes:
        own = [row for row in rows if row[1] == mode]
        deltas = sorted(row[5] for row in own)
        apart = max(abs(row[2] - row[3]) for row in own)
        summary.append(f"{mode}: {len(own)} of {len(facts[mode])} ends, slack {min(row[2] for row in own):.2f} to "
                       f"{max(row[2] for row in own):.2f} ps, delta median {deltas[len(deltas) // 2]:.2f} ps, "
                       f"largest {deltas[-1]:.2f} ps, least left {own[0][6]:.2f} ps at {own[0][0]}, "
                       f"{sum(1 for row in own if row[6] < 0)} short, retimed slack within {apart:.2f} ps")
    lines += summary

    deltas = sorted(row[5] for row in rows)
    guard = math.ceil(max(deltas))
    padded = set()
    for mode in args.modes:
        padded |= {end for end, slack in facts[mode].items() if slack < guard}
    lines.append(f"estimated delta: median {deltas[len(deltas) // 2]:.2f} ps, largest {deltas[-1]:.2f} ps "
                 f"over {len(rows)} ends")
    lines.append(f"a guard of {guard} ps of hold slack would pad {len(padded)} ends "
                 f"({', '.join(f'{mode} {sum(1 for s in facts[mode].values() if s < guard)}' for mode in args.modes)})")
    if failing:
        lines.append(f"FAIL  {len(failing)} ends whose estimated coupling delta exceeds their hold slack, "
                     f"worst {failing[0][0]} in {failing[0][1]}: {failing[0][2]:.2f} ps slack, "
                     f"{failing[0][5]:.2f} ps delta")
    else:
        lines.append(f"PASS  the hold slack of every end covers its estimated coupling delta, least left "
                     f"{rows[0][6]:.2f} ps at {rows[0][0]} in {rows[0][1]}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(summary + lines[-3:]))
    if args.guard:
        write_guard(args, failing)
    return 1 if failing else 0


def write_guard(args, failing):
    """The ends whose delta exceeds their slack, with the hold the repair must add to each, for the ECO stage."""
    lines = [f"# generated by scripts/coupling_hold.py from {args.out}: each end whose estimated coupling delta",
             f"# exceeds its hold slack at {args.corner}, with the shortfall and a margin of {args.guard_margin:.0f} ps"]
    for end, mode, slack, _, _, delta, left in failing:
        if "/" not in end:
            raise SystemExit(f"{end}: a port end cannot be guarded at a register")
        lines.append(f"coupling_guard {mode} {{{end}}} {-left + args.guard_margin:.1f}")
    Path(args.guard).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    ends = commands.add_parser("ends", help="the worst hold ends of one sign-off session")
    ends.add_argument("--facts", required=True)
    ends.add_argument("--count", type=end_count, default="all", help="a number of ends, or all")
    ends.add_argument("--out", required=True)
    table = commands.add_parser("table", help="coupling delta against slack")
    table.add_argument("--timing", required=True, help="the sign-off's timing folder")
    table.add_argument("--paths", required=True, help="folder of the timing session's MODE.tsv")
    table.add_argument("--spef", required=True)
    table.add_argument("--liberty", nargs="+", required=True)
    table.add_argument("--modes", nargs="+", default=list(MODES))
    table.add_argument("--corner", default="FF")
    table.add_argument("--count", type=end_count, default="all", help="a number of ends, or all")
    table.add_argument("--miller-swing", type=float, default=1.0)
    table.add_argument("--out", required=True)
    table.add_argument("--guard", help="Tcl list of the failing ends with the hold each needs, for the ECO stage")
    table.add_argument("--guard-margin", type=float, default=2.0)
    args = parser.parse_args()
    return command_ends(args) if args.command == "ends" else command_table(args)


if __name__ == "__main__":
    sys.exit(main())
