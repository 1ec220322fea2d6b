#!/usr/bin/env python3
"""Power of the routed design by group, by kind and by unit, with its clock gating, idle figure and leakage."""

import argparse
import collections
import csv
import json
import math
import re
import statistics
import sys
import tomllib
from pathlib import Path

UNITS = ("u_ingress", "u_packer", "u_tracker", "u_bank_ctrl", "u_scatter", "u_host_if", "u_return_port",
         "u_apb_regs", "u_stop")
CLOCK_PORTS = ("core_clk", "host_clk", "dut_clk", "apb_clk", "scan_clk")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
HOLD = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ENABLE_FLOPS = {"$dffe", "$sdffe", "$adffe", "$sdffce", "$aldffe", "$dffsre", "$adlatch"}

GROUPS = (
    ("clock buffers and muxes", "clock network"),
    ("clock gates", "clock network"),
    ("register clock pins", "clock network"),
    ("macro clock pins", "clock network"),
    ("registers apart from clock pins", ""),
    ("combinational logic", ""),
    ("hold buffers", ""),
    ("spare and tie cells", ""),
    ("macros apart from clock pins", ""),
    ("locked macro adder", ""),
)


class CannotRun(Exception):
    pass


# inputs

def read_power_table(path, required=True):
    path = Path(path)
    if not path.is_file():
        if required:
            raise CannotRun(f"no power table at {path}")
        return None
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise CannotRun(f"{path}: columns {header}, expected {list(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise CannotRun(f"{path} line {number}: {len(fields)} fields")
            try:
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                raise CannotRun(f"{path} line {number}: a figure is not a number") from None
            if any(math.isnan(value) for value in figures):
                raise CannotRun(f"{path} line {number}: a figure is not a number")
            rows[fields[0]] = (fields[1], *figures)
    if not rows:
        raise CannotRun(f"{path} holds no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.startswith("set "):
                continue
            found = pattern.match(line.rstrip("\n"))
            if not found:
                raise CannotRun(f"{path} line {number}: cannot parse {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise CannotRun(f"{path} holds no activity")
    return activity


def pin_activity(activity, instance, pin):
    return activity.get(f"{instance.replace('/', '.')}.{pin}")


def read_netlist(path):
    text = Path(path).read_text()
    start = text.find(");")
    if not text.startswith("module") or start < 0:
        raise CannotRun(f"{path} is not a netlist")
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s*|[^()]*?)\s*\)", re.S)
    cells = {}
    for found in statement.finditer(text, start + 2):
        kind, name, body = found.groups()
        if kind in ("wire", "input", "output", "assign", "module"):
            continue
        pins = {}
        for pin in connection.finditer(body):
            net = pin.group(2).strip()
            if net.startswith("{"):
                pins[pin.group(1)] = [part.strip().lstrip("\\") for part in net[1:-1].split(",")]
            elif net:
                pins[pin.group(1)] = net.lstrip("\\")
        cells[name.lstrip("\\")] = (kind, pins)
    if not cells:
        raise CannotRun(f"{path} holds no cells")
    return cells


def connectivity(cells):
    drivers, sinks = {}, collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            for single in net if isinstance(net, list) else [net]:
                if pin in OUTPUT_PINS:
                    drivers[single] = (name, pin)
                else:
                    sinks[single].append((name, pin))
    return drivers, sinks


# classes

def clock_tree(cells, sinks):
    """Cells that pass a clock on, reached forward from the clock ports up to the clock pins."""
    tree, seen, front = set(), set(CLOCK_PORTS), list(CLOCK_PORTS)
    while front:
        net = front.pop()
        for name, pin in sinks.get(net, ()):
            kind = cells[name][0]
            if REGISTER.match(kind) or MACRO.match(kind) or (GATE.match(kind) and pin != "CLK"):
                continue
            if name in tree:
                continue
            tree.add(name)
            for out_pin, out_net in cells[name][1].items():
                if out_pin in OUTPUT_PINS and isinstance(out_net, str) and out_net not in seen:
                    seen.add(out_net)
                    front.append(out_net)
    return tree


def group_of(name, kind, tree):
    if SPARE.match(name) or TIE.match(kind):
        return "spare and tie cells"
    if HOLD.match(name):
        return "hold buffers"
    if GATE.match(kind):
        return "clock gates"
    if name in tree:
        return "clock buffers and muxes"
    if REGISTER.match(kind):
        return "registers"
    if MACRO.match(kind):
        return "macros"
    return "combinational logic"


def named_unit(name):
    top = re.split(r"[./\[]", name, maxsplit=1)[0]
    if top in UNITS:
        return top
    if top.startswith("u_"):
        return "other"
    return None


def assign_units(cells, drivers, sinks):
    """Units of the hierarchy, then of flat cells by the strict majority of what they drive, else by their
    drivers, else shared."""
    unit = {name: named_unit(name) for name in cells}
    for name, (kind, _) in cells.items():
        if SPARE.match(name):
            unit[name] = "shared"
    outputs = {name: [net for pin, net in pins.items() if pin in OUTPUT_PINS and isinstance(net, str)]
               for name, (_, pins) in cells.items() if unit[name] is None}
    inputs = {name: [net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS and isinstance(net, str)]
              for name in outputs}
    changed = True
    while changed:
        changed = False
        for name, nets in outputs.items():
            if unit[name] is not None:
                continue
            votes, waiting = collections.Counter(), False
            for net in nets:
                for sink, _ in sinks.get(net, ()):
                    if unit.get(sink) is None:
                        waiting = True
                    else:
                        votes[unit[sink]] += 1
            if waiting and not votes:
                continue
            if waiting:
                continue
            if votes:
                best, count = votes.most_common(1)[0]
                unit[name] = best if count * 2 > sum(votes.values()) else "shared"
                changed = True
    # cells that drive only ports or wait on a loop
    for _ in range(3):
        for name in outputs:
            if unit[name] is not None:
                continue
            votes = collections.Counter()
            for net in inputs[name]:
                driver = drivers.get(net)
                if driver and unit.get(driver[0]) is not None:
                    votes[unit[driver[0]]] += 1
            if votes:
                best, count = votes.most_common(1)[0]
                unit[name] = best if count * 2 > sum(votes.values()) else "shared"
    for name in outputs:
        if unit[name] is None:
            unit[name] = "shared"
    return unit


# clock gating

def gate_of_registers(cells, drivers, tree):
    """The nearest clock gate upstream of each register's clock pin, or None."""
    nearest = {}
    for name, (kind, pins) in cells.items():
        if not REGISTER.match(kind) or SPARE.match(name):
            continue
        net, gate = pins.get("CLK"), None
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            driver_name = driver[0]
            if GATE.match(cells[driver_name][0]):
                gate = driver_name
                break
            if driver_name not in tree:
                break
            input_nets = [value for pin, value in cells[driver_name][1].items()
                          if pin not in OUTPUT_PINS and isinstance(value, str)]
            if len(input_nets) != 1:
                break
            net = input_nets[0]
        nearest[name] = gate
    return nearest


def rtl_enable_banks(path, registers):
    """Enable flops of the RTL whose clock no clock gate drives, by signal, with their netlist registers."""
    design = json.loads(Path(path).read_text())
    top = design["modules"].get("cme_engine")
    if top is None:
        raise CannotRun(f"{path} holds no cme_engine")
    names = collections.defaultdict(list)
    for net_name, net in top["netnames"].items():
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((net.get("hide_name", 0), net_name, index + offset, len(net["bits"])))
    gated_clocks = {cell["connections"]["GCLK"][0] for cell in top["cells"].values()
                    if cell["type"].startswith("ICG")}
    by_signal = {}
    for register in registers:
        base = re.sub(r"\$_[A-Z0-9_]+_$", "", register)
        by_signal.setdefault(base, []).append(register)
    banks = collections.OrderedDict()
    for cell in top["cells"].values():
        if cell["type"] not in ENABLE_FLOPS or cell["connections"]["CLK"][0] in gated_clocks:
            continue
        source = cell["attributes"].get("src", "")
        module = Path(source.split(":")[0]).stem if source else "?"
        clock = min(names.get(cell["connections"]["CLK"][0], [(0, "?")]))[1]
        for bit in cell["connections"]["Q"]:
            # a flop bit has a name for each port it reaches; the netlist keeps the register's own
            candidates = sorted(names.get(bit, [(1, "?", 0, 1)]))
            signal, found = candidates[0][1], []
            for _, net_name, index, width in candidates:
                found = by_signal.get(f"{net_name}[{index}]" if width > 1 else net_name, [])
                if found:
                    signal = net_name
                    break
            bank = banks.setdefault((module, signal, clock), {"bits": 0, "registers": []})
            bank["bits"] += 1
            bank["registers"].extend(found)
    return banks


# tables

def milliwatts(value):
    return value * 1e3


def format_table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def write_csv(path, note, header, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {note}\n")
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limits", required=True, help="limits file with the locked macro adder")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-pins", required=True, help="power of registers and macros with only clock pins")
    parser.add_argument("--own", help="this run's repeat of the sign-off's table, for a check")
    parser.add_argument("--fast", help="the same table at FF")
    parser.add_argument("--idle", help="the same table from the idle simulation")
    parser.add_argument("--rtl-flops", help="the RTL's flops as JSON from synthesis")
    parser.add_argument("--run", default="signoff_2_0 of commit 8ed7fe5")
    parser.add_argument("--label", default="2_0", help="release in the names of the tables, as in power_2_0_groups.csv")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
    parser.add_argument("--out", required=True, help="folder of the CSVs")
    parser.add_argument("--tables", help="file for the tables, else standard output")
    arguments = parser.parse_args()
    note = f"generated by scripts/power_breakdown.py from run {arguments.run}"

    instances = read_power_table(arguments.instances)
    figures = json.loads(Path(arguments.report).read_text()).get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise CannotRun(f"{arguments.report} has no {key}")
    adder_each = tomllib.loads(Path(arguments.limits).read_text()).get("power", {}).get("macro_mw")
    if not adder_each:
        raise CannotRun(f"{arguments.limits} has no [power.macro_mw]")

    # the table against the figure
    macro_count = collections.Counter(row[0] for row in instances.values() if MACRO.match(row[0]))
    if set(macro_count) != set(adder_each):
        raise CannotRun(f"macros {sorted(macro_count)} but the adder names {sorted(adder_each)}")
    adder = {kind: count * adder_each[kind] / 1e3 for kind, count in macro_count.items()}
    table_total = sum(row[4] for row in instances.values())
    total = table_total + sum(adder.values())
    gap = 100 * (milliwatts(total) - figures["power_mw"]) / figures["power_mw"]
    if abs(gap) > arguments.tolerance:
        raise CannotRun(f"instances {milliwatts(table_total):.3f} mW and adder {milliwatts(sum(adder.values())):.3f} mW "
                        f"make {milliwatts(total):.3f} mW, {gap:+.2f} % from power_mw {figures['power_mw']:.3f}")

    activity = read_activity(arguments.activity)
    cells = read_netlist(arguments.netlist)
    clock_pins = read_power_table(arguments.clock_pins)
    logical = {name for name, row in instances.items() if not PHYSICAL.match(row[0])}
    missing = [name for name in logical if name not in cells]
    extra = [name for name, (kind, _) in cells.items() if not PHYSICAL.match(kind) and name not in instances]
    if missing or extra:
        raise CannotRun(f"{len(missing)} instances of the table are not in the netlist "
                        f"({missing[:3]}), {len(extra)} cells of the netlist are not in the table ({extra[:3]})")

    drivers, sinks = connectivity(cells)
    tree = clock_tree(cells, sinks)
    unit = assign_units(cells, drivers, sinks)

    # split of registers and macros
    rows = []
    physical = sum(row[4] for name, row in instances.items() if name not in logical)
    if physical:
        raise CannotRun(f"filler and tap cells draw {milliwatts(physical):.6f} mW; they have no group")
    for name in logical:
        kind, internal, switching, leakage, _ = instances[name]
        group = group_of(name, kind, tree)
        if group in ("registers", "macros"):
            if name not in clock_pins:
                raise CannotRun(f"{name} has no row in {arguments.clock_pins}")
            clock_internal = clock_pins[name][1]
            if clock_internal > internal * (1 + 1e-6) + 1e-12:
                raise CannotRun(f"{name}: clock-pin power {clock_internal} above its internal power {internal}")
            rest = "registers apart from clock pins" if group == "registers" else "macros apart from clock pins"
            pins = "register clock pins" if group == "registers" else "macro clock pins"
            rows.append((name, kind, pins, unit[name], clock_internal, 0.0, 0.0))
            rows.append((name, kind, rest, unit[name], internal - clock_internal, switching, leakage))
        else:
            rows.append((name, kind, group, unit[name], internal, switching, leakage))
    for kind, value in adder.items():
        rows.append((f"adder {kind}", kind, "locked macro adder", "adder", 0.0, 0.0, 0.0, value))
    output = []
    run_note = f"Run {arguments.run}, TT, workload {figures.get('workload_ns', '?')} ns."

    # by group
    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, set()])
    for row in rows:
        entry = by_group[row[2]]
        entry[0] += row[4]
        entry[1] += row[5]
        entry[2] += row[6]
        entry[3] += row[7] if len(row) > 7 else 0.0
        entry[4].add(row[0])
    group_rows, clock_sum = [], 0.0
    for group, parent in GROUPS:
        internal, switching, leakage, locked, names = by_group.get(group, [0, 0, 0, 0, set()])
        value = internal + switching + leakage + locked
        if parent:
            clock_sum += value
        group_rows.append([group, len(names), f"{milliwatts(value):.3f}", f"{100 * value / total:.1f}",
                           f"{milliwatts(internal):.3f}", f"{milliwatts(switching):.3f}", f"{milliwatts(leakage):.3f}"])
    group_rows.insert(4, ["clock network, sum of the four above", "", f"{milliwatts(clock_sum):.3f}",
                          f"{100 * clock_sum / total:.1f}", "", "", ""])
    group_rows.append(["total", "", f"{milliwatts(total):.3f}", "100.0", "", "", ""])
    header = ["group", "instances", "mW", "%", "internal mW", "switching mW", "leakage mW"]
    output.append(format_table(f"Power by group. {run_note}", header, group_rows))
    write_csv(Path(arguments.out) / f"power_{arguments.label}_groups.csv", note, header, group_rows)

    # by kind
    kinds = [sum(row[i] for row in instances.values()) for i in (1, 2, 3)]
    kind_rows = []
    for label, value, key in zip(("internal", "switching", "leakage"), kinds,
                                 ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        kind_rows.append([label, f"{milliwatts(value):.3f}", f"{figures[key]:.3f}", f"{100 * value / total:.1f}"])
    kind_rows.append(["locked macro adder", f"{milliwatts(sum(adder.values())):.3f}", "",
                      f"{100 * sum(adder.values()) / total:.1f}"])
    kind_rows.append(["total", f"{milliwatts(total):.3f}", f"{figures['power_mw']:.3f}", "100.0"])
    header = ["kind", "mW", "report.json mW", "%"]
    output.append(format_table(f"Power by kind. {run_note}", header, kind_rows))
    write_csv(Path(arguments.out) / f"power_{arguments.label}_kinds.csv", note, header, kind_rows)

    # by unit
    short = {"clock buffers and muxes": "clock tree", "clock gates": "gates", "register clock pins": "flop clk",
             "macro clock pins": "macro clk", "registers apart from clock pins": "flops rest",
             "combinational logic": "logic", "hold buffers": "hold", "spare and tie cells": "spare, tie",
             "macros apart from clock pins": "macros rest", "locked macro adder": "adder"}
    matrix = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for row in rows:
        matrix[row[3]][row[2]] += sum(row[4:])
    for name in logical:
        counts[unit[name]] += 1
    unit_rows = []
    order = list(UNITS) + ["other", "shared", "adder"]
    for name in order + sorted(set(matrix) - set(order)):
        if name not in matrix:
            continue
        values = matrix[name]
        unit_total = sum(values.values())
        unit_rows.append([name, counts.get(name, ""), *(f"{milliwatts(values[g]):.2f}" for g, _ in GROUPS),
                          f"{milliwatts(unit_total):.3f}", f"{100 * unit_total / total:.1f}"])
    unit_rows.append(["total", len(logical), *(f"{milliwatts(sum(matrix[u][g] for u in matrix)):.2f}" for g, _ in GROUPS),
                      f"{milliwatts(total):.3f}", "100.0"])
    header = ["unit", "cells", *(short[g] for g, _ in GROUPS), "mW", "%"]
    output.append(format_table(f"Power by unit in mW. {run_note}", header, unit_rows))
    write_csv(Path(arguments.out) / f"power_{arguments.label}_units.csv", note, header, unit_rows)

    # own repeat of the table
    if arguments.own:
        own = read_power_table(arguments.own)
        worst, worst_name = 0.0, ""
        for name in logical:
            if name not in own:
                raise CannotRun(f"{name} is not in {arguments.own}")
            difference = abs(own[name][4] - instances[name][4])
            if difference > worst:
                worst, worst_name = difference, name
        own_total = sum(row[4] for row in own.values())
        output.append(f"This run's repeat of the table: {milliwatts(own_total):.4f} mW against "
                      f"{milliwatts(table_total):.4f} mW, largest difference of an instance "
                      f"{worst * 1e6:.3f} uW ({worst_name or 'none'}).\n")

    # clock gating
    nearest = gate_of_registers(cells, drivers, tree)
    registers = sorted(nearest)
    gates = sorted(name for name, (kind, _) in cells.items() if GATE.match(kind))
    behind = collections.Counter(gate for gate in nearest.values() if gate)
    gate_rows = []
    for gate in gates:
        clock = pin_activity(activity, gate, "CLK")
        gated = pin_activity(activity, gate, "GCLK")
        enable = pin_activity(activity, gate, "ENA")
        if not clock or not gated or not enable:
            raise CannotRun(f"no activity for the pins of {gate}")
        share = gated[0] / clock[0] if clock[0] else 0.0
        gate_power = instances[gate][4]
        gate_rows.append([unit[gate], gate, cells[gate][0], behind[gate], f"{clock[0]:.4g}", f"{gated[0]:.4g}",
                          f"{share:.4f}", f"{enable[1]:.4f}", f"{milliwatts(gate_power):.4f}"])
    gate_rows.sort(key=lambda row: (order.index(row[0]) if row[0] in order else 99, row[1]))
    write_csv(Path(arguments.out) / f"power_{arguments.label}_clock_gates.csv", note,
              ["unit", "gate", "cell", "registers_behind", "clk_transitions_per_s", "gclk_transitions_per_s",
               "enabled_share", "ena_duty", "gate_mw"], gate_rows)
    summary = []
    per_unit = collections.defaultdict(list)
    for row in gate_rows:
        per_unit[row[0]].append(row)
    register_units = collections.Counter(unit[name] for name in registers)
    gated_units = collections.Counter(unit[name] for name, gate in nearest.items() if gate)
    clock_power_units = collections.defaultdict(lambda: [0.0, 0.0])
    for name, gate in nearest.items():
        clock_power_units[unit[name]][0 if gate else 1] += clock_pins[name][1]
    for name in order:
        if name not in register_units:
            continue
        shares = [float(row[6]) for row in per_unit.get(name, [])]
        summary.append([name, register_units[name], gated_units[name],
                        f"{100 * gated_units[name] / register_units[name]:.1f}", len(shares),
                        f"{min(shares):.3f}" if shares else "", f"{statistics.median(shares):.3f}" if shares else "",
                        f"{max(shares):.3f}" if shares else "",
                        f"{milliwatts(clock_power_units[name][0]):.3f}", f"{milliwatts(clock_power_units[name][1]):.3f}"])
    all_shares = [float(row[6]) for row in gate_rows]
    summary.append(["total", len(registers), sum(gated_units.values()),
                    f"{100 * sum(gated_units.values()) / len(registers):.1f}", len(gate_rows),
                    f"{min(all_shares):.3f}", f"{statistics.median(all_shares):.3f}", f"{max(all_shares):.3f}",
                    f"{milliwatts(sum(v[0] for v in clock_power_units.values())):.3f}",
                    f"{milliwatts(sum(v[1] for v in clock_power_units.values())):.3f}"])
    header = ["unit", "registers", "behind a gate", "%", "gates", "enabled min", "median", "max",
              "clk pins gated mW", "clk pins ungated mW"]
    output.append(format_table("Clock gating as laid out. Enabled share is GCLK transitions over CLK transitions "
                               f"in the workload of {arguments.run}.", header, summary))
    write_csv(Path(arguments.out) / f"power_{arguments.label}_gating.csv", note, header, summary)

    # clock-pin power of ungated registers in cycles where the register keeps its value
    keeping = collections.defaultdict(float)
    signals = collections.defaultdict(lambda: [0, 0.0, 0.0, ""])
    for name, gate in nearest.items():
        if gate:
            continue
        clock = pin_activity(activity, name, "CLK")
        data = pin_activity(activity, name, "QN") or pin_activity(activity, name, "Q")
        if not clock or not data:
            raise CannotRun(f"no activity for the clock or output of {name}")
        hold = min(1.0, max(0.0, 1 - 2 * data[0] / clock[0])) if clock[0] else 0.0
        keeping[unit[name]] += clock_pins[name][1] * hold
        signal = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_[A-Z0-9_]+_$", "", name))
        entry = signals[signal]
        entry[0] += 1
        entry[1] += clock_pins[name][1]
        entry[2] += clock_pins[name][1] * hold
        entry[3] = unit[name]
    signal_rows = [[entry[3], signal, entry[0], f"{milliwatts(entry[1]):.4f}", f"{milliwatts(entry[2]):.4f}"]
                   for signal, entry in sorted(signals.items(), key=lambda item: -item[1][1])]
    header = ["unit", "registers, generate and bit indices as [*]", "bits", "clock pins mW",
              "clock pins in cycles that keep the value mW"]
    write_csv(Path(arguments.out) / f"power_{arguments.label}_ungated_registers.csv", note, header, signal_rows)
    output.append(format_table(f"Ungated registers with the most clock-pin power (all in power_{arguments.label}_ungated_registers.csv).",
                               header, signal_rows[:20]))

    # clock buffers behind a gate or on the free-running tree
    buffer_split = collections.Counter()
    for name in tree:
        kind = cells[name][0]
        if GATE.match(kind):
            continue
        net, behind_gate = next((v for p, v in cells[name][1].items() if p not in OUTPUT_PINS and isinstance(v, str)), None), False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] not in tree:
                break
            if GATE.match(cells[driver[0]][0]):
                behind_gate = True
                break
            net = next((v for p, v in cells[driver[0]][1].items() if p not in OUTPUT_PINS and isinstance(v, str)), None)
        buffer_split[behind_gate] += instances[name][4]

    # macros
    macro_rows, macro_raw = [], []
    for name, (kind, pins) in sorted(cells.items()):
        if not MACRO.match(kind):
            continue
        enables = [pin for pin in ("ce_in", "wen_in", "ren_in") if pin in pins]
        duty = {pin: (pin_activity(activity, name, pin) or (None, None))[1] for pin in enables}
        if any(value is None for value in duty.values()):
            raise CannotRun(f"no activity for the enables of {name}")
        clocks = {pin: (pin_activity(activity, name, pin) or (0, 0))[0] for pin in ("clk", "wclk", "rclk") if pin in pins}
        clock_power = clock_pins[name][1]
        # idle clock edges: each clock pin's share weighted by its own enable
        if kind.startswith("fakeregfile"):
            weights = {"rclk": duty["ren_in"], "wclk": duty["wen_in"]}
        else:
            weights = {"clk": duty["ce_in"]}
        rate_sum = sum(clocks.values())
        idle = sum(clock_power * clocks[pin] / rate_sum * (1 - weights[pin]) for pin in clocks) if rate_sum else 0.0
        macro_raw.append((instances[name][4], clock_power, idle))
        macro_rows.append([name, kind, unit[name], " ".join(f"{p} {v:.4g}" for p, v in clocks.items()),
                           " ".join(f"{p} {v:.3f}" for p, v in duty.items()),
                           f"{milliwatts(instances[name][4]):.3f}", f"{milliwatts(clock_power):.3f}",
                           f"{milliwatts(idle):.3f}"])
    macro_rows.append(["total", "", "", "", "", *(f"{milliwatts(sum(r[i] for r in macro_raw)):.3f}" for i in range(3))])
    header = ["macro", "cell", "unit", "clock transitions/s", "enable duty", "total mW", "clock pins mW",
              "clock pins with enable low mW"]
    output.append(format_table(f"Macros in {arguments.run}.", header, macro_rows))
    write_csv(Path(arguments.out) / f"power_{arguments.label}_macros.csv", note, header, macro_rows)

    # ungated enable banks of the RTL
    if arguments.rtl_flops:
        banks = rtl_enable_banks(arguments.rtl_flops, registers)
        bank_rows = []
        for (module, signal, clock), bank in banks.items():
            mapped = sorted(set(bank["registers"]))
            power = sum(instances[name][4] for name in mapped)
            clock_power = sum(clock_pins[name][1] for name in mapped)
            bank_rows.append([module, signal, clock, bank["bits"], len(mapped), f"{milliwatts(power):.4f}",
                              f"{milliwatts(clock_power):.4f}"])
        bank_rows.sort(key=lambda row: -float(row[5]))
        header = ["module", "signal", "clock", "bits", "registers found", "mW", "clock pins mW"]
        write_csv(Path(arguments.out) / f"power_{arguments.label}_ungated_banks.csv", note, header, bank_rows)
        bank_rows.append(["total", "", "", sum(r[3] for r in bank_rows), sum(r[4] for r in bank_rows),
                          f"{sum(float(r[5]) for r in bank_rows):.3f}", f"{sum(float(r[6]) for r in bank_rows):.3f}"])
        output.append(format_table("Enable flops of the RTL whose clock no gate drives (feedback mux in the "
                                   "netlist), with the power of the registers they became.", header, bank_rows))

    # leakage by threshold voltage
    leakage_rows = []
    corners = [("TT", instances)]
    if arguments.fast:
        corners.append(("FF", read_power_table(arguments.fast)))
    sums = {}
    for corner, table in corners:
        for name in logical:
            if name not in table:
                raise CannotRun(f"{name} is not in the {corner} table")
            kind = table[name][0]
            flavour = FLAVOUR.search(kind)
            key = "macros" if MACRO.match(kind) else FLAVOUR_NAMES[flavour.group(1)] if flavour else "unknown"
            sums.setdefault(key, {}).setdefault(corner, [0.0, 0])
            sums[key][corner][0] += table[name][3]
            sums[key][corner][1] += 1
    for key in ("RVT", "LVT", "SLVT", "macros", "unknown"):
        if key not in sums:
            continue
        row = [key, sums[key]["TT"][1]]
        for corner, _ in corners:
            row.append(f"{milliwatts(sums[key][corner][0]):.4f}")
        leakage_rows.append(row)
    leakage_rows.append(["total", sum(r[1] for r in leakage_rows),
                         *(f"{sum(float(r[2 + i]) for r in leakage_rows):.4f}" for i in range(len(corners)))])
    header = ["threshold voltage", "cells", *(f"{corner} mW" for corner, _ in corners)]
    output.append(format_table(f"Leakage by threshold voltage, same activity as {arguments.run}.", header,
                               leakage_rows))
    write_csv(Path(arguments.out) / f"power_{arguments.label}_leakage.csv", note, header, leakage_rows)

    # causes by milliwatts
    macro_idle_edges = milliwatts(sum(row[2] for row in macro_raw))
    macro_clock = milliwatts(sum(row[1] for row in macro_raw))
    ungated_clock = milliwatts(sum(value[1] for value in clock_power_units.values()))
    kept = sum(keeping.values())
    hold_group = by_group["hold buffers"]
    slvt = sums.get("SLVT", {})
    macro_leakage = sums.get("macros", {})
    causes = [
        ["macro clock pins toggling with the macro's enable low", macro_idle_edges, macro_clock,
         "a clock gate on each macro's clock, enabled by its ce_in, wen_in or ren_in"],
        ["free-running clock tree buffers and muxes", milliwatts(buffer_split[False]),
         milliwatts(buffer_split[False] + buffer_split[True]),
         "gates nearer the root for held banks, fewer and smaller leaf buffers"],
        ["flop clock pins in ungated registers, cycles that keep the value", milliwatts(kept), ungated_clock,
         "clock gates on the banks that hold, first in " + ", ".join(
             name for name, _ in sorted(keeping.items(), key=lambda item: -item[1])[:3])],
        ["macro leakage", milliwatts(macro_leakage.get("TT", [0])[0]), milliwatts(macro_leakage.get("TT", [0])[0]),
         "none in the design; the macros' own figure"],
        ["hold buffers", milliwatts(sum(hold_group[:4])), milliwatts(sum(hold_group[:4])),
         "hold repair with fewer buffers, useful skew"],
        ["clock buffers behind clock gates", milliwatts(buffer_split[True]), milliwatts(buffer_split[True]),
         "already gated; smaller buffers only"],
        ["SLVT leakage", milliwatts(slvt.get("TT", [0])[0]), milliwatts(slvt.get("TT", [0])[0]),
         "LVT or RVT cells where the slack allows"
         + (f"; {milliwatts(slvt['FF'][0]):.3f} mW at FF" if "FF" in slvt else "")],
    ]
    causes.sort(key=lambda row: -row[1])
    cause_rows = [[index + 1, text, f"{value:.3f}", f"{whole:.3f}", lever]
                  for index, (text, value, whole, lever) in enumerate(causes)]
    header = ["rank", "cause", "mW at stake", "of mW", "lever"]
    output.append(format_table(f"Causes by the milliwatts at stake, TT, {arguments.run}.", header,
                               cause_rows))
    write_csv(Path(arguments.out) / f"power_{arguments.label}_causes.csv", note, header, cause_rows)

    # idle
    if arguments.idle:
        idle = read_power_table(arguments.idle)
        idle_groups = collections.defaultdict(float)
        for name in logical:
            if name not in idle:
                raise CannotRun(f"{name} is not in the idle table")
            idle_groups[group_of(name, idle[name][0], tree)] += idle[name][4]
        idle_total = sum(idle_groups.values()) + sum(adder.values())
        idle_rows = [[group, f"{milliwatts(value):.3f}"] for group, value in sorted(idle_groups.items())]
        idle_rows.append(["locked macro adder", f"{milliwatts(sum(adder.values())):.3f}"])
        idle_rows.append(["total", f"{milliwatts(idle_total):.3f}"])
        idle_kinds = [sum(idle[name][i] for name in logical) for i in (1, 2, 3)]
        idle_rows.append(["of which internal, switching, leakage",
                          " ".join(f"{milliwatts(value):.3f}" for value in idle_kinds)])
        output.append(format_table("Idle power, TT, from the idle simulation.", ["group", "mW"], idle_rows))
        write_csv(Path(arguments.out) / f"power_{arguments.label}_idle.csv",
                  f"generated by scripts/power_breakdown.py from {arguments.idle}, the idle simulation of the routed "
                  f"netlist, on the libraries and TT parasitics of run {arguments.run}", ["group", "mW"], idle_rows)

    text = "\n".join(output)
    if arguments.tables:
        Path(arguments.tables).write_text(text)
    print(text)
    print(f"POWER BREAKDOWN DONE: {milliwatts(total):.3f} mW against power_mw {figures['power_mw']:.3f} ({gap:+.3f} %)")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"POWER BREAKDOWN FAILED: {error}", file=sys.stderr)
        sys.exit(1)
