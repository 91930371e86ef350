#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the patched tree of the release below")
parser.add_argument("--patches", nargs="*", default=[])
parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

base = Path(arguments.base)
out = Path(arguments.out)
source = out / "src"
if not (base / "design.json").is_file():
    sys.exit(f"source: no patched tree in {base}")
if out.exists():
    shutil.rmtree(out)
shutil.copytree(base, source)

# the tree below with this release's changes applied
for patch in arguments.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(source), "-i",
                             str(Path(patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode or "FAILED" in result.stdout or "fuzz" in result.stdout:
        sys.exit(f"source: {patch} does not apply cleanly to the tree below\n{result.stderr}")

# design description at the release's period, with paths from the project's root
design = json.loads((source / "design.json").read_text())
core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core) != 1 or design["clocks"][0] is not core[0]:
    sys.exit("source: core_clk is not the first clock of the design description")
core[0]["period_ns"] = arguments.period
core[0]["target_ns"] = arguments.period
prefix = source.as_posix() + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
design["model"] = prefix + design["model"]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
(out / "files.f").write_text("".join(name + "\n" for name in design["files"]))
print(f"source: {len(arguments.patches)} patches applied in {source}, core_clk at {arguments.period} ns")
