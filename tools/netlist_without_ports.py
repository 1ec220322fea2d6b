#!/usr/bin/env python3
"""Turn the named output ports of a flat netlist into inner wires, for an equivalence check without them."""

import re
import sys


def main():
    names = set(sys.argv[1:])
    text = sys.stdin.read()
    module = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in module.group(1).split(",")]
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:module.start(1)] + kept + text[module.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
