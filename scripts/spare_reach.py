#!/usr/bin/env python3
"""The distance at which a spare gate still serves a metal-only fix: the delay that the detour to the spare
and back adds to a path, from the slow corner's Liberty and the flow's wire values."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARIES = ["asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
             "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]

# signal wire of the flow (setRC.tcl): ohm and fF per um
WIRE_RESISTANCE = 32.3151
WIRE_CAPACITANCE = 0.173323

# the existing driver that a fix taps, and the pin that the fix drives at the end
DRIVER = "NAND2x1_ASAP7_75t_R"
SINK = ("SDFHx1_ASAP7_75t_R", "D")


def read_cells(names):
    cells = {}
    for library in LIBRARIES:
        path = PLATFORM / "lib" / "NLDM" / library
        text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        for found in re.finditer(r"\n  cell \((\S+)\) \{", text):
            name = found.group(1)
            if name not in names:
                continue
            end = text.find("\n  cell (", found.end())
            cells[name] = parse_cell(text[found.end():end if end > 0 else len(text)])
    missing = set(names) - cells.keys()
    if missing:
        sys.exit(f"cells not found in the slow Liberty: {sorted(missing)}")
    return cells


def parse_cell(body):
    cell = {"inputs": {}, "arcs": []}
    for found in re.finditer(r"\n    pin \((\S+)\) \{(.*?)\n    \}", body, re.S):
        pin, text = found.groups()
        if re.search(r"direction : input;", text):
            cell["inputs"][pin] = float(re.search(r"\n      capacitance : ([\d.]+);", text).group(1))
            continue
        limit = re.search(r"max_transition : ([\d.]+);", text)
        for timing in re.finditer(r"timing \(\) \{(.*?)\n      \}", text, re.S):
            arc = timing.group(1)
            if "combinational" not in arc and "rising_edge" not in arc:
                continue
            tables = {}
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                table = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", arc, re.S)
                if table:
                    slews = [float(value) for value in table.group(1).split(",")]
                    loads = [float(value) for value in table.group(2).split(",")]
                    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
                    tables[kind] = (slews, loads, rows)
            if len(tables) == 4:
                cell["arcs"].append({"from": re.search(r"related_pin : \"(\S+)\"", arc).group(1), "tables": tables,
                                     "limit": float(limit.group(1)) if limit else 320.0})
    return cell


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if value <= axis[i + 1]), len(axis) - 2)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def stage(cell, slew, load):
    """Worst delay and output transition of a cell over its arcs and both edges, in ps."""
    delay = transition = 0.0
    for arc in cell["arcs"]:
        for edge in ("rise", "fall"):
            delay = max(delay, lookup(arc["tables"][f"cell_{edge}"], slew, load))
            transition = max(transition, lookup(arc["tables"][f"{edge}_transition"], slew, load))
    return delay, transition


def wire(length, pin_load):
    """Elmore delay of an unbuffered wire and its lumped capacitance."""
    resistance = WIRE_RESISTANCE * length
    capacitance = WIRE_CAPACITANCE * length
    return resistance * (capacitance / 2 + pin_load) * 1e-3, capacitance


def detour(cells, spare, distance, input_slew):
    """What a fix adds when the spare stands at a distance from the point that it taps and drives."""
    driver, sink = cells[DRIVER], cells[SINK[0]]["inputs"][SINK[1]]
    spare_pin = max(cells[spare]["inputs"].values())
    base_delay, _ = stage(driver, input_slew, sink)
    in_delay, in_load = wire(distance, spare_pin)
    driver_delay, driver_slew = stage(driver, input_slew, in_load + spare_pin + sink)
    out_delay, out_load = wire(distance, sink)
    spare_delay, spare_slew = stage(cells[spare], driver_slew, out_load + sink)
    added = driver_delay - base_delay + in_delay + spare_delay + out_delay
    slew_limit = min(arc["limit"] for arc in cells[spare]["arcs"] + driver["arcs"])
    return added, max(driver_slew, spare_slew), slew_limit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="core_clk period, ps")
    parser.add_argument("--share", type=float, required=True, help="share of the period that a fix may add")
    parser.add_argument("--input-slew", type=float, default=40.0, help="transition at the tapped driver's input, ps")
    parser.add_argument("spares", nargs="+", help="combinational spare masters")
    arguments = parser.parse_args()
    budget = arguments.period * arguments.share
    cells = read_cells(set(arguments.spares) | {DRIVER, SINK[0]})
    print(f"budget {budget:.1f} ps ({arguments.share:.1%} of {arguments.period} ps) at SS, driver {DRIVER}, "
          f"sink {SINK[0]}/{SINK[1]}, wire {WIRE_RESISTANCE} ohm/um and {WIRE_CAPACITANCE} fF/um")
    print(f"{'spare':<22} {'reach um':>8} {'added ps':>8} {'slew ps':>8}")
    reaches = []
    for spare in arguments.spares:
        reach = 0.0
        for step in range(1, 2001):
            distance = step * 0.1
            added, slew, limit = detour(cells, spare, distance, arguments.input_slew)
            if added > budget or slew > limit:
                break
            reach = distance
        added, slew, _ = detour(cells, spare, reach, arguments.input_slew)
        reaches.append(reach)
        print(f"{spare:<22} {reach:>8.1f} {added:>8.1f} {slew:>8.1f}")
    print(f"reach of the slowest spare: {min(reaches):.1f} um")


if __name__ == "__main__":
    main()
