#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)


def pin(body, name):
    match = re.search(r"\.%s\(\s*(\\\S+\s|[^\s)]+)\s*\)" % name, body)
    return match.group(1).strip() if match else None


def move_scan_input(statements):
    scan_data, outputs, places = {}, {}, {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and match.group(1).startswith("sg13g2_sdf"):
            name = match.group(2)
            scan_data[name] = pin(match.group(3), "SCD")
            outputs[pin(match.group(3), "Q")] = name
            places[name] = index
    for name, net in scan_data.items():
        before = outputs.get(net)
        earlier = outputs.get(scan_data.get(before))
        if before and earlier and earlier not in (name, before):
            index = places[name]
            new_net = scan_data[before]
            statements[index] = re.sub(r"\.SCD\(\s*%s\s*\)" % re.escape(net), lambda _: f".SCD({new_net} )",
                                       statements[index])
            return f"{name} now shifts from {earlier} instead of {before}, which leaves its chain"
    sys.exit("no flop with two direct predecessors found")


def tie_gate_test(statements):
    low = None
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and match.group(1) == "sg13g2_tielo":
            low = pin(match.group(3), "L_LO")
            break
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and match.group(1) == "sg13g2_slgcp_1":
            net = pin(match.group(3), "SCE")
            statements[index] = re.sub(r"\.SCE\(\s*%s\s*\)" % re.escape(net), lambda _: f".SCE({low} )", statement)
            return f"test enable of clock gate {match.group(2)} tied low"
    sys.exit("no clock gate found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=["moved-scan-input", "gate-test-low"], required=True)
    arguments = parser.parse_args()

    statements = Path(arguments.netlist).read_text().split(";")
    change = move_scan_input(statements) if arguments.fault == "moved-scan-input" else tie_gate_test(statements)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(";".join(statements))
    print(change)


if __name__ == "__main__":
    main()
