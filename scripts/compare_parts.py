#!/usr/bin/env python3
"""A before-and-after table of two sign-off runs (report.json and the func SS setup report of each), as RST:
setup and hold in every mode and corner, the layout figures that runs/signoff.csv records for the two
configurations, and the worst path of each path group at func SS. A figure or report that is missing, or a
line that does not parse, stops the table."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]
FIGURES = [("wire_length_um", "wire length (um)", "{:,.0f}"), ("power_mw", "power of the workload (mW)", "{:.2f}"),
           ("cell_area_um2", "standard-cell area (um2)", "{:,.1f}"), ("synth_cells", "cells after synthesis", "{:,.0f}")]


def load(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"cannot read {path}: {error}")
    return report


def figure(report, name, folder):
    if name not in report["figures"]:
        sys.exit(f"{folder}: no figure {name} in report.json")
    return report["figures"][name]


def worst_paths(folder):
    path = Path(folder) / "timing" / "func" / "SS" / "setup.rpt"
    try:
        text = path.read_text()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    worst = {}
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            sys.exit(f"{path}: unparsed path from {start}")
        value = float(slack.group(1)) * 1000
        name = group.group(1).strip()
        if name not in worst or value < worst[name][0]:
            worst[name] = (value, start, end.group(1))
    if not worst:
        sys.exit(f"{path}: no paths")
    return worst


def power_table(prefix, name, key, value):
    path = Path(f"{prefix}_{name}.csv")
    try:
        lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    rows = list(csv.DictReader(lines))
    if not rows or key not in rows[0] or value not in rows[0]:
        sys.exit(f"{path}: no columns {key!r} and {value!r}")
    return {row[key]: row[value] for row in rows}


def power_tables(prefixes, labels):
    text = ""
    for name, key, value, title in (("groups", "group", "mW", "Power of the workload by group (mW)"),
                                    ("kinds", "kind", "mW", "Power of the workload by kind (mW)"),
                                    ("units", "unit", "mW", "Power of the workload by unit (mW)"),
                                    ("idle", "group", "mW", "Idle power by group (mW)"),
                                    ("leakage", "threshold voltage", "TT mW", "Leakage at TT by threshold voltage (mW)"),
                                    ("leakage", "threshold voltage", "FF mW", "Leakage at FF by threshold voltage (mW)")):
        tables = [power_table(prefix, name, key, value) for prefix in prefixes]
        keys = list(tables[0]) + [item for item in tables[1] if item not in tables[0]]
        rows = [[item] + [found.get(item, "none") for found in tables] for item in keys]
        text += f"\n{title}\n\n" + table([key] + labels, rows)
    return text


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off run folder of the first part")
    parser.add_argument("--after", required=True, help="sign-off run folder of the second part")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--names", nargs=2, required=True, help="the configurations' names in the figures file")
    parser.add_argument("--figures", required=True, help="runs/signoff.csv, for the layout figures")
    parser.add_argument("--power", nargs=2, help="prefixes of the power tables, such as runs/power_2_0")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    reports = [load(arguments.before), load(arguments.after)]
    folders = [arguments.before, arguments.after]

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            cells = [f"{mode} {corner}"]
            for report, folder in zip(reports, folders):
                setup = figure(report, f"setup_slack_{mode}_{corner}_ns", folder) * 1000
                hold = figure(report, f"hold_slack_{mode}_{corner}_ns", folder) * 1000
                cells.append(f"{setup:+.1f} / {hold:+.1f}")
            rows.append(cells)
    text = "Setup and hold slack (ps) by mode and corner\n\n"
    text += table(["mode, corner"] + [f"{label}: setup / hold" for label in arguments.labels], rows)

    recorded = {}
    for number, line in enumerate(Path(arguments.figures).read_text().splitlines(), 1):
        fields = line.split(",")
        if len(fields) != 3:
            sys.exit(f"{arguments.figures}:{number}: unparsed line: {line!r}")
        recorded[(fields[0], fields[1])] = fields[2]
    rows = []
    for name, title, form in FIGURES:
        cells = [title]
        for config in arguments.names:
            if (config, name) not in recorded:
                sys.exit(f"{arguments.figures}: no {name} of {config}")
            cells.append(form.format(float(recorded[(config, name)])))
        rows.append(cells)
    text += "\nLayout figures of the sign-off, as recorded in the figures file\n\n" + table(["figure"] + arguments.labels, rows)

    paths = [worst_paths(folder) for folder in folders]
    rows = []
    for group in sorted(set(paths[0]) | set(paths[1])):
        cells = [group]
        for worst in paths:
            if group in worst:
                slack, start, end = worst[group]
                cells.append(f"{slack:+.1f} ps, ``{start}`` to ``{end}``")
            else:
                cells.append("none reported")
        rows.append(cells)
    text += "\nWorst setup path of each path group at func SS\n\n" + table(["path group"] + arguments.labels, rows)
    if arguments.power:
        text += power_tables(arguments.power, arguments.labels)
    Path(arguments.out).write_text(text)
    print(text)


if __name__ == "__main__":
    main()
