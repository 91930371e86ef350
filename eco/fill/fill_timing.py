#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

SESSIONS = [("func", "slow_1p08V_125C"), ("func", "fast_1p32V_m40C"), ("shift", "slow_1p08V_125C"),
            ("shift", "fast_1p32V_m40C")]
LABELS = ("plain", "bounded")
CHECKS = ("setup", "hold")
CLOCKS = ("core_clk", "reg_clk")
PORT_CLASSES = {
    "raster_in": "raster stream in (rs_data, rs_valid, rs_last)",
    "raster_out": "raster stream out (rs_ready)",
    "tick": "drum_tick",
    "driver_bus": "driver bus out (drv_code, drv_valid, drv_frame_start)",
    "register_in": "register port in (reg_req, reg_we, reg_addr, reg_wdata)",
    "register_out": "register port out (reg_ack, reg_rdata)",
}
FIELDS = {"session": 5, "worst": 6, "clock": 7, "port": 8, "sink": 6, "end": 1}


class Session:
    def __init__(self, mode, corner):
        self.mode = mode
        self.corner = corner
        self.worst = {}
        self.clocks = {}
        self.ports = {}
        self.sink = None
        self.complete = False

    @property
    def name(self):
        return f"{self.mode} {self.corner}"

    @property
    def stem(self):
        return f"{self.mode}_{self.corner}"


def slack_text(value):
    return "-" if value is None else f"{value:+.3f}"


def read_session(session, folder, problems):
    log = folder / f"{session.stem}.log"
    status = folder / f"{session.stem}.status"
    table = folder / f"{session.stem}.tsv"
    failed = []
    if log.exists():
        failed = [line.split("FAIL", 1)[1].strip() for line in log.read_text(errors="replace").splitlines()
                  if line.startswith("fill_timing: FAIL")]
    for message in failed:
        problems.append(f"{session.name}: {message}")
    if not status.exists():
        problems.append(f"{session.name}: the session left no status, see {log}")
        return
    if status.read_text().strip() != "0":
        if not failed:
            problems.append(f"{session.name}: the session ended with status {status.read_text().strip()}, see {log}")
        return
    if not table.exists():
        problems.append(f"{session.name}: no {table.name}")
        return
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]] or session.complete:
                raise ValueError
            read_row(session, fields)
        except (ValueError, KeyError):
            problems.append(f"{session.name}: unread line {number} of {table.name}: {line[:80]}")
            return
    if not session.complete:
        problems.append(f"{session.name}: {table.name} is cut short, see {log}")
        return
    before = len(problems)
    if session.sink is None:
        problems.append(f"{session.name}: no clock arrival before and after the bound in {table.name}")
    for label in LABELS:
        for check in CHECKS:
            if (label, check) not in session.worst:
                problems.append(f"{session.name}: no {label} worst {check} slack in {table.name}")
        for clock in CLOCKS:
            if (label, clock) not in session.clocks:
                problems.append(f"{session.name}: no {label} slew of {clock} in {table.name}")
        for name in PORT_CLASSES:
            for check in CHECKS:
                if (label, name, check) not in session.ports:
                    problems.append(f"{session.name}: no {label} {check} margin of {name} in {table.name}")
    for label in LABELS:
        if not (folder / f"{session.stem}.{label}.rpt").exists():
            problems.append(f"{session.name}: no {session.stem}.{label}.rpt")
    if len(problems) > before:
        session.complete = False


def read_row(session, fields):
    kind = fields[0]
    if kind == "session":
        if fields[1:3] != [session.mode, session.corner]:
            raise ValueError
    elif kind == "worst":
        label, check, slack, start, end = fields[1:]
        if label not in LABELS or check not in CHECKS:
            raise ValueError
        session.worst[label, check] = (float(slack), start, end)
    elif kind == "clock":
        label, clock, pins, slew, over, pin = fields[1:]
        if label not in LABELS or clock not in CLOCKS:
            raise ValueError
        session.clocks[label, clock] = (int(pins), float(slew), int(over), pin)
    elif kind == "port":
        label, name, check, slack, start, end, count = fields[1:]
        if label not in LABELS or name not in PORT_CLASSES or check not in CHECKS:
            raise ValueError
        value = None if slack == "-" else float(slack)
        session.ports[label, name, check] = (value, start, end, int(count))
    elif kind == "sink":
        early, late, bounded_early, bounded_late = (float(value) for value in fields[2:])
        session.sink = (fields[1], early, late, bounded_early, bounded_late)
    elif kind == "end":
        session.complete = True


