#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = {"slow": "setup", "fast": "hold"}


def fail(message):
    print(f"extraction_corners: FAIL  {message}")
    sys.exit(1)


def read_session(path, mode, corner):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing file {path}")
    found = {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1].split() != [mode, corner, "end"]:
        fail(f"{path} is cut short, without its closing line")
    for line in lines[:-1]:
        words = line.split()
        try:
            if len(words) == 8 and words[2] in ("setup", "hold"):
                found[words[2]] = (float(words[3]), words[4], words[5], int(words[6]), float(words[7]))
            elif len(words) == 4 and words[2] == "slew_violations":
                found["slew_violations"] = int(words[3])
            elif len(words) == 6 and words[2] == "clock_slew":
                found["clock_slew"] = (float(words[3]), words[4], int(words[5]))
            else:
                fail(f"unread line of {path}: {line}")
        except ValueError:
            fail(f"unread number in {path}: {line}")
        if words[0] != mode or words[1] != corner:
            fail(f"{path} holds {words[0]} {words[1]}, not {mode} {corner}")
    for key in ("setup", "hold", "clock_slew", "slew_violations"):
        if key not in found:
            fail(f"{path} has no {key} line")
    return found


def net_capacitance(path):
    # nets and their summed capacitance in pF, coupling included
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing file {path}")
    scale = None
    nets = 0
    total = 0.0
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                units = {"FF": 1e-3, "PF": 1.0}
                if len(words) != 3 or words[2] not in units:
                    fail(f"unread unit in {path}: {line.strip()}")
                scale = float(words[1]) * units[words[2]]
            elif line.startswith("*D_NET"):
                words = line.split()
                if scale is None or len(words) != 3:
                    fail(f"unread net in {path}: {line.strip()}")
                nets += 1
                total += float(words[2]) * scale
    if not nets:
        fail(f"{path} holds no nets")
    return nets, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--basis", nargs=2, action="append", metavar=("NAME", "LABEL"), required=True)
    parser.add_argument("--slew-limit", type=float, required=True, help="clock-path transition limit, ns")
    parser.add_argument("--spef", nargs=2, action="append", metavar=("LABEL", "FILE"), default=[])
    args = parser.parse_args()

    folder = Path(args.dir)
    results = {}
    for name, label in args.basis:
        for mode in MODES:
            for corner in CORNERS:
                status = folder / name / f"{mode}_{corner}.status"
                if not status.is_file():
                    fail(f"missing file {status}")
                code = status.read_text().strip()
                if code != "0":
                    fail(f"the {name} {mode} {corner} session ended with status {code}, see {folder / name}/{mode}_{corner}.log")
                results[(name, mode, corner)] = read_session(folder / name / f"{mode}_{corner}.txt", mode, corner)

    print("Worst slack and clock transition, ns: setup at the slow corner, hold at the fast corner")
    print(f"{'parasitics':<34} {'mode':<6} {'setup':>7} {'hold':>7} {'clock slew slow':>15} {'fast':>6}")
    for name, label in args.basis:
        for mode in MODES:
            setup = results[(name, mode, "slow")]["setup"][0]
            hold = results[(name, mode, "fast")]["hold"][0]
            slew_slow = results[(name, mode, "slow")]["clock_slew"][0]
            slew_fast = results[(name, mode, "fast")]["clock_slew"][0]
            print(f"{label:<34} {mode:<6} {setup:7.3f} {hold:7.3f} {slew_slow:15.3f} {slew_fast:6.3f}")

    print()
    print("Worst path of each check")
    misses = []
    for name, label in args.basis:
        print(f"{label}:")
        for mode in MODES:
            for corner, check in CORNERS.items():
                slack, start, end, count, total = results[(name, mode, corner)][check]
                print(f"  {mode:<5} {check:<5} {corner:<4} {slack:7.3f}  {start} -> {end}")
                if count:
                    print(f"  {'':<5} {count} failing endpoints, total {total:.3f} ns")
                if slack < 0:
                    misses.append(f"{label}, {mode} {check}: {slack:.3f} ns, {start} -> {end}")
            slew, pin, count = results[(name, mode, "slow")]["clock_slew"]
            print(f"  {mode:<5} clock transition slow {slew:7.3f}  at {pin}, of {count} clock pins")
            over = results[(name, mode, "slow")]["slew_violations"]
            print(f"  {mode:<5} {over} pins over their slew limit at the slow corner")
            if slew > args.slew_limit:
                misses.append(f"{label}, {mode} clock transition: {slew:.3f} ns over {args.slew_limit:.3f} ns at {pin}")

    if args.spef:
        print()
        print("Net capacitance of the layout, coupling included, pF")
        print(f"{'parasitics':<34} {'nets':>6} {'total':>9} {'ratio':>6}")
        first = None
        for label, path in args.spef:
            nets, total = net_capacitance(path)
            first = first or total
            print(f"{label:<34} {nets:6d} {total:9.1f} {total / first:6.2f}")

    print()
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"extraction_corners: PASS  {len(results)} sessions read, {len(misses)} misses")


if __name__ == "__main__":
    main()
