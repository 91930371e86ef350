#!/usr/bin/env python3
import argparse
import sys

# a copy of a netlist in which spare_c09's first inverter takes the spare flop's output, a functional load
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
old = "spare_c09_inv_0 (.A(spare_c09_tielo_0_net)"
if text.count(old) != 1:
    sys.exit(f"spare_flop_loaded: no single '{old}' in {arguments.netlist}")
text = text.replace(old, "spare_c09_inv_0 (.A(spare_c09_scan_out_net)")
open(arguments.out, "w").write(text)
print("spare_flop_loaded: spare_c09_inv_0/A moved to spare_c09_flop's output")
