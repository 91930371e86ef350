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
    parser.add_argument("--timing")
    parser.add_argument("--worst-slack", type=float, default=0.0)
    parser.add_argument("--worst-hold", type=float)
    parser.add_argument("--expected", nargs="*", default=[], help="warning codes that the step is known to give")
    parser.add_argument("--route-log", help="detailed routing log, whose last check must find no violation and no antenna fault")
    arguments = parser.parse_args()

    failures = []
    expected = {}
    for name in arguments.logs:
        path = Path(name)
        if not path.is_file():
            failures.append(f"{name} is missing")
            continue
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if FAULTS.search(line):
                if any(f"[WARNING {code}]" in line for code in arguments.expected):
                    expected[line.split("]")[0] + "]"] = expected.get(line.split("]")[0] + "]", 0) + 1
                    continue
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

    summary = ""
    if arguments.route_log:
        text = Path(arguments.route_log).read_text(errors="replace") if Path(arguments.route_log).is_file() else ""
        counts = re.findall(r"Number of violations = (\d+)", text)
        antennas = re.findall(r"Found (\d+) net violations", text)
        if not counts or not antennas:
            failures.append(f"no violation count or antenna count in {arguments.route_log}")
        elif int(counts[-1]) or int(antennas[-1]):
            failures.append(f"detailed routing ends with {counts[-1]} violations and {antennas[-1]} antenna faults")
        else:
            summary = "; routed without violations or antenna faults"

    if arguments.timing:
        timing = Path(arguments.timing).read_text() if Path(arguments.timing).is_file() else ""
        match = re.search(r"^setup wns, slow: (-?[\d.]+) ns", timing, re.M)
        if not match:
            failures.append(f"no setup slack in {arguments.timing}")
        elif float(match.group(1)) < arguments.worst_slack:
            failures.append(f"setup slack {match.group(1)} ns, the least allowed is {arguments.worst_slack} ns")
        else:
            summary += f"; setup slack {match.group(1)} ns"
        if arguments.worst_hold is not None:
            match = re.search(r"^hold wns, fast: (-?[\d.]+) ns", timing, re.M)
            if not match:
                failures.append(f"no hold slack in {arguments.timing}")
            elif float(match.group(1)) < arguments.worst_hold:
                failures.append(f"hold slack {match.group(1)} ns, the least allowed is {arguments.worst_hold} ns")
            else:
                summary += f", hold slack {match.group(1)} ns"

    for code, count in sorted(expected.items()):
        print(f"NOTE  {count} expected warnings {code}")
    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    if len(failures) > 40:
        print(f"FAIL  and {len(failures) - 40} more")
    if failures:
        return 1
    print(f"PASS  flow logs and reports: no errors, unmatched constraints, unconstrained endpoints, illegal cells or macros, "
          f"or unconnected supplies{summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
