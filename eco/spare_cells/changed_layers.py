"""Layers whose routing differs between two DEFs of one design, net by net."""
import argparse
import collections
import re
import sys


class Unparsed(Exception):
    pass


def nets_section(path):
    text = open(path).read()
    match = re.search(r"\nNETS (\d+) ;(.*?)\nEND NETS", text, re.S)
    if not match:
        raise Unparsed(f"{path}: no NETS section")
    nets = {}
    for entry in match.group(2).split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        nets[name] = entry
    if len(nets) != int(match.group(1)):
        raise Unparsed(f"{path}: {len(nets)} nets read, the section gives {match.group(1)}")
    return nets


def routing(entry):
    """Routed statements of a net as (layer, shape) pairs: wire segments and vias."""
    shapes = []
    body = entry.split("+ ROUTED", 1)
    if len(body) < 2:
        return shapes
    for statement in re.split(r"\bNEW\b|\+ ROUTED", body[1]):
        words = statement.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        text = " ".join(words[1:])
        vias = re.findall(r"\)\s+(\S+)(?=\s|$)", text)
        shapes.append((layer, re.sub(r"\s+\S+$", "", text) if vias and not vias[-1].startswith("(") else text))
        for via in vias:
            if not via.startswith(("(", "+", "RECT", "MASK")):
                shapes.append((f"via {via}", text))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()
    before = nets_section(arguments.before)
    after = nets_section(arguments.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    layers = collections.Counter()
    for name in changed:
        old = collections.Counter(layer for layer, _ in routing(before.get(name, "")))
        new = collections.Counter(layer for layer, _ in routing(after.get(name, "")))
        for layer in set(old) | set(new):
            if old[layer] != new[layer] or layer in new:
                layers[layer] += 1
        print(f"net {name}: before {dict(sorted(old.items()))}, after {dict(sorted(new.items()))}")
    print(f"changed_layers: {len(changed)} nets differ; layers of their routing: "
          + ", ".join(f"{layer} ({count} nets)" for layer, count in sorted(layers.items())))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unparsed, OSError) as problem:
        print(f"changed_layers: FAIL  {problem}")
        sys.exit(1)
