#!/usr/bin/env python3
"""Write a copy of a routed DEF with its first M2 via of NETS, or its first placed cell, moved by 36 units."""

import re
import sys

source, target, kind = sys.argv[1], sys.argv[2], sys.argv[3]
patterns = {
    "via": (r"^(\s+NEW M2 \( )(\d+)( \d+ \) VIA\S*\s*;?\s*)$", "NETS"),
    "cell": (r"^(\s+- \S+ \S+ .*\+ PLACED \( )(\d+)( \d+ \) \S+ ;\s*)$", "COMPONENTS"),
}
pattern, section = patterns[kind]
moved = None
inside = False
with open(source) as lines, open(target, "w") as out:
    for number, line in enumerate(lines, 1):
        if line.startswith(section + " "):
            inside = True
        elif line.startswith("END " + section):
            inside = False
        elif inside and moved is None:
            match = re.match(pattern, line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + 36}{match.group(3)}"
                moved = number
        out.write(line)
if moved is None:
    sys.exit(f"no {kind} to move in {section} of {source}")
print(f"{kind} of line {moved} moved by 36 units")
