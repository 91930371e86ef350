#!/usr/bin/env python3
"""Write a copy of a supply current file with its largest segment on one layer raised, for the grid check to fail on."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--current", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--amperes", type=float, default=1e-3, help="current given to the segment")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.current) as stream:
        lines = stream.readlines()
    largest = None
    for number, line in enumerate(lines[1:], 1):
        fields = line.strip().split(",")
        if fields[0] == arguments.layer and fields[3] == arguments.layer:
            if largest is None or abs(float(fields[6])) > abs(float(lines[largest].split(",")[6])):
                largest = number
    if largest is None:
        sys.exit(f"em_grid_hot_segment: no {arguments.layer} segment in {arguments.current}")
    fields = lines[largest].strip().split(",")
    before = fields[6]
    fields[6] = f"{arguments.amperes:.3e}"
    lines[largest] = ",".join(fields) + "\n"
    with open(arguments.out, "w") as stream:
        stream.writelines(lines)
    x, y = (round(float(value) * 1000) / 1000 for value in fields[1:3])
    print(f"raised {arguments.layer} segment at ({x:.3f}, {y:.3f}) from {before} to {fields[6]} A")


if __name__ == "__main__":
    main()
