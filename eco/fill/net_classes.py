#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

TRUNK = "clock_trunk"
CLOCK = "clock"
WIDE = "critical_wide"
CRITICAL = "critical"


def fail(message):
    print(f"net_classes: FAIL  {message}", flush=True)
    sys.exit(1)


def read_order(path):
    try:
        order = list(json.loads(Path(path).read_text())["keepaway"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"unread rules in {path}: {error!r}")
    if order != [TRUNK, CLOCK, WIDE, CRITICAL, "other"]:
        fail(f"{path}: keep-away classes are {', '.join(order)}, not {TRUNK}, {CLOCK}, {WIDE}, {CRITICAL}, other")
    return order


def write_classes(path, classes, order):
    rank = {kind: position for position, kind in enumerate(order)}
    with open(path, "w") as writer:
        for net, kind in sorted(classes.items(), key=lambda item: (rank[item[1]], item[0])):
            writer.write(f"{kind} {net}\n")


def run(command, log, environment=None):
    with open(log, "w") as writer:
        return subprocess.Popen(command, stdout=writer, stderr=subprocess.STDOUT,
                                env=None if environment is None else {**os.environ, **environment})


def finish(process, log, what):
    status = process.wait()
    if status != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-3:]
        fail(f"{what} ended with status {status}: {' / '.join(tail)}")


def sessions(arguments, folder, bounded):
    # one session per mode, both at the slow corner, side by side
    running = []
    for mode in arguments.modes:
        environment = {
            "CLASSES_MODE": mode, "CLASSES_MARGIN": str(arguments.margin), "CLASSES_OUT": str(folder / mode),
            "CLASSES_SPEF": arguments.spef, "CLASSES_LIBS": " ".join(arguments.libs), "CLASSES_DB": arguments.db,
            "CLASSES_HOOK": arguments.hook, "CLASSES_BOUNDED": str(bounded) if bounded else "",
        }
        command = ["timeout", str(arguments.timeout), arguments.pnr, "-exit", "-no_init", "-threads",
                   str(arguments.threads), arguments.session]
        log = folder / f"{mode}.log"
        running.append((mode, log, run(command, log, environment)))
    found = {}
    for mode, log, process in running:
        finish(process, log, f"{mode} session")
        found[mode] = (read_clocks(folder / f"{mode}.clocks.tsv"), read_paths(folder / f"{mode}.paths.tsv"),
                       summary(log, mode))
    return found


def read_clocks(path):
    clocks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: unread line: {line[:80]}")
        clocks[fields[0]] = (fields[1], float(fields[2]), fields[3])
    if not clocks:
        fail(f"{path}: no clock nets")
    return clocks


def read_paths(path):
    paths = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 3:
            fail(f"{path}:{number}: unread line: {line[:80]}")
        paths.append((fields[0], float(fields[1]), fields[2:]))
    return paths


def summary(log, mode):
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith(f"{mode}: worst setup slack"):
            words = line.split()
            return float(words[4]), float(words[9])
    fail(f"{log}: no summary line")


