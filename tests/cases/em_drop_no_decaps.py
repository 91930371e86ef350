#!/usr/bin/env python3
"""Write a copy of a DEF without its decap cells, for the dynamic drop estimate to refuse."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    removed = 0
    inside = False
    with open(arguments.def_path) as source, open(arguments.out, "w") as copy:
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and re.match(r"\s*- \S+ sg13g2_decap_\d+ ", line):
                removed += 1
                continue
            copy.write(line)
    print(f"removed {removed} decap cells")


if __name__ == "__main__":
    main()
