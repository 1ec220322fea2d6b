#!/usr/bin/env python3
"""Compare the worst port slacks of the block's timing models with those of the flat routed block."""

import argparse
import sys
from pathlib import Path

GROUPS = ["west", "east", "south", "scan"]
CHECKS = ["setup", "hold"]
# the scan ports are timed only where the chains run
EXPECTED = {"func": ["west", "east", "south"], "shift": GROUPS, "capture": GROUPS}
FLOOR_PS = 5.0
SHARE = 0.01


class CannotRun(Exception):
    pass


def read_session(path):
    if not path.is_file():
        raise CannotRun(f"no session output {path}")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 3 and fields[2] == "none" and fields[0] in GROUPS and fields[1] in CHECKS:
            continue
        if len(fields) != 6 or fields[0] not in GROUPS or fields[1] not in CHECKS:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
        group, check, slack, period, clock, port = fields
        try:
            found[group, check] = {"slack": float(slack), "period": float(period), "clock": clock, "port": port}
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
    if not found:
        raise CannotRun(f"{path}: no port group was timed")
    return found


def compare(mode, corner, flat, model, lines):
    failures = []
    lines.append(f"{mode} {corner}")
    lines.append(f"  {'group':6} {'check':6} {'flat (ps)':>10} {'model (ps)':>11} {'apart':>7} {'limit':>6}  clock, port of the flat run")
    for group in GROUPS:
        for check in CHECKS:
            key = (group, check)
            if key not in flat and key not in model:
                if group in EXPECTED[mode]:
                    failures.append(f"{mode} {corner} {group} {check}: timed on neither side")
                continue
            if key not in flat or key not in model:
                side = "flat run" if key not in flat else "model"
                failures.append(f"{mode} {corner} {group} {check}: missing in the {side}")
                lines.append(f"  {group:6} {check:6} {'-' if key not in flat else flat[key]['slack']:>10} "
                             f"{'-' if key not in model else model[key]['slack']:>11}")
                continue
            period = min(flat[key]["period"], model[key]["period"])
            limit = max(FLOOR_PS, SHARE * period)
            apart = model[key]["slack"] - flat[key]["slack"]
            lines.append(f"  {group:6} {check:6} {flat[key]['slack']:>10.2f} {model[key]['slack']:>11.2f} "
                         f"{apart:>+7.2f} {limit:>6.1f}  {flat[key]['clock']}, {flat[key]['port']}")
            if abs(apart) > limit:
                failures.append(f"{mode} {corner} {group} {check}: model {model[key]['slack']:.2f} ps against flat "
                                f"{flat[key]['slack']:.2f} ps, {abs(apart):.2f} ps apart, limit {limit:.1f} ps")
    lines.append("")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True, help="folder of MODE_CORNER_flat.tsv and MODE_CORNER_model.tsv")
    parser.add_argument("--modes", nargs="+", required=True, choices=sorted(EXPECTED))
    parser.add_argument("--corners", nargs="+", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines, failures, compared = [], [], 0
    try:
        for mode in arguments.modes:
            for corner in arguments.corners:
                flat = read_session(Path(arguments.sessions) / f"{mode}_{corner}_flat.tsv")
                model = read_session(Path(arguments.sessions) / f"{mode}_{corner}_model.tsv")
                failures += compare(mode, corner, flat, model, lines)
                compared += len(set(flat) & set(model))
    except CannotRun as reason:
        lines.append(f"FAIL  cannot run: {reason}")
        lines.append("MODEL CHECK FAIL: the check could not run")
        failures.append("cannot run")
    else:
        lines += [f"FAIL  {failure}" for failure in failures]
        lines.append(f"MODEL CHECK {'FAIL' if failures else 'PASS'}: {compared} slacks compared, "
                     f"{len(failures)} outside the limit or missing")
    text = "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
