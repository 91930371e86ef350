#!/usr/bin/env python3
"""Check the spare-cell clusters of a final DEF against the cluster points of its start DEF, with the spares that
a metal-only change has taken into use."""
import argparse
import re
import sys
from pathlib import Path

import grid

TIE_PINS_MAX = 8
LEAF_PINS_MAX = 8
CHAIN_FLOPS_MAX = 622
CHAIN_CLOCKS = ["core_clk"] * 7 + ["reg_clk"]
FLOP = "sg13g2_sdfrbpq_1"
GATES = {"inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1", "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1",
         "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1", "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1",
         "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1", "buf": "sg13g2_buf_1"}
TIES = {"tielo_0": "sg13g2_tielo", "tielo_1": "sg13g2_tielo", "tielo_2": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
# hold repair may resize the scan buffers to delay cells
SCAN_BUFFER = "sg13g2_buf_1|sg13g2_dlygate4sd[123]_1"
FLOP_PARTS = {"flop": FLOP, "clock_leaf": "sg13g2_buf_4", "scan_enable": SCAN_BUFFER, "scan_hop": SCAN_BUFFER}
REG_PARTS = {f"reg_{part}": master for part, master in FLOP_PARTS.items()}
CLUSTER_PARTS = {**GATES, **TIES, **FLOP_PARTS}
SPARE = re.compile(r"spare_(c\d+)_(\w+)$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
PASS = re.compile(r"sg13g2_(buf|dlygate|inv)")
CLOCK_PASS = re.compile(r"sg13g2_(buf|dlygate|inv|slgcp|lgcp)")


class Unparsed(Exception):
    pass


def show(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split() or [""]
            if words[0] == "MACRO" and len(words) == 2:
                macro = masters.setdefault(words[1], {"class": None, "size": None, "pins": {}})
                name, pin = words[1], None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and pin is None and words[1] == name:
                macro = None
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "PIN" and len(words) == 2 and pin is None:
                pin = words[1]
                macro["pins"][pin] = None
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
        if macro is not None:
            raise Unparsed(f"{path}: MACRO {name} has no END")
    if not masters:
        raise Unparsed("no MACRO in any LEF")
    return masters


def section(text, path, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}\n", start)
    if start < 0 or end < 0:
        raise Unparsed(f"{path}: no {name} section")
    head, _, body = text[start + 1:end].partition("\n")
    count = re.fullmatch(rf"{name} (\d+) ;", head.strip())
    if not count:
        raise Unparsed(f"{path}: {name} header not read")
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    if len(statements) != int(count.group(1)):
        raise Unparsed(f"{path}: {name} holds {len(statements)} entries, its header says {count.group(1)}")
    return statements


def read_def(path, masters):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unparsed(f"{path}: no UNITS")
    scale = float(units.group(1))
    components = {}
    for statement in section(text, path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)\s", statement + " ")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match or not (place or "+ UNPLACED" in statement):
            raise Unparsed(f"{path}: component not read: {statement[:80]}")
        name, master = match.groups()
        if master not in masters:
            raise Unparsed(f"{path}: {show(name)} has master {master}, which no LEF holds")
        entry = {"master": master, "place": None}
        if place:
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            width, height = masters[master]["size"] or (0.0, 0.0)
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            entry.update(place=(x, y, place.group(3)), centre=(x + width / 2, y + height / 2))
        components[name] = entry
    ports = {}
    for statement in section(text, path, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if not match or not direction:
            raise Unparsed(f"{path}: pin not read: {statement[:80]}")
        ports[match.group(1)] = direction.group(1)
    nets, pins_of = {}, {}
    for statement in section(text, path, "NETS"):
        match = re.match(r"- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*(\+|$)", statement)
        if not match:
            raise Unparsed(f"{path}: net not read: {statement[:80]}")
        net = match.group(1)
        nets[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        for inst, pin in nets[net]:
            if inst == "PIN" and pin not in ports:
                raise Unparsed(f"{path}: net {show(net)} names port {pin}, which PINS lacks")
            if inst != "PIN" and inst not in components:
                raise Unparsed(f"{path}: net {show(net)} names component {show(inst)}, which COMPONENTS lacks")
            if (inst, pin) in pins_of:
                raise Unparsed(f"{path}: {show(inst)} pin {pin} is on {show(pins_of[(inst, pin)])} and {show(net)}")
            pins_of[(inst, pin)] = net
    return {"scale": scale, "components": components, "ports": ports, "nets": nets, "pins_of": pins_of}


def cluster_points(start_def, masters, halo, bank):
    sizes = {name: macro["size"] for name, macro in masters.items() if macro["class"] == "BLOCK"}
    core, rows, macros, blockages = grid.read_floorplan(start_def, sizes, halo)
    if not any(macro["master"] == bank for macro in macros):
        raise Unparsed(f"no macro {bank} in {start_def}")
    return grid.points(core, rows, macros, blockages, halo, bank)


class Design:
    def __init__(self, layout, masters):
        self.__dict__.update(layout)
        self.masters = masters

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.ports[pin] == "INPUT" else "INPUT"
        pins = self.masters[self.master(inst)]["pins"]
        if pin not in pins:
            raise Unparsed(f"{show(inst)} has no pin {pin} in the LEF of {self.master(inst)}")
        return pins[pin]

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) == "OUTPUT"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def pins(self, inst, direction):
        return [pin for pin, way in self.masters[self.master(inst)]["pins"].items() if way == direction]

    def upstream(self, net, passing):
        path = []
        for _ in range(64):
            sources = self.drivers(net) if net else []
            if len(sources) != 1:
                return path, f"{len(sources)} drivers on {show(net or 'no net')}"
            inst, pin = sources[0]
            if inst == "PIN":
                return path, f"port {pin}"
            path.append(inst)
            master = self.master(inst)
            if not passing.match(master):
                return path, f"{show(inst)} ({master})"
            net = self.pins_of.get((inst, "CLK" if "gcp" in master else "A"))
        return path, "a loop"

    def downstream(self, net):
        targets, frontier, seen = [], [(net, False)], set()
        while frontier:
            current, inverted = frontier.pop()
            if current is None or (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in self.loads(current):
                if inst == "PIN" and pin.startswith("scan_out["):
                    targets.append(("PIN", pin, inverted))
                elif inst != "PIN" and pin == "SCD":
                    targets.append((inst, pin, inverted))
                elif inst != "PIN" and pin == "A" and PASS.match(self.master(inst)):
                    flip = self.master(inst).startswith("sg13g2_inv")
                    frontier.append((self.pins_of.get((inst, self.pins(inst, "OUTPUT")[0])), inverted ^ flip))
        return targets


def trace_chains(design):
    chains, problems = [], []
    for index in range(len(CHAIN_CLOCKS)):
        net, flops, seen = design.pins_of.get(("PIN", f"scan_in[{index}]")), [], set()
        while True:
            targets = design.downstream(net)
            if len(targets) != 1:
                after = show(flops[-1]) if flops else f"scan_in[{index}]"
                problems.append(f"chain {index} reaches {len(targets)} scan inputs after {after}")
                break
            inst, pin, inverted = targets[0]
            if inverted:
                problems.append(f"chain {index} is inverted before {show(inst) if inst != 'PIN' else pin}")
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if inst in seen:
                problems.append(f"chain {index} loops at {show(inst)}")
                break
            seen.add(inst)
            flops.append(inst)
            net = design.pins_of.get((inst, "Q"))
        chains.append(flops)
    return chains, problems


def read_used(path):
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if len(words) > 1:
            raise Unparsed(f"{path} line {number}: more than one name")
        names += words
    if not names:
        raise Unparsed(f"{path}: no spare named")
    return names


def coverage(design, clusters, extra=()):
    # the farthest of a cluster's members from a point is the largest of four sums over the sign pairs, so each
    # cluster reduces to its four minima of s1 x + s2 y
    signs = [(1, 1), (1, -1), (-1, 1), (-1, -1)]
    reach = {name: [min(s1 * x + s2 * y for x, y in centres) for s1, s2 in signs] for name, centres in clusters.items()}
    worst, count, cells = (0.0, None, None), 0, []
    for inst, entry in design.components.items():
        if (inst.startswith("spare_") and inst not in extra) or design.masters[entry["master"]]["class"] != "CORE":
            continue
        x, y = entry["centre"] if entry["place"] else (float("inf"), 0.0)
        distance, cluster = min((max(s1 * x + s2 * y - low for (s1, s2), low in zip(signs, lows)), name)
                                for name, lows in reach.items()) if reach else (float("inf"), None)
        count += 1
        if distance > grid.RULE_UM:
            cells.append((distance, inst, cluster))
        if distance > worst[0]:
            worst = (distance, inst, cluster)
    return count, worst, sorted(cells, reverse=True)


def check(arguments):
    masters = read_lefs(arguments.lef)
    plan = cluster_points(arguments.start, masters, arguments.halo, arguments.bank)
    design = Design(read_def(arguments.layout, masters), masters)
    points = {point["name"][6:]: point for point in plan["points"]}
    lines, failures = [], []

    def fail(text):
        failures.append(text)
        lines.append(f"FAIL  {text}")

    # clusters placed by the base flow before the clock tree have no leaf or scan buffers of their own, and a flop
    # whose name a functional register holds is called scan_flop
    base = arguments.base_flow
    flop_parts = {"flop": FLOP} if base else FLOP_PARTS
    reg_parts = {"reg_flop": FLOP} if base else REG_PARTS
    cluster_parts = {**GATES, **TIES, **flop_parts}
    aliases = {"scan_flop": "flop", "scan_reg_flop": "reg_flop"} if base else {}
    named = [re.compile(re.escape(name) + r"(\W.*)?$") for name in arguments.functional or []]
    functional = {inst for inst in design.components if any(pattern.match(show(inst)) for pattern in named)}
    for name, pattern in zip(arguments.functional or [], named):
        if not any(pattern.match(show(inst)) for inst in functional):
            fail(f"functional register {name} is not in the DEF")

    # register port flops and the cluster of the reg_clk extras
    port_flops = [entry["centre"] for inst, entry in design.components.items() if inst.startswith("u_register_port.")
                  and {"CLK", "Q"} <= set(masters[entry["master"]]["pins"])]
    if not port_flops:
        raise Unparsed(f"{arguments.layout}: no u_register_port flops")
    centroid = tuple(sum(centre[axis] for centre in port_flops) / len(port_flops) for axis in (0, 1))
    reg_cluster = grid.nearest(plan, centroid)[6:]

    # spares in use
    used = {}
    for inst in read_used(arguments.used) if arguments.used else []:
        match = SPARE.match(inst)
        if inst in used:
            fail(f"used spare {inst} is listed twice")
        elif inst not in design.components:
            fail(f"used spare {inst} is not in the DEF")
        elif not match or match.group(1) not in points or match.group(2) not in [*GATES, "flop", "reg_flop"]:
            fail(f"used spare {inst} is not a spare gate or flop")
        else:
            used[inst] = match.group(1)

    # instances by cluster
    found = {}
    for inst in filter(SPARE.match, design.components):
        if inst in functional:
            continue
        cluster, part = SPARE.match(inst).groups()
        part = aliases.get(part, part)
        if cluster not in points or part not in {**cluster_parts, **reg_parts}:
            fail(f"unexpected spare instance {inst}")
            continue
        if part in found.get(cluster, {}):
            fail(f"cluster spare_{cluster} holds {found[cluster][part]} and {inst}")
        found.setdefault(cluster, {})[part] = inst
    complete, exact = {}, 0
    for cluster, point in points.items():
        parts = found.get(cluster, {})
        wanted = {**cluster_parts, **(reg_parts if cluster == reg_cluster else {})}
        if not parts:
            fail(f"cluster spare_{cluster} missing: none of its {len(wanted)} instances is in the DEF")
            continue
        missing = [f"spare_{cluster}_{part}" for part in wanted if part not in parts]
        missing = [name.replace("_flop", "_scan_flop", 1) if name in functional else name for name in missing]
        wrong = [part for part, inst in parts.items() if part in wanted and not re.fullmatch(wanted[part], design.master(inst))]
        extra = [inst for part, inst in parts.items() if part not in wanted]
        if missing:
            fail(f"cluster spare_{cluster} incomplete: {len(missing)} missing ({', '.join(missing)})")
        for text in [f"{parts[part]} is {design.master(parts[part])}, not {wanted[part]}" for part in wrong] + \
                [f"{inst} belongs in spare_{reg_cluster}, nearest the register port" for inst in extra]:
            fail(f"cluster spare_{cluster}: {text}")
        # a clock leaf or scan buffer of another cell fails above but leaves the spares themselves usable, so the
        # cluster still counts for the reach of the functional cells
        if not missing and all(part.endswith(("clock_leaf", "scan_enable", "scan_hop")) for part in wrong):
            complete[cluster] = parts
        exact += not missing and not wrong

    # offsets from the points
    largest = (0.0, None)
    for cluster, parts in found.items():
        point = points[cluster]
        for inst in parts.values():
            entry = design.components[inst]
            if not entry["place"]:
                fail(f"{inst} is not placed")
                continue
            offset = abs(entry["centre"][0] - point["x"]) + abs(entry["centre"][1] - point["y"])
            largest = max(largest, (offset, inst))
            if offset > plan["cap_um"]:
                fail(f"{inst} stands {offset:.2f} um from its point ({point['x']}, {point['y']}),"
                     f" over {plan['cap_um']:g} um")

    # spare gates: inputs on a tie-low of their cluster, no load on the output
    def tie_of(inst, pin, kind):
        net = design.pins_of.get((inst, pin))
        sources = design.drivers(net) if net else []
        if len(sources) != 1:
            return f"pin {pin} on {show(net) if net else 'no net'} with {len(sources)} drivers"
        source = sources[0][0]
        match = SPARE.match(source) if source != "PIN" else None
        if not match or not match.group(2).startswith(kind) or match.group(1) != SPARE.match(inst).group(1):
            polarity = design.master(source) if source != "PIN" else f"port {sources[0][1]}"
            return f"pin {pin} driven by {show(source)} ({polarity}), not a {kind} of its cluster"
        return None

    for inst in [inst for parts in found.values() for part, inst in parts.items() if part in GATES]:
        if inst in used:
            continue
        for problem in filter(None, (tie_of(inst, pin, "tielo") for pin in design.pins(inst, "INPUT"))):
            fail(f"{inst} {problem}")
        for pin in design.pins(inst, "OUTPUT"):
            loads = design.loads(design.pins_of.get((inst, pin)))
            if loads:
                fail(f"{inst} pin {pin} drives {len(loads)} loads, such as {show(loads[0][0])} {loads[0][1]}")

    # tie cells
    tie_cells, tied_pins, most = 0, 0, 0
    for part, inst in [(part, inst) for parts in found.values() for part, inst in parts.items() if part in TIES]:
        loads = design.loads(design.pins_of.get((inst, "L_HI" if part == "tiehi" else "L_LO")))
        tie_cells, tied_pins, most = tie_cells + 1, tied_pins + len(loads), max(most, len(loads))
        if len(loads) > TIE_PINS_MAX:
            fail(f"{inst} drives {len(loads)} pins, over {TIE_PINS_MAX}")
        for load, pin in loads:
            if not SPARE.match(load):
                fail(f"{inst} drives {show(load)} pin {pin}, which is not a spare")

    # spare flops
    chains, problems = trace_chains(design)
    for text in problems:
        fail(text)
    chain_of = {flop: index for index, flops in enumerate(chains) for flop in flops}
    spare_flops = {inst: ("reg_clk" if part == "reg_flop" else "core_clk")
                   for parts in found.values() for part, inst in parts.items() if part in ("flop", "reg_flop")}
    leaves = {inst for inst in design.components if re.match(r"spare_c\d+_(reg_)?clock_leaf$", inst)}
    for leaf in sorted(leaves):
        loads = design.loads(design.pins_of.get((leaf, "X")))
        if len(loads) > LEAF_PINS_MAX:
            fail(f"{leaf} drives {len(loads)} pins, over {LEAF_PINS_MAX}")
        for load, pin in loads:
            if load not in spare_flops or pin != "CLK":
                fail(f"{leaf} drives {show(load)} pin {pin}, not a spare flop's clock")
    for flop, clock in sorted(spare_flops.items()):
        for problem in filter(None, (tie_of(flop, "D", "tielo"), tie_of(flop, "RESET_B", "tiehi"))):
            if flop not in used:
                fail(f"{flop} {problem}")
        path, end = design.upstream(design.pins_of.get((flop, "CLK")), BUFFER)
        if base:
            if end != f"port {clock}":
                fail(f"{flop} pin CLK reaches {end} through buffers, not port {clock}")
        elif not path or path[0] not in leaves:
            fail(f"{flop} pin CLK is not driven by a spare clock leaf (driver {show(path[0]) if path else end})")
        elif end != f"port {clock}":
            fail(f"{flop} clock leaf {path[0]} reaches {end} through buffers, not port {clock}")
        path, end = design.upstream(design.pins_of.get((flop, "SCE")), PASS)
        inverters = sum(design.master(inst).startswith("sg13g2_inv") for inst in path)
        if not (base or any(re.match(r"spare_c\d+_(reg_)?scan_enable$", inst) for inst in path)) \
                or end != "port scan_en" or inverters % 2:
            fail(f"{flop} pin SCE reaches {end} through {' '.join(map(show, path)) or 'nothing'}, not a spare scan "
                 f"enable buffer from port scan_en")
        path, end = design.upstream(design.pins_of.get((flop, "SCD")), BUFFER)
        if not base and not any(re.match(r"spare_c\d+_(reg_)?scan_hop$", inst) for inst in path):
            fail(f"{flop} pin SCD is not driven by a spare scan hop (reaches {end})")
        net, reached, inverted = design.pins_of.get((flop, "Q")), None, False
        for _ in range(16):
            loads = design.loads(net) if net else []
            if len(loads) != 1:
                break
            inst, pin = loads[0]
            if inst != "PIN" and pin == "A" and PASS.match(design.master(inst)):
                inverted ^= design.master(inst).startswith("sg13g2_inv")
                net = design.pins_of.get((inst, design.pins(inst, "OUTPUT")[0]))
                continue
            if (inst == "PIN" and pin.startswith("scan_out[")) or (inst != "PIN" and pin == "SCD"):
                reached = (inst, pin)
            break
        # a used flop's Q takes functional loads, and its chain place is held by the chain trace
        if (not reached or inverted) and flop not in used:
            fail(f"{flop} pin Q drives {len(loads)} pins, not exactly one scan input or scan output"
                 f"{' (inverted)' if reached else ''}")
        if flop not in chain_of:
            fail(f"{flop} is on no scan chain")
        elif CHAIN_CLOCKS[chain_of[flop]] != clock:
            fail(f"{flop} on {clock} is on chain {chain_of[flop]}, a {CHAIN_CLOCKS[chain_of[flop]]} chain")
    for inst in sorted(functional):
        sources = design.drivers(design.pins_of.get((inst, "D"))) if design.pins_of.get((inst, "D")) else []
        ties = [source for source, _ in sources if source != "PIN" and SPARE.match(source)
                and SPARE.match(source).group(2).startswith("tie")]
        if ties:
            fail(f"{show(inst)} has D on {show(ties[0])}: a spare flop holds the name of a functional register")
    for index, flops in enumerate(chains):
        spares = [flop for flop in flops if flop in spare_flops]
        lines.append(f"chain {index}: {len(flops)} flops, {len(spares)} spare, on {CHAIN_CLOCKS[index]}")
        if len(flops) > arguments.chain_max:
            fail(f"chain {index} holds {len(flops)} flops, over {arguments.chain_max}")
        if spares:
            strangers = [flop for flop in flops if design.upstream(design.pins_of.get((flop, "CLK")), CLOCK_PASS)[1]
                         != f"port {CHAIN_CLOCKS[index]}"]
            if strangers:
                fail(f"chain {index} holds {len(strangers)} flops not on {CHAIN_CLOCKS[index]}, such as "
                     f"{show(strangers[0])}")

    if arguments.chain_spread is not None:
        for clock in sorted(set(CHAIN_CLOCKS)):
            lengths = [len(flops) for index, flops in enumerate(chains) if CHAIN_CLOCKS[index] == clock]
            if max(lengths) - min(lengths) > arguments.chain_spread:
                fail(f"the {clock} chains hold {min(lengths)} to {max(lengths)} flops, more than"
                     f" {arguments.chain_spread} apart")

    # functional cells within reach of a complete cluster
    members = {cluster: [design.components[inst]["centre"] for part, inst in parts.items()
                         if part in GATES or part == "flop"] for cluster, parts in complete.items()}
    count, worst, far = coverage(design, members, set(used) | functional)
    if far:
        fail(f"{len(far)} functional cells farther than {grid.RULE_UM:g} um from a cluster with every spare")
        for distance, inst, cluster in far[:20]:
            lines.append(f"  {show(inst)} at {distance:.2f} um from {'spare_' + cluster if cluster else 'no cluster'}")
        lines += [f"  and {len(far) - 20} more"] if len(far) > 20 else []

    # spares in use, and the cells that lose their cluster to them
    in_use = sorted(set(used.values()) & set(members))
    if arguments.used:
        tied = 0
        clusters = ", ".join(f"spare_{cluster}" for cluster in sorted(set(used.values())))
        lines.append(f"used spares: {len(used)} in {clusters}")
        for inst in sorted(used):
            pins = []
            for pin in design.pins(inst, "INPUT") + design.pins(inst, "OUTPUT"):
                net = design.pins_of.get((inst, pin))
                pins.append(f"{pin} {show(net) if net else 'open'}")
                if design.direction(inst, pin) == "OUTPUT":
                    pins[-1] += f" ({len(design.loads(net)) if net else 0} loads)"
            if inst in spare_flops:
                tied += not tie_of(inst, "D", "tielo") and not tie_of(inst, "RESET_B", "tiehi")
            else:
                tied += not any(tie_of(inst, pin, "tielo") for pin in design.pins(inst, "INPUT")) and not any(
                    design.loads(design.pins_of.get((inst, pin))) for pin in design.pins(inst, "OUTPUT"))
            lines.append(f"  {inst} {design.master(inst)}: {', '.join(pins)}")
        lines.append(f"  {tied} of them still tied as spares")
        kept = {cluster: centres for cluster, centres in members.items() if cluster not in in_use}
        _, left_worst, left_far = coverage(design, kept, set(used) | functional)
        already = {inst for _, inst, _ in far}
        lost = [(distance, inst, cluster) for distance, inst, cluster in left_far if inst not in already]
        lines.append(f"{len(lost)} functional cells (used spares included) lose their complete cluster within"
                     f" {grid.RULE_UM:g} um to the used spares, accepted, worst {lost[0][0] if lost else 0:.2f} um")
        for distance, inst, cluster in lost:
            x, y = design.components[inst]["centre"]
            lines.append(f"  {show(inst)} at {x:.2f}, {y:.2f} um, {distance:.2f} um from"
                         f" {'spare_' + cluster if cluster else 'no cluster'}")

    summary = [
        f"points: {len(points)} from {arguments.start} ({sum(point['kind'] == 'channel' for point in points.values())}"
        f" on channel rows), cap {plan['cap_um']:g} um",
        f"clusters: {len(found)} found, {exact} complete, {len(complete)} with every spare, reg_clk extras wanted in"
        f" spare_{reg_cluster} (register port flops centred at {centroid[0]:.1f}, {centroid[1]:.1f} um)",
        f"offset: largest {largest[0]:.2f} um, {largest[1] or 'none'}",
        f"ties: {tie_cells} cells drive {tied_pins} pins, at most {most} a cell",
        f"spare flops: {len(spare_flops)}, {sum(flop in chain_of for flop in spare_flops)} on chains",
        f"coverage: {count} functional cells, worst {worst[0]:.2f} um, {show(worst[1] or 'none')}"
        f" to {'spare_' + worst[2] if worst[2] else 'no cluster'}",
    ]
    if arguments.used:
        summary[1] += f", {len(in_use)} in use"
        summary[-1] += f", the {len(used)} used spares counted as functional cells and their clusters as complete"
        nearest = f"spare_{left_worst[2]}" if left_worst[2] else "no cluster"
        summary.append(f"coverage without the used clusters: worst {left_worst[0]:.2f} um,"
                       f" {show(left_worst[1] or 'none')} to {nearest}")
    if functional:
        summary.append(f"functional registers with spare-like names: {', '.join(sorted(map(show, functional)))},"
                       " counted as functional cells")
    lines[:0] = summary
    if failures:
        lines.append(f"check_spares: FAIL  {len(failures)} problems")
    elif arguments.used:
        lines.append(f"check_spares: PASS  {len(complete) - len(in_use)} complete clusters and {len(in_use)} in use,"
                     f" offsets within {plan['cap_um']:g} um, every functional cell within {grid.RULE_UM:g} um but"
                     f" {len(lost)} that lose their cluster to the used spares")
    else:
        lines.append(f"check_spares: PASS  {len(complete)} complete clusters, offsets within {plan['cap_um']:g} um,"
                     f" every functional cell within {grid.RULE_UM:g} um")
    return lines, not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF with the spares")
    parser.add_argument("--start", required=True, help="start DEF that the cluster points come from")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, required=True, help="macro halo, um")
    parser.add_argument("--bank", required=True, help="master of the corner-turn bank macros")
    parser.add_argument("--used", help="spares taken into use, one instance a line")
    parser.add_argument("--base-flow", action="store_true",
                        help="clusters placed by the base flow before the clock tree: no leaf or scan buffers of their"
                        " own, flops clocked through the tree from their port")
    parser.add_argument("--functional", action="append",
                        help="a functional register whose name starts like a spare's; its instance is that name,"
                        " alone or with the synthesis suffix")
    parser.add_argument("--chain-max", type=int, default=CHAIN_FLOPS_MAX, help="longest scan chain, flops")
    parser.add_argument("--chain-spread", type=int,
                        help="largest difference in length between the chains of one clock, flops")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    try:
        lines, passed = check(arguments)
    except Exception as error:
        lines, passed = [f"check_spares: FAIL  inputs not read: {type(error).__name__}: {error}"], False
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
