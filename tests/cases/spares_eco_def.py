#!/usr/bin/env python3
"""Write a copy of a DEF with the connections of a metal-only change list made, and no wire changed."""

import re
import sys
from pathlib import Path

change_list, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = Path(source).read_text()
head, rest = text.split("\nNETS ", 1)
count, rest = rest.split(" ;", 1)
nets, tail = rest.split("\nEND NETS", 1)
count = int(count)

for number, line in enumerate(Path(change_list).read_text().splitlines(), 1):
    words = line.split("#", 1)[0].split()
    if not words:
        continue
    where = f"{change_list}:{number}"
    if words[0] == "create_net" and len(words) == 2:
        nets += f"\n    - {words[1]} ;"
        count += 1
    elif words[0] == "disconnect" and len(words) == 3:
        pin = f" ( {words[1]} {words[2]} )"
        if nets.count(pin) != 1:
            sys.exit(f"{where}: {words[1]}/{words[2]} is on {nets.count(pin)} nets")
        nets = nets.replace(pin, "")
    elif words[0] == "connect" and len(words) == 4:
        changed = re.sub(rf"^(\s+- {re.escape(words[3])}) ", rf"\1 ( {re.escape(words[1])} {words[2]} ) ", nets, count=1, flags=re.M)
        if changed == nets:
            sys.exit(f"{where}: no net {words[3]}")
        nets = changed
    else:
        sys.exit(f"{where}: not a change: {line}")

Path(target).write_text(head + f"\nNETS {count} ;" + nets + "\nEND NETS" + tail)
