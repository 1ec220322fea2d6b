#!/usr/bin/env python3
"""Hold buffers of the routed layout by the class of path that each one fixes and the session that needs it."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from metrics import CORNERS, HOLD_BUFFER, HOLD_MODES, CannotRun, Table, area, percent, read_def, read_lefs, \
    read_session, same_run  # noqa: E402

DOMAINS = ("core", "host", "dut", "apb")
SESSIONS = [(corner, mode) for corner in CORNERS for mode in HOLD_MODES]

# Slacks are written to 0.01 ps, and equal figures count as a tie. Ties go to the first session in the
# order of the hold table, SS to FF and func, shift, capture within a corner.
TIE = 0.005

CLASSES = {
    "shift": "scan shift (SI pin)",
    "macro": "macro input",
    "between": "capture-mode path between former domains",
    "inside": "functional path inside one domain",
    "port": "input port, test-mode input delay",
    "output": "output port",
    "reset": "reset pin (removal)",
    "other": "other",
}

KIND = r"(si|macro|data|reset|output|gating|scan_enable|clock)"
SLACK = r"(none|-?\d+\.\d+)"
ROWS = {
    "buffer": re.compile(rf"buffer\t(hold\d+)\t(\S+)\t(buffers|logic)\t(\d+)\t{SLACK}\t(\S+)\t(\S+)\t(\S+)\t(\S+)"
                         rf"\t(\S+)\t(-?\d+\.\d+)"),
    "serves": re.compile(r"serves\t(hold\d+)\t(\S+)"),
    "endpoint": re.compile(rf"endpoint\t{SLACK}\t(\S+)\t{KIND}\t(\S+)\t(\S+)\t(\S+)\t(-?\d+\.\d+)"),
    "worst": re.compile(rf"worst\t(\d+)\t(\S+)\t{KIND}\t(-?\d+\.\d+)\t(\S+)"),
}
ANY_ROW = re.compile(r"((buffer|serves|endpoint|worst)\t.*)")


def slack_value(text):
    return None if text == "none" else float(text)


class HoldPath:
    """Worst hold path of a session through a buffer or to an endpoint."""

    def __init__(self, slack, endpoint, kind, capture, start, launch, delay):
        self.slack = slack_value(slack)
        self.endpoint, self.kind, self.capture, self.start, self.launch = endpoint, kind, capture, start, launch
        self.delay = float(delay)

    def path_class(self):
        if self.slack is None:
            return "other"
        if self.kind == "si":
            return "shift"
        if self.kind in ("macro", "output", "reset"):
            return self.kind
        if self.kind != "data":
            return "other"
        if self.launch == "port":
            return "port"
        if self.launch in DOMAINS and self.capture in DOMAINS:
            return "inside" if self.launch == self.capture else "between"
        return "other"


def read_sessions(folder, worst_count):
    sessions = {}
    for corner, mode in SESSIONS:
        path = Path(folder) / f"{corner}_{mode}.tsv"
        header, rows = read_session(path, ANY_ROW)
        if (header["corner"], header["mode"]) != (corner, mode):
            raise CannotRun(f"{path} holds corner {header['corner']} and mode {header['mode']}")
        session = {"header": header, "buffers": {}, "serves": {}, "endpoints": {}, "worst": []}
        for line, _ in rows:
            kind = line.split("\t", 1)[0]
            found = ROWS[kind].fullmatch(line)
            if not found:
                raise CannotRun(f"{path}: unparsed line: {line[:80]}")
            fields = found.groups()
            if kind == "buffer":
                name, master, through, served = fields[:4]
                session["buffers"][name] = (master, through, int(served), HoldPath(*fields[4:]))
            elif kind == "serves":
                session["serves"].setdefault(fields[0], set()).add(fields[1])
            elif kind == "endpoint":
                session["endpoints"][fields[1]] = HoldPath(*fields)
            else:
                session["worst"].append((int(fields[0]), fields[1], fields[2], float(fields[3]), fields[4]))
        check_session(path, session, worst_count)
        sessions[corner, mode] = session
    same_run([session["header"] for session in sessions.values()])
    return sessions


def check_session(path, session, worst_count):
    for name, (_, _, served, _) in session["buffers"].items():
        if served != len(session["serves"].get(name, ())):
            raise CannotRun(f"{path}: {name} serves {served} endpoints, but {len(session['serves'].get(name, ()))} "
                            f"are listed")
    unknown = set(session["serves"]) - set(session["buffers"])
    if unknown:
        raise CannotRun(f"{path}: endpoints listed for {len(unknown)} buffers that are not traced, such as "
                        f"{min(unknown)}")
    missing = set().union(*session["serves"].values()) - set(session["endpoints"]) if session["serves"] else set()
    if missing:
        raise CannotRun(f"{path}: no timing for {len(missing)} served endpoints, such as {min(missing)}")
    ranks = [row[0] for row in session["worst"]]
    if ranks != list(range(1, worst_count + 1)):
        raise CannotRun(f"{path}: {len(ranks)} worst endpoints ranked, not 1 to {worst_count}")


def read_margins(settings):
    """The hold margins of the clock tree and routing stages and of the ECO stage."""
    if not Path(settings).is_file():
        raise CannotRun(f"no settings {settings}")
    text = Path(settings).read_text()
    margins = []
    for name in ("hold_margin", "eco_hold_margin"):
        found = re.search(rf"^set {name} (\d+(?:\.\d+)?)\s*$", text, re.M)
        if not found:
            raise CannotRun(f"{settings}: no {name}")
        margins.append(float(found.group(1)))
    return margins


def needing_session(paths):
    """The session of the smallest slack, the first in the table's order on a tie, and the tied modes."""
    timed = [(session, path) for session, path in paths if path.slack is not None]
    if not timed:
        return None, ()
    smallest = min(path.slack for _, path in timed)
    tied = [session for session, path in timed if path.slack - smallest < TIE]
    return tied[0], tuple(mode for corner, mode in tied if corner == tied[0][0])


