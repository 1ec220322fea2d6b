#!/usr/bin/env python3
"""Compare a rebuilt layout, stage by stage, with a release's signed-off one from the archive."""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS",
            "GROUPS", "REGIONS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "STYLES")
WIRE_START = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\S+)")
HUNK = re.compile(r"^(\d+)(?:,(\d+))?([acd])(\d+)(?:,(\d+))?$")


class CompareError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def read_sums(path, release):
    """The release's stage DEFs and their signed-off SHA-256, in flow order."""
    stages = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)/(\S+)", line)
        if not match:
            raise CompareError(f"{path}:{number}: not a line of SHA-256 and release/file: {line}")
        if match.group(2) == release and match.group(3).endswith(".def"):
            stages.append((match.group(3), match.group(1)))
    if not stages:
        raise CompareError(f"{path} lists no stage of release {release}")
    if stages[-1][0] != "final.def":
        raise CompareError(f"{path}: the last stage of release {release} is {stages[-1][0]}, not final.def")
    return stages


def differing_lines(archived, rebuilt):
    """Line numbers of the archived and rebuilt files that a line diff marks as changed."""
    if shutil.which("diff") is None:
        raise CompareError("no diff command")
    result = subprocess.run(["diff", "--speed-large-files", str(archived), str(rebuilt)],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode > 1:
        raise CompareError(f"diff failed: {result.stderr.strip()}")
    old, new = set(), set()
    for line in result.stdout.splitlines():
        if line[:1] in "<>-" or line == "\\ No newline at end of file":
            continue
        match = HUNK.match(line)
        if not match:
            raise CompareError(f"unparsed line of diff: {line}")
        first, last, kind, first_new, last_new = match.groups()
        if kind != "a":
            old.update(range(int(first), int(last or first) + 1))
        if kind != "d":
            new.update(range(int(first_new), int(last_new or first_new) + 1))
    return old, new


def locate(path, numbers):
    """Section, statement and layer of each listed line of a DEF."""
    found = {}
    section = "header"
    statement = ""
    layer = ""
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if words:
                    if words[0] == "END" and len(words) > 1 and words[1] in SECTIONS:
                        section = "header"
                        statement = ""
                    elif words[0] in SECTIONS:
                        section = words[0]
                        statement = ""
                    elif words[0] == "-" and len(words) > 1:
                        statement = words[1]
                        layer = ""
                    wire = WIRE_START.search(line)
                    if wire:
                        layer = wire.group(1)
                if number in numbers:
                    found[number] = (section, statement, layer if WIRE_START.search(line) else "", line.strip())
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release")
    parser.add_argument("--sums", required=True, help="the archive's list of signed-off stage SHA-256")
    parser.add_argument("--archived", required=True, help="the archived final.def, unpacked")
    parser.add_argument("--folder", required=True, help="the folder of the rebuilt stage DEFs")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=PATH",
                        help="a rebuilt stage DEF that is not NAME in the folder")
    arguments = parser.parse_args()

    label = f"release {arguments.release}"
    try:
        stages = read_sums(arguments.sums, arguments.release)
        paths = {name: Path(arguments.folder) / name for name, _ in stages}
        for item in arguments.stage:
            name, _, path = item.partition("=")
            if name not in paths or not path:
                raise CompareError(f"--stage {item} names no stage of {label}")
            paths[name] = Path(path)

        final_sum = stages[-1][1]
        if sha256(arguments.archived) != final_sum:
            raise CompareError(f"the archived {arguments.archived} is not the signed-off final.def {final_sum[:16]}")

        first_stage = None
        for name, signed in stages:
            if not paths[name].is_file():
                raise CompareError(f"no rebuilt {paths[name]}")
            rebuilt = sha256(paths[name])
            same = rebuilt == signed
            print(f"{name:14} signed off {signed[:16]}  rebuilt {rebuilt[:16]}  {'equal' if same else 'differs'}")
            if not same and first_stage is None:
                first_stage = name

        old, new = differing_lines(arguments.archived, paths["final.def"])
        if not old and not new:
            if first_stage:
                print(f"{label}: final.def equal to the archive, though {first_stage} differs")
            else:
                print(f"{label}: equal")
            return 0

        archived_lines = locate(arguments.archived, old)
        rebuilt_lines = locate(paths["final.def"], new)
        sections = Counter(place[0] for place in list(archived_lines.values()) + list(rebuilt_lines.values()))
        layers = Counter(place[2] for place in list(archived_lines.values()) + list(rebuilt_lines.values())
                         if place[2])
        first = min(old | new)
        side, place = ("signed off", archived_lines[first]) if first in old else ("rebuilt", rebuilt_lines[first])
        print(f"{label}: final.def differs in {len(old) + len(new)} lines ({len(old)} signed off, {len(new)} rebuilt)")
        print(f"first stage that differs: {first_stage or 'final.def alone'}")
        print("lines by section: " + ", ".join(f"{name} {count}" for name, count in sorted(sections.items())))
        if layers:
            print("wire and via lines by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(layers.items())))
        print(f"first difference: line {first} ({side}), section {place[0]}"
              + (f", {place[1]}" if place[1] else "") + (f", layer {place[2]}" if place[2] else "")
              + f": {place[3][:120]}")
        print(f"DEF COMPARE FAIL: {label} rebuilt differs from the archive")
        return 1
    except CompareError as error:
        print(f"DEF COMPARE FAIL: {label}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
