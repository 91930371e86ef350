import argparse
import re

parser = argparse.ArgumentParser(description="copy a SPEF file without the parasitics of one leaf clock net")
parser.add_argument("--spef", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.spef) as source:
    lines = source.readlines()

names = {}
for line in lines:
    match = re.match(r"^(\*\d+) (\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2)
    elif line.startswith("*PORTS") or line.startswith("*D_NET"):
        break

leaves = sorted(name for name in names.values() if name.startswith("clknet_leaf_"))
if not leaves:
    raise SystemExit(f"no leaf clock net in {arguments.spef}")
dropped = leaves[0]
key = next(key for key, name in names.items() if name == dropped)

kept = []
skipping = False
removed = 0
for line in lines:
    if line.startswith("*D_NET "):
        skipping = line.split()[1] in (key, dropped)
        removed += skipping
    if not skipping:
        kept.append(line)
    if skipping and line.startswith("*END"):
        skipping = False
if removed != 1:
    raise SystemExit(f"found {removed} parasitic blocks of {dropped}, not one")

with open(arguments.out, "w") as target:
    target.writelines(kept)
print(f"dropped clock net {dropped} from {arguments.spef}")
