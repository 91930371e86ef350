#!/usr/bin/env python3
"""Writes a copy of a netlist with one fault that the macro-pin check must find."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--fault", required=True, choices=["latch", "clock", "open"])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;", re.S | re.M)


def instance(pattern):
    for match in INSTANCE.finditer(text):
        if re.search(pattern, match.group(2)):
            return match
    sys.exit(f"macro_pins_bad: no instance matches {pattern}")


def output_net(match):
    found = re.search(r"\.Q\(\s*(\\\S+\s|[^\s()]+)\s*\)", match.group(3))
    if not found:
        sys.exit(f"macro_pins_bad: {match.group(2)} has no Q")
    return found.group(1).strip()


added = []
if arguments.fault == "latch":
    # a transparent latch on core_clk behind each gain enable and write register
    for index, pattern in enumerate([r"u_gain_memory\.macro_enable\[0\]", r"u_gain_memory\.macro_enable\[1\]",
                                     r"u_gain_memory\.macro_write"]):
        match = instance(pattern)
        net = output_net(match)
        inner = f"bad_latch_in_{index}"
        body = match.group(0).replace(f".Q({net} )", f".Q({inner})").replace(f".Q({net})", f".Q({inner})")
        text = text.replace(match.group(0), body)
        added.append(f"  wire {inner};\n  sg13g2_dlhq_1 bad_latch_{index} (.D({inner}), .GATE(core_clk), .Q({net} ));\n")
    change = "a latch on core_clk behind each gain enable and write register"
elif arguments.fault == "clock":
    # the first gain macro's clock through an AND gate with a register that clears asynchronously
    gate = output_net(instance(r"u_gain_memory\.read_wait\[0\]"))
    match = instance(r"gen_macro\[0\]\.u_gain\.u_macro")
    body = re.sub(r"\.A_CLK\(\s*[^()]*?\s*\)", ".A_CLK(bad_gated_clk)", match.group(0), count=1)
    text = text.replace(match.group(0), body)
    added.append(f"  wire bad_gated_clk;\n  sg13g2_and2_1 bad_clock_and (.A(core_clk), .B({gate} ), .X(bad_gated_clk));\n")
    change = f"the first gain macro's A_CLK through an AND gate with {gate}"
else:
    match = instance(r"gen_macro\[0\]\.u_gain\.u_macro")
    body = re.sub(r"\.A_MEN\(\s*[^()]*?\s*\)", ".A_MEN()", match.group(0), count=1)
    text = text.replace(match.group(0), body)
    change = "the first gain macro's A_MEN left open"

if added:
    position = text.rindex("endmodule")
    text = text[:position] + "".join(added) + text[position:]
open(arguments.out, "w").write(text)
print(f"macro_pins_bad: {change}")