def bound(arguments, folder, classes_file, rules):
    bounded = folder / "bounded.spef"
    command = [sys.executable, arguments.bound, "--def", arguments.def_file, "--tech-lef", arguments.tech_lef,
               "--rules", rules, "--classes", str(classes_file), "--out", str(folder / "bound"),
               "--spef", arguments.spef, str(bounded)]
    log = folder / "bound.log"
    finish(run(command, log), log, "the bound")
    return bounded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True, help="sign-off's parasitics at the slow corner")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--margin", type=float, default=0.05, help="setup slack with the bound, ns")
    parser.add_argument("--clock-limit", type=float, default=0.148, help="clock pin transition, ns")
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--keep-stuck", action="store_true",
                        help="write the classes when every net of the worst paths is wide already, and leave the "
                             "paths that still fail to the fill-aware timing check")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--hook", default="")
    parser.add_argument("--session", default=str(Path(__file__).with_name("net_classes.tcl")))
    parser.add_argument("--bound", default=str(Path(__file__).with_name("fill_bound.py")))
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    order = read_order(arguments.rules)
    arguments.out.mkdir(parents=True, exist_ok=True)
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # clock networks, from the layout without the bound
    start = arguments.out / "round_0"
    start.mkdir(exist_ok=True)
    classes = {}
    for mode, (clocks, _, _) in sessions(arguments, start, None).items():
        for net in clocks:
            classes[net] = CLOCK
    say(f"round 0: {len(classes)} clock nets")

    # every clock net at the clock class, every data net at the kit's minimum; then each round moves the clock nets
    # over the limit into the trunk class and the nets of every worst path under the margin into the critical class
    for number in range(1, arguments.rounds + 1):
        folder = arguments.out / f"round_{number}"
        folder.mkdir(exist_ok=True)
        classes_file = folder / "classes.txt"
        write_classes(classes_file, classes, order)
        bounded = bound(arguments, folder, classes_file, arguments.rules)
        found = sessions(arguments, folder, bounded)
        bounded.unlink()

        trunks = set()
        over = []
        ends = {}
        for mode, (clocks, paths, _) in found.items():
            for net, (_, slew, pin) in clocks.items():
                if slew > arguments.clock_limit:
                    over.append((slew, net, pin, mode))
                    if classes.get(net) == CLOCK:
                        trunks.add(net)
            for end, slack, nets in paths:
                ends[mode, end] = (slack, nets)
        stuck = [(slew, net, pin, mode) for slew, net, pin, mode in over if classes.get(net) == TRUNK]
        if stuck:
            slew, net, pin, mode = max(stuck)
            fail(f"round {number}: the trunk net {net} reaches {slew * 1000:.1f} ps at {pin} ({mode})")
        # a path whose nets are all critical already takes the wide keep-away on them
        added = set()
        widened = set()
        for slack, nets in ends.values():
            new = [net for net in nets if net not in classes]
            if new:
                added.update(new)
            else:
                widened.update(net for net in nets if classes.get(net) == CRITICAL)

        counts = {kind: sum(1 for value in classes.values() if value == kind) for kind in order[:-1]}
        figures = ", ".join(f"{mode} {found[mode][2][1]:+.3f} ns ({found[mode][2][0]:+.3f} without)"
                            for mode in arguments.modes)
        worst_clock = max(slew for clocks, _, _ in found.values() for _, slew, _ in clocks.values())
        say(f"round {number}: {counts[TRUNK]} trunk, {counts[CLOCK]} clock, {counts[WIDE]} wide and "
            f"{counts[CRITICAL]} critical nets; "
            f"worst setup slack with the bound {figures}; {len(ends)} endpoints under {arguments.margin:+.3f} ns; "
            f"worst clock pin {worst_clock * 1000:.1f} ps, {len(over)} over {arguments.clock_limit * 1000:.0f} ps")
        if not ends and not over:
            write_classes(arguments.out / "classes.txt", classes, order)
            say(f"net_classes: PASS  converged after {number} rounds: "
                + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
            (arguments.out / "rounds.txt").write_text("\n".join(lines) + "\n")
            return 0
        if not trunks and not added and not widened:
            slack, end = min((slack, end) for (_, end), (slack, _) in ends.items())
            if arguments.keep_stuck and not over:
                write_classes(arguments.out / "classes.txt", classes, order)
                say(f"net_classes: OPEN  round {number}: every net of the worst paths has the wide keep-away already; "
                    f"{len(ends)} endpoints stay under {arguments.margin:+.3f} ns, worst {slack:+.3f} ns at {end}, "
                    "and the classes are written as they stand")
                (arguments.out / "rounds.txt").write_text("\n".join(lines) + "\n")
                return 0
            fail(f"round {number}: every net of the worst paths has the wide keep-away already, yet {len(ends)} "
                 f"endpoints stay under {arguments.margin:+.3f} ns, worst {slack:+.3f} ns at {end}")
        for net in trunks:
            classes[net] = TRUNK
        for net in added:
            classes[net] = CRITICAL
        for net in widened:
            classes[net] = WIDE
        say(f"round {number}: {len(trunks)} nets to the trunk class, {len(added)} to the critical class, "
            f"{len(widened)} to the wide class")
    fail(f"no convergence in {arguments.rounds} rounds")


if __name__ == "__main__":
    sys.exit(main())
