#!/usr/bin/env python3
"""Layout metrics of the engine that the sign-off command does not measure."""

import argparse
import os
import re
import statistics
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [
    f"{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64")]

CORNERS = ("SS", "TT", "FF")
DOMAINS = ("core", "host", "dut", "apb")
INSERTION_LIMIT = 350.0
INSERTION_TARGET = 250.0
SKEW_LIMIT = 80.0
SKEW_DOMAINS = ("core", "host", "dut")
HOLD_MODES = ("func", "shift", "capture")
HOLD_BUFFER_LIMIT = 8.0
SLVT_LIMIT = 25.0
# The outline is fixed at RTL freeze for 50 % of the frozen design, so the routed layout may drift from it
# only by what repair and hold buffers add or take away, within 1 % of the core.
UTILIZATION_RANGE = (49.0, 51.0)
UTILIZATION_TARGET = 50.0

# Hold repair names each buffer that it inserts hold<number>, whatever cell it picks.
HOLD_BUFFER = re.compile(r"^hold\d+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")


class CannotRun(Exception):
    pass


class Table:
    def __init__(self, title):
        self.lines = [title, ""]
        self.failures = []

    def rows(self, header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        for row in [header] + rows:
            self.lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.lines.append("")

    def note(self, text):
        self.lines.append(text)

    def fail(self, rule, detail):
        self.failures.append(f"FAIL  {rule}: {detail}")

    def finish(self, out):
        self.lines += self.failures or ["PASS"]
        text = "\n".join(self.lines) + "\n"
        print(text, end="")
        if out:
            Path(out).parent.mkdir(parents=True, exist_ok=True)
            Path(out).write_text(text)
        return 1 if self.failures else 0


def ps(value):
    return f"{value:.1f}"


def percent(value):
    return f"{value:.2f} %"


def read_session(path, row_pattern):
    """Header and rows of one timing session's output; every line must parse."""
    if not Path(path).is_file():
        log = Path(path).with_suffix(".log")
        errors = [line for line in log.read_text(errors="replace").splitlines()
                  if re.search("error", line, re.I)] if log.is_file() else []
        raise CannotRun(f"no session output {path}" + (f", the session stopped: {errors[-1]}" if errors else ""))
    header, rows = {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if found := re.fullmatch(r"# (database|corner|mode|parasitics|clocks) (.+)", line):
            header[found.group(1)] = found.group(2)
        elif found := row_pattern.fullmatch(line):
            rows.append(found.groups())
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line[:80]}")
    missing = {"database", "corner", "mode", "parasitics", "clocks"} - header.keys()
    if missing:
        raise CannotRun(f"{path}: no {', '.join(sorted(missing))} in the header")
    return header, rows


def same_run(headers):
    for key in ("database", "parasitics"):
        values = {header[key] for header in headers}
        if len(values) != 1:
            raise CannotRun(f"the sessions differ in {key}: {', '.join(sorted(values))}")
    return headers[0]


# clock trees

CLOCK_ROW = re.compile(r"(core|host|dut|apb)\t(flop|latch|macro|data|logic)\t(\d+)\t(-?\d+\.\d+)\t(\S+)")


def clock_trees(arguments):
    sessions = {}
    for corner in CORNERS:
        for mode in ("func", "capture"):
            path = Path(arguments.sessions) / f"{corner}_{mode}.tsv"
            header, rows = read_session(path, CLOCK_ROW)
            if (header["corner"], header["mode"]) != (corner, mode):
                raise CannotRun(f"{path} holds corner {header['corner']} and mode {header['mode']}")
            sessions[corner, mode] = (header, rows)
    run = same_run([header for header, _ in sessions.values()])

    table = Table(f"clock trees of {run['database']}, parasitics {run['parasitics']}, clocks {run['clocks']}")
    if run["clocks"].startswith("ideal"):
        table.fail("clock trees", "the database has none, so every clock is ideal and no figure below is a tree's")

    register_rows, macro_rows, capture_rows = [], [], []
    for corner in CORNERS:
        for mode in ("func", "capture"):
            _, rows = sessions[corner, mode]
            arrivals = {domain: [] for domain in DOMAINS}
            macros = {domain: [] for domain in DOMAINS}
            for domain, kind, _, arrival, pin in rows:
                if abs(float(arrival)) > 1e6:
                    raise CannotRun(f"{corner} {mode}: no clock arrival at {pin}")
                if kind in ("flop", "latch"):
                    arrivals[domain].append(float(arrival))
                elif kind == "macro":
                    macros[domain].append(float(arrival))
                else:
                    table.fail("clock sinks", f"{corner} {mode}: the {domain} tree reaches {pin}, "
                               f"which is no register or macro clock pin")
            for domain in DOMAINS:
                if not arrivals[domain]:
                    raise CannotRun(f"{corner} {mode}: no register in the {domain}_clk tree")
            means = {domain: statistics.fmean(arrivals[domain]) for domain in DOMAINS}

            if mode == "capture":
                spread = max(means.values()) - min(means.values())
                capture_rows.append([corner] + [ps(means[domain]) for domain in DOMAINS] + [ps(spread)])
                continue
            for domain in DOMAINS:
                values = arrivals[domain]
                skew = max(values) - min(values)
                register_rows.append([corner, f"{domain}_clk", len(values), ps(min(values)), ps(means[domain]),
                                      ps(max(values)), ps(skew)])
                if corner == "SS" and max(values) > INSERTION_LIMIT:
                    table.fail("insertion", f"{domain}_clk reaches its last register at {ps(max(values))} ps "
                               f"at SS, over {ps(INSERTION_LIMIT)} ps")
                if domain in SKEW_DOMAINS and skew > SKEW_LIMIT:
                    table.fail("skew", f"{domain}_clk spreads {ps(skew)} ps at {corner}, over {ps(SKEW_LIMIT)} ps")
                if macros[domain]:
                    offsets = [value - means[domain] for value in macros[domain]]
                    macro_rows.append([corner, f"{domain}_clk", len(offsets), ps(min(offsets)), ps(max(offsets))])

    table.note("functional mode, flop and latch clock pins (ps)")
    table.rows(["corner", "clock", "registers", "earliest", "mean", "latest", "skew"], register_rows)
    table.note(f"limits: latest {ps(INSERTION_LIMIT)} ps at SS, skew {ps(SKEW_LIMIT)} ps in core_clk, host_clk "
               f"and dut_clk at every corner; target: about {ps(INSERTION_TARGET)} ps at TT")
    table.note("")
    table.note("macro clock pins, arrival less the mean register arrival of their clock (ps)")
    table.rows(["corner", "clock", "pins", "earliest", "latest"], macro_rows)
    table.note("capture mode, mean scan_clk arrival at the registers of each domain (ps)")
    table.rows(["corner"] + list(DOMAINS) + ["spread"], capture_rows)
    return table.finish(arguments.out)


# hold

HOLD_ROW = re.compile(r"(data_slack_ps|removal_slack_ps|gating_slack_ps|worst_slack_ps|violations|endpoint|clock)"
                      r"\t(\S+)")
HOLD_KINDS = ("data", "removal", "gating")


def hold(arguments):
    sessions, rows = [], []
    for corner in CORNERS:
        for mode in HOLD_MODES:
            path = Path(arguments.sessions) / f"{corner}_{mode}.tsv"
            header, fields = read_session(path, HOLD_ROW)
            if (header["corner"], header["mode"]) != (corner, mode):
                raise CannotRun(f"{path} holds corner {header['corner']} and mode {header['mode']}")
            values = dict(fields)
            missing = {f"{kind}_slack_ps" for kind in HOLD_KINDS} | {"worst_slack_ps", "violations", "endpoint",
                                                                     "clock"}
            missing -= values.keys()
            if missing:
                raise CannotRun(f"{path}: no {', '.join(sorted(missing))}")
            try:
                kinds = [None if values[f"{kind}_slack_ps"] == "none" else float(values[f"{kind}_slack_ps"])
                         for kind in HOLD_KINDS]
                worst, violations = float(values["worst_slack_ps"]), int(values["violations"])
            except ValueError as error:
                raise CannotRun(f"{path}: {error}")
            sessions.append(header)
            rows.append((corner, mode, kinds, worst, violations, values["endpoint"], values["clock"]))
    run = same_run(sessions)

    table = Table(f"hold of {run['database']}, parasitics {run['parasitics']}, clocks {run['clocks']}")
    table_rows = []
    for corner, mode, kinds, worst, violations, endpoint, clock in rows:
        table_rows.append([corner, mode] + ["-" if slack is None else ps(slack) for slack in kinds] +
                          [ps(worst), violations, f"{endpoint} ({clock})"])
        if worst < 0:
            table.fail("hold slack", f"{ps(worst)} ps at {corner} {mode}, {violations} endpoints, worst {endpoint}")
    table.note("worst hold slack by corner and mode, at register and macro pins and ports (data), at resets")
    table.note("(removal) and at clock gating checks inferred on logic cells (gating), in ps")
    table.rows(["corner", "mode", "data", "removal", "gating", "worst", "failing endpoints", "worst endpoint (clock)"],
               table_rows)

    design = read_def(arguments.def_file)
    masters = read_lefs()
    buffers = [(name, master) for name, master in design["components"] if HOLD_BUFFER.match(name)]
    buffer_area = sum(area(masters, master) for _, master in buffers)
    cell_area = sum(area(masters, master) for _, master in logic_cells(design, masters))
    if cell_area == 0:
        raise CannotRun(f"{arguments.def_file} holds no standard cell")
    share = 100.0 * buffer_area / cell_area
    table.note(f"hold buffers in {Path(arguments.def_file).name}, instances named hold<number> by hold repair")
    table.rows(["buffers", "buffer area (um2)", "standard-cell area (um2)", "share", "limit"],
               [[len(buffers), f"{buffer_area:.1f}", f"{cell_area:.1f}", percent(share),
                 percent(HOLD_BUFFER_LIMIT)]])
    if share > HOLD_BUFFER_LIMIT:
        table.fail("hold-buffer share", f"{percent(share)} of the standard-cell area, over {percent(HOLD_BUFFER_LIMIT)}")
    return table.finish(arguments.out)


# cells

def read_lefs():
    masters = {}
    for name in LEFS:
        path = PLATFORM / "lef" / name
        if not path.is_file():
            raise CannotRun(f"no LEF {path}")
        master = None
        for line in path.read_text(errors="replace").splitlines():
            if found := re.match(r"(?:MACRO|SITE)\s+(\S+)", line):
                master = found.group(1)
                masters.setdefault(master, {})
            elif master and (found := re.match(r"\s*CLASS\s+([^;]+?)\s*;", line)):
                masters[master].setdefault("class", found.group(1))
            elif master and (found := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                masters[master].setdefault("size", (float(found.group(1)), float(found.group(2))))
    return masters


def read_def(path):
    if not Path(path).is_file():
        raise CannotRun(f"no DEF {path}")
    design = {"components": [], "halos": {}, "rows": []}
    units, declared, in_components, statement, ended = None, None, False, "", False
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if found := re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped):
            units = float(found.group(1))
        elif found := re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", stripped):
            design["rows"].append((found.group(1), *map(int, found.groups()[1:])))
        elif stripped.startswith("ROW "):
            raise CannotRun(f"{path}: unparsed row: {stripped[:80]}")
        elif found := re.match(r"COMPONENTS (\d+) ;", stripped):
            declared, in_components = int(found.group(1)), True
        elif stripped == "END COMPONENTS":
            in_components, ended = False, True
        elif in_components:
            statement += " " + stripped
            if stripped.endswith(";"):
                found = re.match(r"\s*- (\S+) (\S+)", statement)
                if not found:
                    raise CannotRun(f"{path}: unparsed component: {statement.strip()[:80]}")
                name, master = found.groups()
                name = name.replace("\\", "")
                design["components"].append((name, master))
                if halo := re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement):
                    design["halos"][name] = tuple(int(value) for value in halo.groups())
                statement = ""
    if units is None or not ended or declared != len(design["components"]):
        raise CannotRun(f"{path}: no units or no whole COMPONENTS section")
    if not design["rows"]:
        raise CannotRun(f"{path}: no rows")
    design["units"] = units
    return design


