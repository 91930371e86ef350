#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SESSIONS = [("func", "setup"), ("func", "hold"), ("shift", "setup"), ("shift", "hold")]
ROW_FIELDS = {"session": 4, "worst": 5, "class": 8, "endpoints": 3, "unclassified": 4, "period": 5, "end": 1}
PERIOD_KINDS = {"flop-flop": "flop to flop", "flop-sram": "flop to SRAM", "sram-flop": "SRAM to flop"}
EXCERPT_HEAD = 3
EXCERPT_LARGEST = 3
EXCERPT_TAIL = 2
TIE = 1e-6

NUMBERS = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:([\^v])\s+)?(\S.*)$")
HEADER_LINES = [
    re.compile(r"^Startpoint: \S+"),
    re.compile(r"^Endpoint: \S+"),
    re.compile(r"^\s+\(.+\)$"),
    re.compile(r"^Path Group: \S"),
    re.compile(r"^Path Type: (max|min)$"),
    re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
    re.compile(r"^-+$"),
    re.compile(r"^$"),
]
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


class Session:
    def __init__(self, mode, check):
        self.mode = mode
        self.check = check
        self.corner = ""
        self.worst = None
        self.classes = {}
        self.order = []
        self.endpoints = None
        self.unclassified = []
        self.period = {}
        self.complete = False
        self.paths = []

    @property
    def name(self):
        return f"{self.mode} {self.check}"

    @property
    def tag(self):
        return f"{self.mode}/{self.check}"


def slack_text(value):
    return "-" if value is None else f"{value:+.3f}"


def read_table(session, path, problems):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in ROW_FIELDS or len(fields) != ROW_FIELDS[kind]:
            problems.append(f"{session.name}: unread line {number} of {path.name}: {line[:80]}")
            continue
        try:
            read_row(session, kind, fields)
        except ValueError:
            problems.append(f"{session.name}: unread line {number} of {path.name}: {line[:80]}")


def read_row(session, kind, fields):
    if kind == "session":
        if fields[1:3] != [session.mode, session.check]:
            raise ValueError
        session.corner = fields[3].removesuffix(".spef")
    elif kind == "worst":
        session.worst = (float(fields[1]), fields[2], fields[3], fields[4])
    elif kind == "class":
        name, label, expected, count, slack, start, end = fields[1:]
        session.order.append(name)
        session.classes[name] = {
            "label": label,
            "expected": session.tag in expected.split(","),
            "count": int(count),
            "slack": None if slack == "-" else float(slack),
            "start": start,
            "end": end,
        }
    elif kind == "endpoints":
        session.endpoints = (int(fields[1]), int(fields[2]))
    elif kind == "unclassified":
        session.unclassified.append((float(fields[1]), fields[2], fields[3]))
    elif kind == "period":
        session.period[fields[1]] = None if fields[2] == "-" else (float(fields[2]), fields[3], fields[4])
    elif kind == "end":
        session.complete = True


def read_paths(session, path, problems):
    paths = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Startpoint:"):
            paths.append([])
        if not paths:
            if line.strip():
                problems.append(f"{session.name}: unread line {number} of {path.name}: {line[:80]}")
            continue
        if not (any(pattern.match(line) for pattern in HEADER_LINES) or NUMBERS.match(line)):
            problems.append(f"{session.name}: unread line {number} of {path.name}: {line[:80]}")
            continue
        paths[-1].append(line)
    for lines in paths:
        if not (any(line.startswith("Endpoint:") for line in lines) and any(line.startswith("Fanout") for line in lines)
                and any(line.rstrip().endswith("data arrival time") for line in lines)
                and any(SLACK.match(line) for line in lines)):
            problems.append(f"{session.name}: a path in {path.name} lacks its endpoint, arrival or slack")
            return
    session.paths = paths


def left_out(count):
    return f"    ... {count} line{'s' if count > 1 else ''} left out"


