#!/usr/bin/env python3
"""Write a copy of a placed DEF that breaks every rule of the spare check once."""

import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()
head, rest = text.split("\nCOMPONENTS ", 1)
components, rest = rest.split("\nEND COMPONENTS", 1)
middle, rest = rest.split("\nNETS ", 1)
nets, tail = rest.split("\nEND NETS", 1)
names = re.findall(r"^\s+- (spare_\S+) (\S+)", components, re.M)


def first(pattern):
    for name, master in names:
        if re.fullmatch(pattern, name):
            return name
    sys.exit(f"no spare matches {pattern}")


def drop_pin(nets, instance, pin):
    changed = re.sub(rf" \( {re.escape(instance)} {pin} \)", "", nets)
    if changed == nets:
        sys.exit(f"{instance}/{pin} is on no net")
    return changed


def add_pin(nets, net, instance, pin):
    changed = re.sub(rf"^(\s+- {re.escape(net)}) ", rf"\1 ( {instance} {pin} ) ", nets, count=1, flags=re.M)
    if changed == nets:
        sys.exit(f"no net {net}")
    return changed


# the bank channel loses its clusters
channel = {name for name, _ in names if name.startswith("spare_channel_")}
components = "\n".join(line for line in components.split("\n") if not any(f"- {name} " in line for name in channel))
for name in channel:
    nets = re.sub(rf" \( {name} \S+ \)", "", nets)

# a cluster loses a cell, an input floats, an output drives logic
lost = first(r"spare_centre1_y\d+_aoi21_0")
components = "\n".join(line for line in components.split("\n") if f"- {lost} " not in line)
nets = re.sub(rf" \( {lost} \S+ \)", "", nets)
nets = drop_pin(nets, first(r"spare_west_y\d+_nand2_0"), "A")
nets = add_pin(nets, "core_rst_n", first(r"spare_west_y\d+_inv_0"), "Y")

# a spare flop joins a chain and another the clock tree
scan_flop = first(r"spare_east_y\d+_scanflop_0")
nets = add_pin(drop_pin(nets, scan_flop, "SE"), "scan_en", scan_flop, "SE")
flop = first(r"spare_east_y\d+_flop_0")
nets = add_pin(drop_pin(nets, flop, "CLK"), "core_clk", flop, "CLK")

# a spare moved by one site and another resized
moved = first(r"spare_centre2_y\d+_inv_1")
components = re.sub(rf"(- {moved} \S+ \+ FIXED \( )(\d+)", lambda found: found.group(1) + str(int(found.group(2)) + 54), components)
resized = first(r"spare_centre2_y\d+_nor2_0")
components = re.sub(rf"(- {resized}) NOR2x1_ASAP7_75t_R", r"\1 NOR2x2_ASAP7_75t_R", components)

# a revision twin away from its tie cell
components = re.sub(r"(- revision_twin_3 \S+ \+ FIXED \( )(\d+)", lambda found: found.group(1) + str(int(found.group(2)) + 2160), components)

Path(target).write_text(head + "\nCOMPONENTS " + components + "\nEND COMPONENTS" + middle + "\nNETS " + nets + "\nEND NETS" + tail)