def size(masters, master):
    if master not in masters or "size" not in masters[master]:
        raise CannotRun(f"no LEF size for {master}")
    return masters[master]["size"]


def area(masters, master):
    width, height = size(masters, master)
    return width * height


def kind_of(masters, master):
    if master not in masters or "class" not in masters[master]:
        raise CannotRun(f"no LEF class for {master}")
    cell_class = masters[master]["class"]
    if cell_class.startswith("BLOCK"):
        return "macro"
    if any(cell_class.startswith(physical) for physical in PHYSICAL_ONLY):
        return cell_class.lower().replace("core ", "")
    if cell_class.startswith("CORE"):
        return "logic"
    raise CannotRun(f"{master} is of class {cell_class}, neither a standard cell nor a macro")


def logic_cells(design, masters):
    return [(name, master) for name, master in design["components"] if kind_of(masters, master) == "logic"]


def slvt(arguments):
    design = read_def(arguments.def_file)
    masters = read_lefs()
    counts, flavours = {}, {"L": 0, "R": 0, "SL": 0}
    for _, master in design["components"]:
        kind = kind_of(masters, master)
        counts[kind] = counts.get(kind, 0) + 1
        if kind == "logic":
            found = FLAVOUR.search(master)
            if not found:
                raise CannotRun(f"no threshold flavour in the cell name {master}")
            flavours[found.group(1)] += 1
    cells = counts.get("logic", 0)
    if cells == 0:
        raise CannotRun(f"{arguments.def_file} holds no standard cell")
    share = 100.0 * flavours["SL"] / cells

    table = Table(f"threshold flavours of the standard cells in {Path(arguments.def_file).name}")
    table.rows(["flavour", "cells", "share"],
               [[name, flavours[vt], percent(100.0 * flavours[vt] / cells)]
                for name, vt in (("LVT", "L"), ("RVT", "R"), ("SLVT", "SL"))] + [["all", cells, ""]])
    table.rows(["left out", "cells"], [[label, counts.get(kind, 0)] for kind, label in (
        ("welltap", "taps and row ends"), ("spacer", "fillers and decaps"), ("antennacell", "antenna cells"),
        ("macro", "macros"))])
    table.note(f"limit: SLVT {percent(SLVT_LIMIT)} of the standard cells")
    table.note("")
    if share > SLVT_LIMIT:
        table.fail("SLVT share", f"{flavours['SL']} of {cells} cells, {percent(share)}, over {percent(SLVT_LIMIT)}")
    return table.finish(arguments.out)


