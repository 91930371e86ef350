#!/usr/bin/env python3
"""Write a copy of a DEF in which one unused spare gate has an input moved off its tie onto a port's net, for the
spare-cell check with a list of used spares to fail on."""
import argparse
import re
import sys
from pathlib import Path


def statements(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"spare_unused_rewired: no {name} section")
    body_start = text.index("\n", start + 1) + 1
    return body_start, end, text[body_start:end].split(";")


def used_names(path):
    names = {word for line in Path(path).read_text().splitlines() for word in line.split("#", 1)[0].split()}
    if not names:
        sys.exit(f"spare_unused_rewired: no spare named in {path}")
    return names


def nearest_free(text, used, part):
    places, clusters = {}, {}
    for match in re.finditer(r"^\s*- ((spare_c\d+)_\w+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
        clusters[match.group(1)] = match.group(2)
    taken = [name for name in used if name in places]
    if not taken:
        sys.exit("spare_unused_rewired: no used spare in the DEF")
    busy = {clusters[name] for name in taken}
    free = [name for name in places if name.endswith(f"_{part}") and clusters[name] not in busy]
    if not free:
        sys.exit(f"spare_unused_rewired: no cluster without a used spare holds a {part}")
    centre = [sum(places[name][axis] for name in taken) / len(taken) for axis in (0, 1)]
    return min(free, key=lambda name: abs(places[name][0] - centre[0]) + abs(places[name][1] - centre[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--used", required=True, help="used spares, one instance a line")
    parser.add_argument("--part", default="nand2_0", help="spare gate to rewire, in the free cluster nearest the "
                        "used spares")
    parser.add_argument("--pin", default="A")
    parser.add_argument("--port", default="drum_tick", help="input port whose net takes the pin")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = Path(arguments.layout).read_text()
    inst = nearest_free(text, used_names(arguments.used), arguments.part)

    start, end, chunks = statements(text, "NETS")
    pair = re.compile(rf"\(\s*{re.escape(inst)}\s+{re.escape(arguments.pin)}\s*\)\s*")
    port = re.compile(rf"\(\s*PIN\s+{re.escape(arguments.port)}\s*\)")
    source = [index for index, chunk in enumerate(chunks) if pair.search(chunk.partition("+")[0])]
    target = [index for index, chunk in enumerate(chunks) if port.search(chunk.partition("+")[0])]
    if len(source) != 1 or len(target) != 1:
        sys.exit(f"spare_unused_rewired: {len(source)} nets hold {inst} {arguments.pin},"
                 f" {len(target)} nets hold port {arguments.port}")
    tie = chunks[source[0]]
    if "tielo" not in tie.partition("+")[0]:
        sys.exit(f"spare_unused_rewired: {inst} {arguments.pin} is not on a tie-low net")
    chunks[source[0]] = pair.sub("", tie, count=1)
    head, plus, rest = chunks[target[0]].partition("+")
    chunks[target[0]] = f"{head.rstrip()} ( {inst} {arguments.pin} ) {plus}{rest}"

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:start] + ";".join(chunks) + text[end:])
    names = [re.match(r"\s*- (\S+)", chunks[index]).group(1) for index in (source[0], target[0])]
    print(f"rewired {inst}: pin {arguments.pin} moved from {names[0]} to {names[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
