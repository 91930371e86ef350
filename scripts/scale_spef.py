#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--capacitance", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    nets = 0
    values = 0
    section = None
    with open(arguments.spef) as source, open(arguments.out, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET":
                    if len(words) != 3:
                        sys.exit(f"scale_spef: unread net header: {line.strip()}")
                    words[2] = f"{float(words[2]) * arguments.capacitance:.6g}"
                    line = " ".join(words) + "\n"
                    nets += 1
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"scale_spef: unread capacitance: {line.strip()}")
                words[-1] = f"{float(words[-1]) * arguments.capacitance:.6g}"
                line = " ".join(words) + "\n"
                values += 1
            target.write(line)
    if not nets or not values:
        sys.exit(f"scale_spef: no nets or capacitances in {arguments.spef}")
    print(f"scale_spef: {nets} nets, {values} capacitances scaled by {arguments.capacitance}")


if __name__ == "__main__":
    main()