def excerpt(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("Fanout")) + 2
    arrival = next(index for index, line in enumerate(lines) if line.rstrip().endswith("data arrival time"))
    data = list(range(start, arrival))
    delays = {}
    for index in data:
        numbers = NUMBERS.match(lines[index]).group(1).split()
        if len(numbers) >= 2:
            delays[index] = float(numbers[-2])
    keep = set(data[:EXCERPT_HEAD]) | set(data[-EXCERPT_TAIL:])
    keep |= set(sorted(delays, key=lambda index: -delays[index])[:EXCERPT_LARGEST])
    text = lines[:start]
    skipped = 0
    for index in data:
        if index in keep:
            if skipped:
                text.append(left_out(skipped))
                skipped = 0
            text.append(lines[index])
        else:
            skipped += 1
    if skipped:
        text.append(left_out(skipped))
    tail = lines[arrival:]
    while tail and not tail[-1].strip():
        tail.pop()
    return text + tail


def check_session(session, folder, problems, notes):
    log = folder / f"{session.mode}_{session.check}.log"
    status = folder / f"{session.mode}_{session.check}.status"
    table = folder / f"{session.mode}_{session.check}.tsv"
    report = folder / f"{session.mode}_{session.check}.rpt"
    failed = []
    if log.exists():
        failed = [line.split("FAIL", 1)[1].strip() for line in log.read_text().splitlines()
                  if line.startswith("path_classes: FAIL")]
    for message in failed:
        problems.append(f"{session.name}: {message}")
    if status.exists() and status.read_text().strip() != "0" and not failed:
        failed.append(f"status {status.read_text().strip()}")
        problems.append(f"{session.name}: the session ended with status {status.read_text().strip()}, see {log}")
    if not table.exists():
        if not failed:
            problems.append(f"{session.name}: no {table.name}")
        return
    read_table(session, table, problems)
    if not session.complete:
        if not failed:
            problems.append(f"{session.name}: {table.name} ends early, see {log}")
        return
    if not report.exists():
        problems.append(f"{session.name}: no {report.name}")
        return
    read_paths(session, report, problems)
    if session.worst is None or session.endpoints is None or not session.paths:
        problems.append(f"{session.name}: no worst path")
        return
    slack, start, end, group = session.worst
    first = session.paths[0]
    reported_end = first[[line.startswith("Endpoint:") for line in first].index(True)].split()[1]
    reported_slack = float(next(SLACK.match(line).group(1) for line in first if SLACK.match(line)))
    if abs(reported_slack - slack) > 0.0015 or not (end == reported_end or end.startswith(reported_end + "/")):
        problems.append(f"{session.name}: the report's first path ({reported_end}, {reported_slack}) "
                        f"is not the worst path ({end}, {slack:.3f})")
    for name in session.order:
        found = session.classes[name]
        if found["expected"] and found["count"] == 0:
            problems.append(f"{session.name}: class {name} matches no path")
        if not found["expected"] and found["count"]:
            notes.append(f"{session.name}: class {name} has {found['count']} endpoints where none was expected")
    slacks = [found["slack"] for found in session.classes.values() if found["slack"] is not None]
    if not slacks or slack < min(slacks) - TIE:
        problems.append(f"{session.name}: the worst path ({start} to {end}, {slack:.3f}) is in no class")


def setting_classes(session):
    slack = session.worst[0]
    return [name for name in session.order
            if session.classes[name]["slack"] is not None and abs(session.classes[name]["slack"] - slack) <= TIE]


