#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", required=True, help="net to drop, by its name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.spef).read().splitlines(keepends=True)
    index = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1] == args.net:
            index = words[0]
            break
    names = {args.net}
    if index:
        names.add(index)

    dropped = 0
    keep = True
    with open(args.out, "w") as out:
        for line in lines:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                keep = words[1] not in names
                dropped += not keep
            if keep:
                out.write(line)
            if words[:1] == ["*END"]:
                keep = True
    if dropped != 1:
        print(f"extraction_spef_cut: {args.net} found {dropped} times in {args.spef}")
        sys.exit(1)
    print(f"dropped net {args.net} from {args.spef}")


if __name__ == "__main__":
    main()