def utilization(arguments):
    design = read_def(arguments.def_file)
    masters = read_lefs()
    units = design["units"]
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        width, height = size(masters, site)
        boxes.append((x, y, x + (columns - 1) * step_x + width * units, y + (rows - 1) * step_y + height * units))
    left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
    right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
    core = (right - left) * (top - bottom) / units ** 2

    cell_area, tap_area, macro_area, halo_area, macros, halos = 0.0, 0.0, 0.0, 0.0, 0, set()
    for name, master in design["components"]:
        kind = kind_of(masters, master)
        if kind == "logic":
            cell_area += area(masters, master)
        elif kind == "welltap":
            tap_area += area(masters, master)
        elif kind == "macro":
            macros += 1
            macro_area += area(masters, master)
            width, height = size(masters, master)
            west, south, east, north = (value / units for value in design["halos"].get(name, (0, 0, 0, 0)))
            halos.add((west, south, east, north))
            halo_area += (width + west + east) * (height + south + north) - width * height
    if macros == 0:
        raise CannotRun(f"{arguments.def_file} holds no macro")
    placed = cell_area + tap_area
    filled = 100.0 * (placed + macro_area) / core
    free = core - macro_area - halo_area
    beside = 100.0 * placed / free

    table = Table(f"utilization of {Path(arguments.def_file).name}")
    table.rows(["part", "area (um2)"], [
        ["core, bounding box of the rows", f"{core:.1f}"],
        ["standard cells without taps, fillers and decaps", f"{cell_area:.1f}"],
        ["taps and row ends", f"{tap_area:.1f}"],
        [f"macros ({macros})", f"{macro_area:.1f}"],
        ["halos around them, " + ", ".join(
            "/".join(f"{side:g}" for side in halo) + " um" for halo in sorted(halos)) + " (west/south/east/north)",
         f"{halo_area:.1f}"],
    ])
    low, high = arguments.range
    table.rows(["utilization", "value", "judged"], [
        ["standard cells, taps and macros over the core", percent(filled),
         f"{low:g} to {high:g} %, target {arguments.target:g} %"],
        ["standard cells and taps over the core less macros and halos", percent(beside), "no"],
    ])
    if not low <= filled <= high:
        table.fail("utilization", f"{percent(filled)}, outside {low:g} to {high:g} %")
    return table.finish(arguments.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("clock", "hold", "slvt", "utilization"):
        command = commands.add_parser(name)
        command.add_argument("--out", help="file that takes the table")
        if name in ("clock", "hold"):
            command.add_argument("--sessions", required=True, help="folder of the timing sessions' outputs")
        if name != "clock":
            command.add_argument("--def", dest="def_file", required=True)
        if name == "utilization":
            command.add_argument("--target", type=float, default=UTILIZATION_TARGET, help="percent of the core")
            command.add_argument("--range", type=float, nargs=2, default=UTILIZATION_RANGE, help="low and high percent")
    arguments = parser.parse_args()
    run = {"clock": clock_trees, "hold": hold, "slvt": slvt, "utilization": utilization}[arguments.command]
    try:
        sys.exit(run(arguments))
    except CannotRun as reason:
        text = f"FAIL  cannot run: {reason}\n"
        print(text, end="")
        if arguments.out:
            Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.out).write_text(text)
        sys.exit(2)


if __name__ == "__main__":
    main()