def write_report(sessions, arguments, problems, notes):
    lines = [f"Worst paths by class of {arguments.top}", ""]
    lines.append(f"Database: {arguments.db}")
    lines.append(f"Parasitics: {arguments.spef_dir}")
    lines.append("Setup is timed at the slow corner and hold at the fast corner, each mode with its own constraints.")
    lines.append("An output delay against a register's clock is timed as sign-off times it, against that register's late")
    lines.append("clock arrival for setup and its early arrival for hold. The paths show that arrival within the output")
    lines.append("external delay.")
    lines.append("")

    complete = [session for session in sessions if session.complete and session.paths]
    for session in complete:
        lines.append(f"Worst {session.check} path, {session.mode}, {session.corner}")
        lines.append("")
        lines += ["    " + line if line else "" for line in excerpt(session.paths[0])]
        lines.append("")

    if complete:
        reference = complete[0]
        label_width = max(len(found["label"]) for found in reference.classes.values())
        heads = [f"{session.name} ({session.corner.split('_')[0]})" for session in sessions]
        width = max(16, *(len(head) for head in heads))
        lines.append("Worst slack by path class, ns (endpoints)")
        lines.append("")
        lines.append(f"    {'class':<{label_width}}  " + "  ".join(f"{head:>{width}}" for head in heads))
        for name in reference.order:
            cells = []
            for session in sessions:
                found = session.classes.get(name)
                if found is None:
                    cells.append("not run")
                elif found["slack"] is None:
                    cells.append("missing" if found["expected"] else "-")
                else:
                    cells.append(f"{slack_text(found['slack'])} ({found['count']})")
            label = reference.classes[name]["label"]
            lines.append(f"    {label:<{label_width}}  " + "  ".join(f"{cell:>{width}}" for cell in cells))
        lines.append("")
        lines.append("A path can belong to two classes (rs_valid into an SRAM enable, for example). A dash marks a")
        lines.append("class that has no path in that session by the constraints, 'missing' one that should have.")
        lines.append("")

        lines.append("Paths that set the worst slack of each class")
        lines.append("")
        for name in reference.order:
            lines.append(f"    {reference.classes[name]['label']}")
            for session in sessions:
                found = session.classes.get(name)
                if found and found["slack"] is not None:
                    lines.append(f"        {session.name:<12} {slack_text(found['slack']):>8}  "
                                 f"{found['start']} -> {found['end']}")
        lines.append("")

        lines.append("Endpoints in no class")
        lines.append("")
        for session in complete:
            total, outside = session.endpoints
            lines.append(f"    {session.name:<12} {outside} of {total}")
            for slack, start, end in session.unclassified:
                lines.append(f"        {slack_text(slack):>8}  {start} -> {end}")
        lines.append("")

        lines.append("Worst setup slack by mode")
        lines.append("")
        for session in complete:
            if session.check != "setup":
                continue
            slack, start, end, group = session.worst
            labels = ", ".join(session.classes[name]["label"] for name in setting_classes(session)) or "no class"
            lines.append(f"    {session.mode}: {slack_text(slack)} ns, set by {labels}")
            lines.append(f"        {start} -> {end} (path group '{group}')")
        func = next((session for session in complete if session.tag == "func/setup"), None)
        if func and func.period:
            lines.append("")
            lines.append(f"Period-bound core_clk register to register, func at {func.corner}")
            lines.append("")
            found = {kind: value for kind, value in func.period.items() if value is not None}
            for kind, value in func.period.items():
                if value is None:
                    lines.append(f"    {PERIOD_KINDS[kind]:<13} -")
                else:
                    lines.append(f"    {PERIOD_KINDS[kind]:<13} {slack_text(value[0]):>8}  {value[1]} -> {value[2]}")
            if found:
                kind = min(found, key=lambda key: found[key][0])
                lines.append(f"    worst         {slack_text(found[kind][0]):>8}  ({PERIOD_KINDS[kind]})")
            else:
                problems.append("func setup: no period-bound core_clk path")
        lines.append("")

    for note in notes:
        lines.append(f"note: {note}")
    for problem in problems:
        lines.append(f"FAIL  {problem}")
    if problems:
        lines.append(f"paths: FAIL {len(problems)} problems, first: {problems[0]}")
    else:
        lines.append("paths: PASS")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--top", default="glv_datapath")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    problems = []
    notes = []
    sessions = [Session(mode, check) for mode, check in SESSIONS]
    for session in sessions:
        check_session(session, arguments.dir, problems, notes)
    orders = {tuple(session.order) for session in sessions if session.complete}
    if len(orders) > 1:
        problems.append("the sessions list different classes")

    lines = write_report(sessions, arguments, problems, notes)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
