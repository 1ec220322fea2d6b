#!/usr/bin/env python3
"""Turn the named output ports of a netlist's top into inner wires, for an equivalence check without them."""

import re
import sys


def main():
    names = set(sys.argv[1:])
    text = sys.stdin.read()

    # the module that declares the ports; synthesis keeps the reset synchronizer as a module ahead of the top
    for module in re.finditer(r"module\s+\w+\s*\((.*?)\);(.*?)endmodule", text, re.S):
        if all(re.search(rf"^\s*output(\s+\[[^\]]*\])?\s+{re.escape(name)}\s*;", module.group(2), re.M) for name in names):
            break
    else:
        sys.exit(f"no module declares the outputs {' '.join(sorted(names))}")

    ports = [port.strip() for port in module.group(1).split(",")]
    kept = ", ".join(port for port in ports if port not in names)
    body = module.group(2)
    for name in names:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", body, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    text = text[:module.start(1)] + kept + text[module.end(1):module.start(2)] + body + text[module.end(2):]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
