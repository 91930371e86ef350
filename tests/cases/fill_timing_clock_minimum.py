#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--rules", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# the clock classes at no keep-away of their own, so that the kit's fill-to-metal spacing of each layer applies
rules = json.load(open(arguments.rules))
clocks = [name for name in rules["keepaway"] if name.startswith("clock")]
if not clocks:
    raise SystemExit(f"no clock class in {arguments.rules}")
for name in clocks:
    rules["keepaway"][name] = {"same": 0.0, "adjacent": 0.0}
with open(arguments.out, "w") as handle:
    json.dump(rules, handle, indent=2)
print(f"{', '.join(clocks)} keep-away set to 0 beside and 0 above and below in {arguments.out}")