def signoff_figures(path, problems):
    if path is None:
        return {}
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"cannot read sign-off's figures from {path}: {error!r}")
        return {}
    found = {}
    for mode, corner in SESSIONS:
        for check in CHECKS:
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                problems.append(f"{path} has no {key}")
            else:
                found[mode, corner, check] = float(figures[key])
    return found


def read_classes(rules_path, classes_path, problems):
    # the first class in the rules wins where a net is listed twice, as in the fill
    try:
        keepaway = {name: (float(value["same"]), float(value["adjacent"]),
                           {layer: (float(entry["same"]), float(entry["adjacent"]))
                            for layer, entry in value.get("layers", {}).items()})
                    for name, value in json.loads(Path(rules_path).read_text())["keepaway"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"cannot read the keep-aways in {rules_path}: {error!r}")
        return {}, {}
    if not keepaway or list(keepaway)[-1] != "other":
        problems.append(f"{rules_path}: the last keep-away class must be 'other'")
        return keepaway, {}
    rank = {name: position for position, name in enumerate(keepaway)}
    classes = {}
    try:
        text = Path(classes_path).read_text()
    except OSError as error:
        problems.append(f"cannot read the net classes in {classes_path}: {error!r}")
        return keepaway, {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in rank or words[0] == "other":
            problems.append(f"{classes_path}:{number}: unread line: {line[:80]}")
            return keepaway, {}
        kind, net = words
        if net not in classes or rank[kind] < rank[classes[net]]:
            classes[net] = kind
    counts = {name: 0 for name in keepaway if name != "other"}
    for kind in classes.values():
        counts[kind] += 1
    return keepaway, counts


def judge(sessions, limit, reference, tolerance, problems):
    for session in sessions:
        if not session.complete:
            continue
        for check in CHECKS:
            slack, start, end = session.worst["bounded", check]
            if slack < 0:
                problems.append(f"{session.name}: {check} slack {slack:+.3f} ns with the fill bound, {start} -> {end}")
            plain = session.worst["plain", check][0]
            if (session.mode, session.corner, check) in reference:
                expected = reference[session.mode, session.corner, check]
                if abs(plain - expected) > tolerance:
                    problems.append(f"{session.name}: {check} slack without the bound is {plain:+.4f} ns, sign-off's "
                                    f"{expected:+.4f} ns, so the bound is not measured from sign-off's timing")
        for clock in CLOCKS:
            pins, slew, over, pin = session.clocks["bounded", clock]
            if over:
                problems.append(f"{clock} {session.name}: {over} clock pins over {limit * 1000:.0f} ps with the fill "
                                f"bound, worst {slew * 1000:.1f} ps at {pin}")


def write_report(sessions, arguments, reference, keepaway, counts, problems):
    complete = [session for session in sessions if session.complete]
    lines = [f"Fill-aware timing of {arguments.top}", ""]
    lines.append(f"Database: {arguments.db}")
    lines.append(f"Parasitics: {arguments.spef_dir}, and the same with each net's fill bound ({arguments.bounded_dir})")
    lines.append(f"Keep-aways: {arguments.rules}; net classes: {arguments.classes}")
    lines.append("Late arrivals take the bounded parasitics and early arrivals the extracted ones, so setup carries the")
    lines.append("bound on the launching clock and the data, and hold on the capturing clock alone.")
    lines.append("")
    if counts:
        lines.append("Net classes, in the order that decides a net listed twice")
        lines.append("")
        lines.append(f"    {'class':<12} {'beside um':>9} {'above/below um':>14} {'nets':>6}")
        for name, (same, adjacent, layers) in keepaway.items():
            lines.append(f"    {name:<12} {same:>9.2f} {adjacent:>14.2f} {counts.get(name, '-'):>6}")
            for layer, (layer_same, layer_adjacent) in layers.items():
                lines.append(f"      {layer:<10} {layer_same:>9.2f} {layer_adjacent:>14.2f}")
        lines.append("")

    if complete:
        lines.append("Worst slack, ns: without the fill bound, with it, and sign-off's figure for the same parasitics")
        lines.append("")
        lines.append(f"    {'mode':<6} {'corner':<16} {'check':<6} {'sign-off':>9} {'without':>8} {'with':>8} {'loss':>7}")
        for session in complete:
            for check in CHECKS:
                plain = session.worst["plain", check][0]
                bounded = session.worst["bounded", check][0]
                expected = reference.get((session.mode, session.corner, check))
                lines.append(f"    {session.mode:<6} {session.corner:<16} {check:<6} {slack_text(expected):>9} "
                             f"{plain:>+8.3f} {bounded:>+8.3f} {plain - bounded:>7.3f}")
        lines.append("")

        lines.append(f"Worst clock pin transition, ps, against the limit of {arguments.limit * 1000:.0f} ps")
        lines.append("")
        lines.append(f"    {'clock':<9} {'mode':<6} {'corner':<16} {'pins':>5} {'without':>8} {'with':>6} {'over':>5}  worst pin with the bound")
        for clock in CLOCKS:
            for session in complete:
                pins, plain, _, _ = session.clocks["plain", clock]
                _, bounded, over, pin = session.clocks["bounded", clock]
                lines.append(f"    {clock:<9} {session.mode:<6} {session.corner:<16} {pins:>5} {plain * 1000:>8.1f} "
                             f"{bounded * 1000:>6.1f} {over:>5}  {pin}")
        lines.append("")

        lines.append("Port classes, worst slack with the fill bound (without it), ns")
        lines.append("")
        width = max(len(label) for label in PORT_CLASSES.values())
        heads = [f"{session.mode} {check} {session.corner.split('_')[0]}" for session in complete for check in CHECKS
                 if (check == "setup") == session.corner.startswith("slow")]
        lines.append(f"    {'class':<{width}}  " + "  ".join(f"{head:>20}" for head in heads))
        for name, label in PORT_CLASSES.items():
            cells = []
            for session in complete:
                for check in CHECKS:
                    if (check == "setup") != session.corner.startswith("slow"):
                        continue
                    bounded = session.ports["bounded", name, check][0]
                    plain = session.ports["plain", name, check][0]
                    cells.append(f"{slack_text(bounded)} ({slack_text(plain)})")
            lines.append(f"    {label:<{width}}  " + "  ".join(f"{cell:>20}" for cell in cells))
        lines.append("")
        lines.append("Setup is shown at the slow corner and hold at the fast corner, where each binds; every figure of both")
        lines.append("corners stands in the sessions' tables.")
        lines.append("")

        lines.append("Worst paths without and with the fill bound")
        lines.append("")
        for session in complete:
            for check in CHECKS:
                for label in LABELS:
                    slack, start, end = session.worst[label, check]
                    lines.append(f"    {session.mode:<6} {session.corner:<16} {check:<6} {label:<8} {slack:>+8.3f}  "
                                 f"{start} -> {end}")
        lines.append("")
        lines.append(f"The full paths are in {arguments.dir}/<mode>_<corner>.plain.rpt and .bounded.rpt.")
        lines.append("")

        lines.append("Early and late core_clk arrival at one clock sink, ns, without and with the bound")
        lines.append("")
        for session in complete:
            pin, early, late, bounded_early, bounded_late = session.sink
            lines.append(f"    {session.mode:<6} {session.corner:<16} {early:.4f}:{late:.4f} -> "
                         f"{bounded_early:.4f}:{bounded_late:.4f}  {pin}")
        lines.append("")

    for problem in problems:
        lines.append(f"FAIL  {problem}")
    if problems:
        lines.append(f"fill_timing: FAIL {len(problems)} problems, first: {problems[0]}")
    else:
        lines.append("fill_timing: PASS")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--bounded-dir", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--limit", required=True, type=float, help="clock pin transition limit, ns")
    parser.add_argument("--signoff-report", help="sign-off's report.json of the same parasitics")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--top", default="glv_datapath")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    problems = []
    sessions = [Session(mode, corner) for mode, corner in SESSIONS]
    for session in sessions:
        read_session(session, arguments.dir, problems)
    reference = signoff_figures(arguments.signoff_report, problems)
    keepaway, counts = read_classes(arguments.rules, arguments.classes, problems)
    judge(sessions, arguments.limit, reference, arguments.tolerance, problems)
    lines = write_report(sessions, arguments, reference, keepaway, counts, problems)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
