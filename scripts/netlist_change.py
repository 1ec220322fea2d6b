#!/usr/bin/env python3
"""Apply change lists of the metal-only ECO stage to a flat Verilog netlist, for test inputs of the checks."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\s*\.(\w+)\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+ |\w+)\s*;", re.M)


def fail(where, message):
    print(f"{where}: {message}", file=sys.stderr)
    sys.exit(1)


def bare(name):
    return name.strip().lstrip("\\")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("changes", nargs="+", help="change lists, applied in order")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[bare(match.group(2))] = {"cell": match.group(1), "pins": pins, "span": match.span(), "changed": False}
    nets = {bare(name) for name in DECLARATION.findall(text)}
    created = []

    def known(net):
        return bare(net) in nets or re.sub(r"\[\d+\]$", "", bare(net)) in nets

    for path in args.changes:
        for number, line in enumerate(open(path), 1):
            where = f"{path}:{number}"
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            words = [word.replace("\\[", "[").replace("\\]", "]") for word in words]
            command, arguments = words[0], words[1:]
            if command == "create_net" and len(arguments) == 1:
                if known(arguments[0]):
                    fail(where, f"net {arguments[0]} exists")
                nets.add(arguments[0])
                created.append(arguments[0])
                continue
            if command not in ("connect", "disconnect") or len(arguments) != (3 if command == "connect" else 2):
                fail(where, f"not a change: {line.strip()}")
            name, pin = arguments[0], arguments[1]
            if name not in instances:
                fail(where, f"no instance {name}")
            entry = instances[name]
            if command == "disconnect":
                if not entry["pins"].get(pin):
                    fail(where, f"{name}/{pin} is open")
                del entry["pins"][pin]
            else:
                if entry["pins"].get(pin):
                    fail(where, f"{name}/{pin} is on {entry['pins'][pin]}")
                if not known(arguments[2]):
                    fail(where, f"no net {arguments[2]}")
                entry["pins"][pin] = verilog_name(arguments[2])
            entry["changed"] = True

    # rewritten instances, from the end so that the spans hold
    for name, entry in sorted(instances.items(), key=lambda item: item[1]["span"][0], reverse=True):
        if not entry["changed"]:
            continue
        pins = ",\n    ".join(f".{pin}({net})" for pin, net in entry["pins"].items())
        start, end = entry["span"]
        text = text[:start] + f" {entry['cell']} {verilog_name(name)} ({pins});\n" + text[end:]

    if created:
        header = re.search(r"^module\s+\w+\s*\(.*?\);\n", text, re.S | re.M)
        declarations = "".join(f" wire {verilog_name(net)};\n" for net in created)
        text = text[:header.end()] + declarations + text[header.end():]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"{sum(entry['changed'] for entry in instances.values())} instances changed, {len(created)} nets created")


if __name__ == "__main__":
    main()
