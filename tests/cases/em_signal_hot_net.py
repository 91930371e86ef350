#!/usr/bin/env python3
"""Write a copy of the workload's activity with one pin's toggle rate raised, for the signal check to fail on."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--pin", required=True, help="driver pin, as instance/pin")
    parser.add_argument("--factor", type=float, default=100.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    key = arguments.pin.replace("/", ".")
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    found = None
    with open(arguments.activity) as source, open(arguments.out, "w") as copy:
        for line in source:
            match = entry.match(line.rstrip("\n"))
            if match and match.group(1).replace("\\", "") == key:
                found = float(match.group(2))
                line = f'set "::so::activity({match.group(1)})" {{{found * arguments.factor:g} {match.group(3)}}}\n'
            copy.write(line)
    if found is None:
        sys.exit(f"em_signal_hot_net: no activity for {arguments.pin}")
    print(f"raised the rate of {arguments.pin} from {found:g} to {found * arguments.factor:g} per second")


if __name__ == "__main__":
    main()
