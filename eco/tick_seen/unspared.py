#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--keep", nargs="*", default=[], help="spare flops in use")
parser.add_argument("--clear-from", help="register whose clear the kept spare flops take")
parser.add_argument("--names-from", help="netlist whose register names the kept spare flops take")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\n", re.S | re.M)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

flops = {}
loads = {}
outputs = {}
for match in instance.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = dict((pin_name, net.strip()) for pin_name, net in pin.findall(body))
    if re.fullmatch(r"spare_c\d+(_reg)?_flop", name):
        flops[name] = (match.start(), match.end(), pins)
    for pin_name, net in pins.items():
        loads.setdefault(net, []).append((name, cell, pin_name))
    if "X" in pins:
        outputs[name] = pins["X"]


def scan_only(net, source):
    for load, cell, pin_name in loads.get(net, []):
        if load == source or pin_name == "SCD":
            continue
        if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin_name == "A":
            if not scan_only(outputs[load], load):
                return False
            continue
        return False
    return True


missing = sorted(set(arguments.keep) - set(flops))
if missing:
    sys.exit(f"unspared: no spare flop {', '.join(missing)} in {arguments.netlist}")
if not flops:
    sys.exit(f"unspared: no spare flops in {arguments.netlist}")

# an unused spare flop's output reaches only scan inputs, directly or through buffers and hold delays, so with scan
# enable low it cannot reach a compare point; it is taken out and its output tied low
removed = []
for name, (start, end, pins) in sorted(flops.items(), key=lambda item: -item[1][0]):
    if name in arguments.keep:
        continue
    output = pins.get("Q")
    if not output:
        sys.exit(f"unspared: {name} has no output")
    if not scan_only(output, name):
        sys.exit(f"unspared: {name} drives more than scan inputs")
    text = text[:start] + f"  assign {output} = 1'b0;\n" + text[end:]
    removed.append(name)

# a kept flop still tied as a spare holds 0 from its first clock, with or without a clear, so taking a core
# register's clear changes no value it can hold and lets the comparison pair its clear with the new register's
taken = []
if arguments.clear_from:
    registers = {match.group(2).strip().lstrip("\\"): match for match in instance.finditer(text)}
    if arguments.clear_from not in registers:
        sys.exit(f"unspared: no register {arguments.clear_from} in {arguments.netlist}")
    clear = dict(pin.findall(registers[arguments.clear_from].group(3))).get("RESET_B")
    if not clear:
        sys.exit(f"unspared: {arguments.clear_from} has no RESET_B")
    for name in arguments.keep:
        match = registers[name]
        pins = dict(pin.findall(match.group(3)))
        if not pins.get("RESET_B", "").endswith("_tiehi_net"):
            continue
        body = match.group(3).replace(f".RESET_B({pins['RESET_B']})", f".RESET_B({clear.strip()})")
        text = text[:match.start(3)] + body + text[match.end(3):]
        taken.append(name)
        registers = {each.group(2).strip().lstrip("\\"): each for each in instance.finditer(text)}

# the comparison pairs registers by name, so a kept flop takes the name that synthesis gave its register
renamed = []
if arguments.names_from:
    names = open(arguments.names_from).read()
    for name in arguments.keep:
        found = sorted(set(re.findall(r"(?<![\w.])\\?(" + re.escape(name) + r"\$[^\s(]+)", names)))
        if len(found) != 1:
            sys.exit(f"unspared: {arguments.names_from} has {len(found)} registers named {name}$...")
        text, count = re.subn(r"(\n\s*\w+\s+)" + re.escape(name) + r"(\s*\()", r"\1\\" + found[0] + r" \2", text)
        if count != 1:
            sys.exit(f"unspared: no single instance {name} to rename")
        renamed.append(f"{name} as {found[0]}")

open(arguments.out, "w").write(text)
print(f"unspared: {len(removed)} unused spare flops taken out, {len(arguments.keep)} kept: {' '.join(arguments.keep)}")
if renamed:
    print(f"unspared: {', '.join(renamed)}")
if taken:
    print(f"unspared: {' '.join(taken)} tied as spares, given the clear of {arguments.clear_from}")
