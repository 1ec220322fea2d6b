#!/usr/bin/env python3
"""Setup and hold slack by mode and corner from sign-off reports, side by side."""

import argparse
import json
import re
import sys


def slacks(path):
    report = json.load(open(path))
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        sys.exit(f"{path} holds no slack check")
    table = {}
    for item in check["items"]:
        found = re.fullmatch(r"(setup|hold)/(\w+)/(\w+)", item["name"])
        if not found:
            continue
        value = re.match(r"(-?[\d.]+) ns", item["text"])
        if not value:
            sys.exit(f"{path}: cannot read {item['name']}: {item['text']}")
        table[found.groups()] = float(value.group(1)) * 1000
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LABEL=report.json")
    arguments = parser.parse_args()
    columns = [(label, slacks(path)) for label, path in (entry.split("=", 1) for entry in arguments.reports)]
    keys = sorted({key for _, table in columns for key in table},
                  key=lambda key: (key[0] != "setup", ["func", "shift", "capture"].index(key[1]), ["SS", "TT", "FF"].index(key[2])))
    print("check mode corner " + " ".join(label for label, _ in columns))
    for key in keys:
        values = [f"{table[key]:.1f}" if key in table else "-" for _, table in columns]
        print(" ".join(key) + " " + " ".join(values))


if __name__ == "__main__":
    main()
