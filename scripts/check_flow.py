#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# messages that stop the flow: errors, constraints that name nothing, unconnected supplies, illegal cells and macros
FAULTS = re.compile(r"\[ERROR |\[WARNING (STA|PSM|PDN|DPL|PPL|MPL|ODB|IFP|TAP)-\d+\]|^Error: ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="reports that must exist and be empty")
    parser.add_argument("--absent", nargs="*", default=[], help="fault files that must not exist")
    parser.add_argument("--timing", required=True)
    parser.add_argument("--worst-slack", type=float, required=True)
    arguments = parser.parse_args()

    failures = []
    for name in arguments.logs:
        path = Path(name)
        if not path.is_file():
            failures.append(f"{name} is missing")
            continue
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if FAULTS.search(line):
                failures.append(f"{path.name}:{number}: {line.strip()[:160]}")

    for name in arguments.empty:
        path = Path(name)
        if not path.is_file():
            failures.append(f"{name} is missing")
        elif path.read_text().strip():
            first = path.read_text().strip().splitlines()[0]
            failures.append(f"{name} is not empty: {first[:160]}")

    for name in arguments.absent:
        if Path(name).exists():
            first = (Path(name).read_text().strip().splitlines() or [""])[0]
            failures.append(f"{name} holds faults: {first[:160]}")

    timing = Path(arguments.timing).read_text() if Path(arguments.timing).is_file() else ""
    match = re.search(r"^setup wns, slow: (-?[\d.]+) ns", timing, re.M)
    if not match:
        failures.append(f"no setup slack in {arguments.timing}")
    elif float(match.group(1)) < arguments.worst_slack:
        failures.append(f"setup slack {match.group(1)} ns at placement, the least allowed is {arguments.worst_slack} ns")

    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    if len(failures) > 40:
        print(f"FAIL  and {len(failures) - 40} more")
    if failures:
        return 1
    print(f"PASS  flow logs and reports: no errors, unmatched constraints, unconstrained endpoints, illegal cells or macros, "
          f"or unconnected supplies; setup slack {match.group(1)} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