def breakdown(arguments):
    sessions = read_sessions(arguments.sessions, arguments.worst)
    margin, eco_margin = read_margins(arguments.settings)
    first = sessions[SESSIONS[0]]
    names = set(first["buffers"])
    for session, data in sessions.items():
        if set(data["buffers"]) != names or data["serves"] != first["serves"]:
            raise CannotRun(f"the sessions {SESSIONS[0][0]} {SESSIONS[0][1]} and {session[0]} {session[1]} traced "
                            f"different buffers or endpoints")

    design = read_def(arguments.def_file)
    masters = read_lefs()
    in_def = {name: master for name, master in design["components"] if HOLD_BUFFER.match(name)}
    if set(in_def) != names:
        only_def, only_sessions = set(in_def) - names, names - set(in_def)
        raise CannotRun(f"{len(in_def)} hold buffers in {Path(arguments.def_file).name}, {len(names)} traced; "
                        f"{len(only_def)} only in the DEF, {len(only_sessions)} only in the sessions")
    for name, master in in_def.items():
        if first["buffers"][name][0] != master:
            raise CannotRun(f"{name} is a {master} in the DEF and a {first['buffers'][name][0]} in the sessions")

    # one class and one session for each buffer
    classes, needed_in, tie_sets, shared, through_logic = {}, {}, Counter(), 0, 0
    for name in sorted(names):
        session, tied = needing_session([(session, sessions[session]["buffers"][name][3]) for session in SESSIONS])
        if session is None:
            classes[name] = "other"
            needed_in[name] = None
            continue
        path = sessions[session]["buffers"][name][3]
        classes[name] = path.path_class()
        needed_in[name] = session
        tie_sets[session, tied] += 1
        served = [sessions[session]["endpoints"][endpoint] for endpoint in first["serves"].get(name, ())]
        if len({endpoint.path_class() for endpoint in served if endpoint.slack is not None}) > 1:
            shared += 1
        if first["buffers"][name][1] == "logic":
            through_logic += 1

    # stage that added each buffer, from the databases saved before it
    added_by = {name: "eco" for name in names}
    for stage_def in reversed(arguments.stage_defs):
        stage = Path(stage_def).stem
        for name, _ in read_def(stage_def)["components"]:
            if name in added_by:
                added_by[name] = stage
    stages = [Path(stage_def).stem for stage_def in arguments.stage_defs] + ["eco"]

    buffer_area = {name: area(masters, master) for name, master in in_def.items()}
    total_area = sum(buffer_area.values())
    counts = Counter(classes.values())
    if sum(counts.values()) != len(in_def):
        raise CannotRun(f"the classes count {sum(counts.values())} buffers of {len(in_def)}")
    run = first["header"]
    table = Table(f"hold buffers of {run['database']} by path class and session, parasitics {run['parasitics']}, "
                  f"clocks {run['clocks']}")

    def bare(name):
        if needed_in[name] is None:
            return False
        path = sessions[needed_in[name]]["buffers"][name][3]
        return path.slack - path.delay < margin

    rows = []
    for key, label in CLASSES.items():
        members = [name for name in names if classes[name] == key]
        member_area = sum(buffer_area[name] for name in members)
        rows.append([label, len(members), percent(100.0 * len(members) / len(names)), f"{member_area:.1f}",
                     percent(100.0 * member_area / total_area), sum(1 for name in members if bare(name))])
    rows.append(["all", len(names), percent(100.0), f"{total_area:.1f}", percent(100.0),
                 sum(1 for name in names if bare(name))])
    table.note("by path class, from the worst hold path through each buffer in the session that needs it, with the "
               f"buffers on paths that would be within {margin:g} ps without their hold buffers (an estimate)")
    table.rows(["class", "buffers", "share", "area (um2)", "area share", f"within {margin:g} ps without"], rows)
    table.note(f"buffers serving endpoints of more than one class: {shared}, counted under the class of the worst "
               f"path through them")
    table.note(f"buffers reaching their endpoints through logic other than buffers: {through_logic}")
    table.note("")

    rows = []
    for key, label in CLASSES.items():
        rows.append([label] + [sum(1 for name in names if classes[name] == key and added_by[name] == stage)
                               for stage in stages])
    rows.append(["all"] + [sum(1 for name in names if added_by[name] == stage) for stage in stages])
    table.note("path class by the stage that added the buffer, the first saved DEF that holds its name")
    table.rows(["class"] + stages, rows)

    rows = []
    for corner, mode in SESSIONS:
        data = sessions[corner, mode]
        assigned = [name for name in names if needed_in[name] == (corner, mode)]
        alone = sum(count for (session, tied), count in tie_sets.items() if session == (corner, mode) and
                    len(tied) == 1)
        timed = [path for path in data["endpoints"].values() if path.slack is not None]
        built = sum(1 for path in timed if path.slack < margin)
        bare = [sum(1 for path in timed if path.slack - path.delay < limit) for limit in (margin, eco_margin)]
        worst = min((path.slack for path in timed), default=None)
        rows.append([corner, mode, len(assigned), percent(100.0 * len(assigned) / len(names)), alone, len(timed),
                     "-" if worst is None else f"{worst:.1f}", built, *bare])
    table.note("by the session of the smallest slack through each buffer; buffered endpoints of each session "
               f"within the hold margins of {margin:g} ps and {eco_margin:g} ps (ECO), as built and less the delay "
               "of the hold buffers on their worst path (an estimate)")
    table.rows(["corner", "mode", "buffers", "share", "in this mode alone", "buffered endpoints",
                "worst slack (ps)", f"within {margin:g} ps", f"within {margin:g} ps without hold buffers",
                f"within {eco_margin:g} ps without hold buffers"], rows)

    rows = []
    for (session, tied), count in sorted(tie_sets.items(), key=lambda item: (SESSIONS.index(item[0][0]),
                                                                            item[0][1])):
        rows.append([session[0], session[1], " ".join(tied), count])
    table.note("modes sharing the smallest slack at the corner of each buffer")
    table.rows(["corner", "first mode", "modes at the smallest slack", "buffers"], rows)

    rows = []
    for key, label in CLASSES.items():
        row = [label]
        for session in SESSIONS:
            row.append(sum(1 for name in names if classes[name] == key and needed_in[name] == session))
        rows.append(row)
    table.note("path class by session")
    table.rows(["class"] + [f"{corner} {mode}" for corner, mode in SESSIONS], rows)

    rows = []
    for corner, mode in SESSIONS:
        worst = sessions[corner, mode]["worst"]
        scan = sum(1 for _, _, kind, _, _ in worst if kind == "si")
        _, endpoint, kind, slack, clock = worst[0]
        rows.append([corner, mode, percent(100.0 * scan / len(worst)), f"{slack:.1f}", f"{endpoint} ({clock})"])
    table.note(f"SI pins among the {arguments.worst} worst hold endpoints of each session, and the worst endpoint")
    table.rows(["corner", "mode", "SI share", "worst slack (ps)", "worst endpoint (clock)"], rows)
    return table.finish(arguments.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True, help="folder of the timing sessions' outputs")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, for the hold margin")
    parser.add_argument("--stage-defs", nargs="*", default=[], help="DEF files of the earlier stages, in flow order")
    parser.add_argument("--worst", type=int, default=100, help="worst endpoints ranked in each session")
    parser.add_argument("--out", help="file that takes the tables")
    arguments = parser.parse_args()
    try:
        sys.exit(breakdown(arguments))
    except CannotRun as reason:
        text = f"FAIL  cannot run: {reason}\n"
        print(text, end="")
        if arguments.out:
            Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.out).write_text(text)
        sys.exit(2)


if __name__ == "__main__":
    main()
