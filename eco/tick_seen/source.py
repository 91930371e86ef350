#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="release 1.2 patched tree")
parser.add_argument("--patches", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

base = Path(arguments.base)
out = Path(arguments.out)
source = out / "src"
if not (base / "design.json").is_file():
    sys.exit(f"source: no release 1.2 tree in {base}")
if out.exists():
    shutil.rmtree(out)
shutil.copytree(base, source)

# the release 1.2 tree with the change applied
for patch in arguments.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(source), "-i",
                             str(Path(patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode or "FAILED" in result.stdout or "fuzz" in result.stdout:
        sys.exit(f"source: {patch} does not apply cleanly to the release 1.2 tree\n{result.stderr}")

# design description with paths from the project's root
design = json.loads((source / "design.json").read_text())
prefix = source.as_posix() + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
design["model"] = prefix + design["model"]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
(out / "files.f").write_text("".join(name + "\n" for name in design["files"]))
print(f"source: {len(arguments.patches)} patches applied in {source}")
