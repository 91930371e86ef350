#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

WITHDRAWN = ["RM_IHPSG13_1P_1024x32_c2_bm_bist"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}


def views(folder, name):
    found = {
        "lef": folder / "lef" / f"{name}.lef",
        "verilog": folder / "verilog" / f"{name}.v",
        "gds": folder / "gds" / f"{name}.gds",
    }
    for corner, suffix in CORNERS.items():
        found[corner] = folder / "lib" / f"{name}_{suffix}.lib"
    return found


def port_declarations(verilog, name):
    text = verilog.read_text()
    match = re.search(r"module\s+%s\s*\((.*?)\);(.*?)(?=`ifdef|\b(?:wire|reg|always|assign)\b)" % re.escape(name), text, re.S)
    if not match:
        sys.exit(f"setup_memories: no port list for {name} in {verilog}")
    body = [line.strip() for line in match.group(2).splitlines() if re.match(r"\s*(input|output|inout)\b", line)]
    if not body:
        sys.exit(f"setup_memories: no port declarations for {name} in {verilog}")
    return f"module {name} ({match.group(1).strip()});\n  " + "\n  ".join(body) + "\nendmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram"))
    parser.add_argument("--out", default="build/kit")
    arguments = parser.parse_args()

    folder = Path(arguments.kit)
    lefs = sorted((folder / "lef").glob("*.lef"))
    if not lefs:
        sys.exit(f"setup_memories: no LEF views in {folder / 'lef'}")

    names = [lef.stem for lef in lefs]
    for name in WITHDRAWN:
        if name not in names:
            sys.exit(f"setup_memories: the withdrawn shape {name} is not in {folder}, check the kit version")
    listed = [name for name in names if name not in WITHDRAWN]

    for name in listed:
        missing = [str(path) for path in views(folder, name).values() if not path.is_file()]
        if missing:
            sys.exit(f"setup_memories: {name} lacks {', '.join(missing)}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = []
    for name in listed:
        paths = views(folder, name)
        lines.append(" ".join([name] + [str(paths[key]) for key in ("lef", "slow", "typ", "fast", "verilog", "gds")]))
    (out / "memories.txt").write_text("# name lef slow typ fast verilog gds\n" + "\n".join(lines) + "\n")

    make = [f"MEMORY_NAMES := {' '.join(listed)}", f"MEMORY_WITHDRAWN := {' '.join(WITHDRAWN)}"]
    for name in listed:
        for key, path in views(folder, name).items():
            make.append(f"MEMORY_{key.upper()}_{name} := {path}")
    (out / "memories.mk").write_text("\n".join(make) + "\n")

    # ports alone, so that synthesis can name an instance of a withdrawn shape before it stops
    guard = [port_declarations(views(folder, name)["verilog"], name) for name in WITHDRAWN]
    (out / "withdrawn.sv").write_text("\n".join(guard))

    print(f"setup_memories: {len(listed)} shapes listed in {out / 'memories.txt'}, withdrawn: {' '.join(WITHDRAWN)}")


if __name__ == "__main__":
    main()
