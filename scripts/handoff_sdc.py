#!/usr/bin/env python3
"""Write a mode's constraints as an SDC that stands alone, with the port budgets resolved on the layout."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
SOURCE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$", re.M)
SIGNOFF_PROCS = re.compile(r"^source /opt/signoff/sdc\.tcl\s*$\n?", re.M)
TREE = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}[ \t]*$", re.M)
PERIOD = re.compile(r"^# The period in ps is the variable CORE_PERIOD_PS:.*?^set core_period \$::env\(CORE_PERIOD_PS\)[ \t]*$", re.M | re.S)
EDGE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$\n?", re.M)
DELAY = re.compile(r"^(set_(?:input|output)_delay) \{\*\}\$(\w+) (-max|-min) (-?[\d.]+) (.*)$", re.M)


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 + len(CORNERS):
            sys.exit(f"{path}:{number}: unparsed line: {line!r}")
        clock, pin, *means = fields
        arrivals[clock] = {"pin": pin, "means": dict(zip(CORNERS, (float(mean) for mean in means)))}
    if not arrivals:
        sys.exit(f"{path}: no clocks")
    return arrivals


def inline(path):
    text = path.read_text()
    return SOURCE.sub(lambda found: inline(path.parent / found.group(1)).rstrip("\n"), text)


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def resolve(text, arrivals, corner):
    edges = {}
    for variable, clock in EDGE.findall(text):
        if clock not in arrivals:
            sys.exit(f"no arrival for {clock}")
        edges[variable] = clock

    # a note on where each clock's budgets count from, in place of the call to at_mean_arrival
    def note(found):
        clock = found.group(2)
        entry = arrivals[clock]
        means = ", ".join(f"{number(entry['means'][name])} ps at {name}" for name in CORNERS[:-1])
        means += f" and {number(entry['means'][CORNERS[-1]])} ps at {CORNERS[-1]}"
        if corner:
            return (f"# {clock} budgets count from the port, with the mean register clock arrival at {corner} "
                    f"({number(entry['means'][corner])} ps) added to input delays and taken from output delays\n")
        return (f"# {clock} budgets count from the mean register clock arrival, {means}.\n"
                f"# The reference pin is the register nearest that mean at every corner. To count the budgets from the\n"
                f"# {clock} port, add the corner's mean to each input delay and take it from each output delay.\n")

    def delay(found):
        command, variable, side, value, rest = found.groups()
        if variable not in edges:
            sys.exit(f"unresolved budget: {found.group(0)}")
        clock = edges[variable]
        if corner:
            mean = arrivals[clock]["means"][corner]
            plain = float(value) + mean if command == "set_input_delay" else float(value) - mean
            return f"{command} -clock {clock} {side} {number(plain)} {rest}"
        return f"{command} -clock {clock} -reference_pin [get_pins {{{arrivals[clock]['pin']}}}] {side} {value} {rest}"

    text = DELAY.sub(delay, text)
    text = EDGE.sub(note, text)
    if "{*}$" in text or "at_mean_arrival" in text:
        sys.exit("a budget is left unresolved")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the mode's file in constraints/")
    parser.add_argument("--arrivals", required=True, help="clock, reference pin and mean arrival at SS, TT and FF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", choices=CORNERS, help="budgets as plain numbers against the clock ports at this corner")
    parser.add_argument("--without", action="append", default=[], metavar="REGEX", help="leave out every line that matches")
    parser.add_argument("--core-period", required=True, help="the core_clk period in ps, which the file takes from CORE_PERIOD_PS")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    arrivals = read_arrivals(arguments.arrivals)
    text = inline(Path(arguments.sdc))
    text = SIGNOFF_PROCS.sub("", text)
    text, count = TREE.subn(r"# the clock trees are built\n\1", text)
    if count != 1:
        sys.exit(f"{arguments.sdc}: expected one propagated-clock block, found {count}")
    text, count = PERIOD.subn(f"# the period in ps\nset core_period {arguments.core_period}", text)
    if count != 1 and arguments.sdc.endswith("_func.sdc"):
        sys.exit(f"{arguments.sdc}: expected one core_clk period from CORE_PERIOD_PS, found {count}")
    if "CORE_PERIOD_PS)" in text:
        sys.exit(f"{arguments.sdc}: CORE_PERIOD_PS is left unresolved")
    text = resolve(text, arrivals, arguments.corner)
    for pattern in arguments.without:
        text = "".join(line for line in text.splitlines(keepends=True) if not re.search(pattern, line))
    text = re.sub(r"\n{3,}", "\n\n", text)
    header = f"# {arguments.title}\n\n" if arguments.title else ""
    Path(arguments.out).write_text(header + text.strip("\n") + "\n")


if __name__ == "__main__":
    main()
