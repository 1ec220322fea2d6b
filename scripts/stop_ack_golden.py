#!/usr/bin/env python3
"""Write release 1.1's routed netlist with release 1.2's RTL change in plain logic, as the golden of the ECO
netlist's equivalence check."""

import argparse
import re
import sys

CAPTURE = "spare_centre2_y038_flop_0"
SETTLE = "spare_centre2_y038_scanflop_0"
PRDATA3 = "u_apb_regs.apb_prdata[3]$"
CAPTURED = "u_apb_regs.captured_q$"
RESET_BYPASS = "u_apb_reset/u_bypass"
STATUS_WORD = 0x002

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"golden: {message}", file=sys.stderr)
    sys.exit(1)


def bare(name):
    return name.strip().lstrip("\\")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def revision_value(rtl):
    match = re.search(r"REVISION\s*=\s*8'h([0-9A-Fa-f]{2})\s*;", open(rtl).read())
    if not match:
        fail(f"no REVISION = 8'hNN in {rtl}")
    return int(match.group(1), 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--rtl", required=True, help="cme_apb_regs.sv with the REVISION of the change")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = open(args.base).read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), bare(match.group(2)), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span())
        for pin in ("Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"):
            if pin in pins and pins[pin]:
                drivers[bare(pins[pin])] = (name, cell, pins)

    def instance(prefix):
        found = [name for name in instances if name == prefix or (prefix.endswith("$") and name.startswith(prefix))]
        if len(found) != 1:
            fail(f"{len(found)} instances match {prefix}")
        return found[0]

    # Every signal of the patch comes from what the RTL names, never from a net that the change list chose.
    # The kit's flops give the inverse of D on QN, so the D of apb_prdata[3] is the next read data itself and
    # the QN of captured_q is its inverse.

    # the APB clock root, above the tree's buffers
    prdata3 = instance(PRDATA3)
    clock = bare(instances[prdata3][1]["CLK"])
    while clock in drivers and drivers[clock][1].startswith("BUF"):
        clock = bare(drivers[clock][2]["A"])
    if clock not in drivers:
        fail(f"the clock of {prdata3} reaches no cell")

    reset = bare(instances[instance(RESET_BYPASS)][1]["Y"])
    captured_pins = instances[instance(CAPTURED)][1]
    if "QN" not in captured_pins:
        fail(f"{CAPTURED} has no QN output")
    captured = bare(captured_pins["QN"])
    old_next = bare(instances[prdata3][1]["D"])

    for name in (CAPTURE, SETTLE):
        if name not in instances:
            fail(f"no spare flop {name}")
        if instances[name][1].get("QN") or instances[name][1].get("Q"):
            fail(f"spare flop {name} already drives a net")
        if re.search(rf"\bwire {re.escape(name)};", text):
            fail(f"a net is named {name}")

    # revision tie cells and their nets
    revision = revision_value(args.rtl)
    ties = {}
    for name in instances:
        match = re.fullmatch(r"u_apb_regs\.g_revision\[(\d)\]\.u_tie/_1_", name)
        if match:
            ties[int(match.group(1))] = name
    if sorted(ties) != list(range(8)):
        fail(f"revision tie cells found for bits {sorted(ties)}")

    # edits, from the end of the file so that the spans hold
    edits = []
    for name in (CAPTURE, SETTLE):
        edits.append((instances[name][2], ""))
    span = instances[prdata3][2]
    body = text[span[0]:span[1]]
    edits.append((span, re.sub(r"\.D\([^()]*\)", ".D(golden_prdata3_next)", body)))
    revision_nets = []
    for bit, name in sorted(ties.items()):
        pins, span = instances[name][1:]
        outputs = [pin for pin in ("H", "L") if pins.get(pin)]
        if len(outputs) != 1:
            fail(f"{name} drives no revision net")
        net = bare(pins[outputs[0]])
        revision_nets.append((bit, net))
        body = text[span[0]:span[1]]
        edits.append((span, re.sub(rf"\.{outputs[0]}\([^()]*\)", "", body)))
    for span, replacement in sorted(edits, reverse=True):
        text = text[:span[0]] + replacement + text[span[1]:]

    # the RTL's logic, before endmodule
    reset_net = verilog_name(reset)
    patch = [
        "",
        f" reg {CAPTURE};",
        f" reg {SETTLE};",
        " wire golden_captured;",
        " wire golden_status_read;",
        " wire golden_prdata3_next;",
        f" always @(posedge {verilog_name(clock)}) begin",
        f"  {CAPTURE} <= {reset_net} & stop_ack;",
        f"  {SETTLE} <= {reset_net} & {CAPTURE};",
        " end",
        f" assign golden_captured = ~{verilog_name(captured)};",
        f" assign golden_status_read = {reset_net} & apb_psel & ~golden_captured"
        f" & (apb_paddr[11:2] == 10'd{STATUS_WORD});",
        f" assign golden_prdata3_next = {verilog_name(old_next)} | (golden_status_read & {SETTLE});",
    ]
    patch += [f" assign {verilog_name(net)} = 1'b{(revision >> bit) & 1};" for bit, net in revision_nets]
    end = text.rfind("endmodule")
    if end < 0 or text.count("endmodule") != 1:
        fail("the base is not one flat module")
    text = text[:end] + "\n".join(patch) + "\n" + text[end:]

    # cells without pins
    text = re.sub(r"^ (FILLER|TAPCELL)\w* \w+ \(\);\n", "", text, flags=re.M)

    with open(args.out, "w") as out:
        out.write(text)
    print(f"golden: clock {clock}, reset {reset}, captured_q {captured}, old D {old_next}, "
          f"revision 0x{revision:02X}")


if __name__ == "__main__":
    main()
