#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--points", required=True, help="compare points that differ, one a line")
parser.add_argument("--registers", required=True, help="the expected change set")
parser.add_argument("--clear", action="store_true", help="registers of the set may also change their clear")
arguments = parser.parse_args()

expected = {line.split("#")[0].strip() for line in open(arguments.registers)} - {""}
found = set()
for line in open(arguments.points):
    point = line.strip()
    if not point:
        continue
    ending = point.rsplit(":", 1)[-1]
    if ending not in (("data", "clear") if arguments.clear else ("data",)) or "$" not in point:
        sys.exit(f"FAIL  change set: {point} is no register's data input")
    if ending == "clear" and point.split("$")[0] not in expected:
        sys.exit(f"FAIL  change set: {point} changes its clear, which the plan does not expect")
    found.add(point.split("$")[0])

for name in sorted(found - expected):
    print(f"FAIL  change set: {name} changes, which the plan does not expect")
for name in sorted(expected - found):
    print(f"FAIL  change set: {name} does not change")
if found != expected:
    sys.exit(1)
print(f"PASS  change set: the {len(found)} registers of {arguments.registers} and no others")
