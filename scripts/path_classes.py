#!/usr/bin/env python3
"""Group the worst core_clk setup paths of scripts/path_classes.tcl by class: worst slack, paths, depth."""

import argparse
import re
import sys
from pathlib import Path

MACROS = re.compile(r"^fake(ram|regfile)")
# (class, test on start, end and their cells); the first that matches binds
CLASSES = [
    ("macro read", lambda s, e, sc, ec: bool(MACROS.match(sc))),
    ("macro write", lambda s, e, sc, ec: bool(MACROS.match(ec))),
    ("tracker grant to candidate", lambda s, e, sc, ec: s.startswith("u_tracker.grant_q") and e.startswith("u_tracker.candidate")),
    ("tracker eligibility", lambda s, e, sc, ec: e.startswith("u_tracker.eligible_")),
    ("tracker, other", lambda s, e, sc, ec: e.startswith("u_tracker.")),
    ("packer reserve", lambda s, e, sc, ec: e.startswith("u_packer.")),
    ("scatter sequence check", lambda s, e, sc, ec: e.startswith("u_scatter.")),
    ("host FIFO pointers", lambda s, e, sc, ec: e.startswith("u_host_if.")),
    ("ingress", lambda s, e, sc, ec: e.startswith("u_ingress.")),
    ("from ports", lambda s, e, sc, ec: sc == "port"),
    ("other", lambda s, e, sc, ec: True),
]
COLUMNS = ["slack_ps", "cells", "cell_ps", "wire_ps", "start_clock", "start", "end", "start_cell", "end_cell", "cells_on_path"]


def read(path):
    header, rows = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            header.append(line[2:])
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            sys.exit(f"{path}:{number}: unparsed line: {line!r}")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("slack_ps", "cell_ps", "wire_ps"):
                row[key] = float(row[key])
            row["cells"] = int(row["cells"])
        except ValueError:
            sys.exit(f"{path}:{number}: unparsed line: {line!r}")
        rows.append(row)
    if not rows:
        sys.exit(f"{path}: no paths")
    return header, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=100, help="the worst so many paths of all path groups")
    arguments = parser.parse_args()
    header, rows = read(arguments.tsv)
    if len(rows) < arguments.count:
        sys.exit(f"{arguments.tsv}: {len(rows)} paths, fewer than {arguments.count}")
    # the macro paths that the session adds stand apart from the worst paths
    macro_rows = [row for row in rows if MACROS.match(row["start_cell"]) or MACROS.match(row["end_cell"])]
    rows = sorted(rows, key=lambda row: row["slack_ps"])[:arguments.count]
    groups = {}
    for row in rows:
        name = next(name for name, test in CLASSES
                    if test(row["start"], row["end"], row["start_cell"], row["end_cell"]))
        groups.setdefault(name, []).append(row)
    lines = [f"# {line}" for line in header]
    lines.append(f"# {len(rows)} worst setup paths to core_clk of all path groups, one for each end pin, by class")
    lines.append(f"{'class':28s} {'paths':>5s} {'worst ps':>9s} {'cells':>6s} {'cell ps':>8s} {'wire ps':>8s}  worst path")
    for name, group in sorted(groups.items(), key=lambda item: min(row["slack_ps"] for row in item[1])):
        worst = min(group, key=lambda row: row["slack_ps"])
        deepest = max(row["cells"] for row in group)
        lines.append(f"{name:28s} {len(group):5d} {worst['slack_ps']:9.1f} {worst['cells']:6d} {worst['cell_ps']:8.1f} "
                     f"{worst['wire_ps']:8.1f}  {worst['start']} -> {worst['end']} (deepest in class: {deepest} cells)")
    for kind, test in (("macro read", lambda row: MACROS.match(row["start_cell"])), ("macro write", lambda row: MACROS.match(row["end_cell"]))):
        group = [row for row in macro_rows if test(row)]
        if not group:
            sys.exit(f"{arguments.tsv}: no {kind} path to core_clk")
        worst = min(group, key=lambda row: row["slack_ps"])
        lines.append(f"worst {kind} of all: {worst['slack_ps']:.1f} ps, {worst['cells']} cells, {worst['start']} -> {worst['end']}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
