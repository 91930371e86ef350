#!/usr/bin/env python3
"""Write a copy of a DEF in which a spare flop takes the name of a functional register, for the spare-cell check to
fail on."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spare", required=True, help="the spare flop's instance, such as spare_c08_scan_flop")
    parser.add_argument("--name", required=True, help="the functional register's name, such as spare_c08_flop")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = Path(arguments.layout).read_text()
    component = re.compile(rf"^\s*- {re.escape(arguments.name)} \S+ \+", re.M)
    if component.search(text):
        sys.exit(f"spare_name_taken: an instance {arguments.name} is in {arguments.layout} already")
    # the instance name alone: not the nets named after it, which go on with a suffix
    instance = re.compile(rf"(?<=[\s(]){re.escape(arguments.spare)}(?=\s)")
    text, count = instance.subn(arguments.name, text)
    if not component.search(text):
        sys.exit(f"spare_name_taken: no component {arguments.spare} in {arguments.layout}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(f"renamed {arguments.spare} to {arguments.name}: {count} places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
