#!/usr/bin/env python3
"""Write a copy of a DEF with one spare cluster taken out, for the spare-cell check to fail on."""
import argparse
import re
import sys
from pathlib import Path


def cut_section(text, name, edit):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"spare_cluster_removed: no {name} section")
    head, _, body = text[start + 1:end].partition("\n")
    kept = [chunk for chunk in map(edit, body.split(";")[:-1]) if chunk is not None]
    header = re.sub(r"\d+", str(len(kept)), head, count=1)
    return text[:start + 1] + header + "\n" + ";".join(kept + [body.split(";")[-1]]) + text[end:]


def nearest_centre(text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit("spare_cluster_removed: no DIEAREA")
    x0, y0, x1, y1 = map(int, die.groups())
    places = {}
    placed = r"^\s*- (spare_c\d+)_\w+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(placed, text, re.M):
        places.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
    if not places:
        sys.exit("spare_cluster_removed: no spare cluster in the DEF")

    def gap(cluster):
        xs, ys = zip(*places[cluster])
        return abs(sum(xs) / len(xs) - (x0 + x1) / 2) + abs(sum(ys) / len(ys) - (y0 + y1) / 2)

    return min(places, key=gap)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--cluster", required=True, help="cluster name, such as spare_c30, or centre for the one "
                        "whose cells lie nearest the die centre on average")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = Path(arguments.layout).read_text()
    if arguments.cluster == "centre":
        arguments.cluster = nearest_centre(text)
    member = re.compile(rf"{re.escape(arguments.cluster)}_\w+$")
    removed, pins = [], 0

    def component(chunk):
        match = re.match(r"\s*- (\S+) ", chunk)
        if match and member.match(match.group(1)):
            removed.append(match.group(1))
            return None
        return chunk

    def net(chunk):
        nonlocal pins
        head, plus, rest = chunk.partition("+")
        pair = r"\(\s*(\S+)\s+\S+\s*\)\s*"
        kept = re.sub(pair, lambda found: "" if member.match(found.group(1)) else found.group(0), head)
        if kept == head:
            return chunk
        pins += len(re.findall(r"\(", head)) - len(re.findall(r"\(", kept))
        if not re.search(r"\(", kept):
            return None
        return kept.rstrip() + " " + plus + rest

    text = cut_section(text, "COMPONENTS", component)
    if not removed:
        sys.exit(f"spare_cluster_removed: no component of {arguments.cluster} in {arguments.layout}")
    text = cut_section(text, "NETS", net)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(f"removed cluster {arguments.cluster}: {len(removed)} components and {pins} net pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
