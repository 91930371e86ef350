#!/usr/bin/env python3
"""First-order estimate of the dynamic supply drop: a clock edge's charge against the decap cells and the grid."""

import argparse
import csv
import json
import re
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

import klayout.db as db

from em_grid import def_statements, fail, need_file, read_ir_session, read_summary

EPSILON_0 = 8.854e-12
DECAPS = ("sg13g2_decap_4", "sg13g2_decap_8")
# the kit's layer numbers in the cell layouts
ACTIV, GATPOLY, NWELL = (1, 0), (5, 0), (31, 0)


def supply_of(corner):
    match = re.search(r"_(\d+)p(\d+)V_", corner)
    if not match:
        fail(f"no supply in the corner name {corner}")
    return float(f"{match.group(1)}.{match.group(2)}")


def gate_areas(path, cells):
    """Gate area in um2 of each cell over the n-well and outside it."""
    layout = db.Layout()
    layout.read(need_file(path))
    areas = {}
    for name in cells:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{path}: no cell {name}")
        region = {}
        for key, (layer, datatype) in (("activ", ACTIV), ("poly", GATPOLY), ("nwell", NWELL)):
            region[key] = db.Region(cell.begin_shapes_rec(layout.layer(layer, datatype)))
        gate = region["activ"] & region["poly"]
        if gate.is_empty():
            fail(f"{path}: {name} has no gate")
        scale = layout.dbu ** 2
        areas[name] = ((gate & region["nwell"]).area() * scale, (gate - region["nwell"]).area() * scale)
    return areas


def worst_drop(path, rail, volts):
    worst = None
    with open(need_file(path), newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, [None])[-1] != "Voltage":
            fail(f"{path}: unexpected header")
        for number, row in enumerate(rows, 2):
            try:
                voltage = float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unread line {','.join(row)}")
            drop = volts - voltage if rail == "VDD" else voltage
            if worst is None or drop > worst:
                worst = drop
    if worst is None:
        fail(f"{path}: no nodes")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--session", action="append", required=True, help="folder of a corner session")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--gds", required=True, help="the cell library's layout")
    parser.add_argument("--process", required=True, help="em_limits.json, for the gate oxide")
    parser.add_argument("--constraints", required=True, help="constraints with the core_clk period")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--frame-ratio", default="157/128", help="average frame period over the peak one")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    out = []

    def say(line=""):
        print(line)
        out.append(line)

    # highest-power corner and its power by part
    powers = {}
    for folder in arguments.session:
        corner, total = read_summary(f"{folder}/summary.txt")
        powers[corner] = (total, folder)
    corner = max(powers, key=lambda name: powers[name][0])
    folder = powers[corner][1]
    volts = supply_of(corner)

    clock_nets = set()
    for tokens in def_statements(arguments.def_path, "NETS"):
        if "USE" in tokens and tokens[tokens.index("USE") + 1] == "CLOCK":
            clock_nets.add(tokens[1].replace("\\", ""))
    if not clock_nets:
        fail(f"{arguments.def_path}: no clock nets")
    clock_cells = set()
    with open(need_file(f"{folder}/nets.tsv")) as stream:
        next(stream)
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{folder}/nets.tsv:{number}: unread line")
            if fields[0] in clock_nets and "/" in fields[1]:
                clock_cells.add(fields[1].rsplit("/", 1)[0])

    parts = Counter()
    kinds = Counter()
    with open(need_file(f"{folder}/instances.tsv")) as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{folder}/instances.tsv: unexpected header")
        for number, row in enumerate(rows, 2):
            try:
                internal, switching, leakage, _ = (float(value) for value in row[2:6])
            except (ValueError, IndexError):
                fail(f"{folder}/instances.tsv:{number}: unread line")
            instance, cell = row[0], row[1]
            if instance in clock_cells:
                part = "clock tree"
            elif cell.startswith("RM_"):
                part = "macros"
            elif re.match(r"sg13g2_s?d[fl]", cell):
                part = "registers"
            elif re.match(r"sg13g2_(decap|fill|antenna)", cell):
                part = "decap and fill"
            else:
                part = "logic"
            parts[part] += internal + switching
            parts["leakage"] += leakage
            kinds["internal"] += internal
            kinds["switching"] += switching
    dynamic = kinds["internal"] + kinds["switching"]

    period = None
    for line in Path(need_file(arguments.constraints)).read_text().splitlines():
        match = re.match(rf"create_clock -name {arguments.clock} -period ([0-9.]+)", line)
        if match:
            period = float(match.group(1)) * 1e-9
    if period is None:
        fail(f"{arguments.constraints}: no {arguments.clock} clock")
    frames = Fraction(arguments.frame_ratio)

    say(f"power at {corner}, {volts:.2f} V, with the workload's activity (mW)")
    for part in ("clock tree", "registers", "macros", "logic", "decap and fill"):
        say(f"  {part:<16} {round(parts[part] * 1e3, 3) + 0.0:8.3f}")
    say(f"  {'leakage':<16} {parts['leakage'] * 1e3:8.3f}")
    say(f"  {'total':<16} {(dynamic + parts['leakage']) * 1e3:8.3f} (internal {kinds['internal'] * 1e3:.3f}, "
        f"switching {kinds['switching'] * 1e3:.3f})")

    # charge of the busiest window: every core_clk register takes the rising edge, so the cycle's switching follows
    # it, and the whole cycle's dynamic charge is put into the half period after it, the falling edge's share of
    # the clock tree included
    scale = float(frames)
    charge = dynamic * scale * period / volts
    window = period / 2
    edge_charge = parts["clock tree"] * scale * period / volts / 2
    say("")
    say(f"window: the half period of {arguments.clock} after its rising edge, {window * 1e9:.2f} ns, with all of a "
        f"cycle's dynamic charge at the peak rate (x {frames.numerator}/{frames.denominator})")
    say(f"  charge {charge * 1e12:.1f} pC, of which the clock tree's rising edge {edge_charge * 1e12:.1f} pC")
    say(f"  mean current in the window {charge / window * 1e3:.1f} mA")

    # decap cells
    oxide = json.loads(Path(need_file(arguments.process)).read_text())["gate_oxide"]
    permittivity = oxide["relative_permittivity"] * EPSILON_0
    cox_p = permittivity / (oxide["thickness_nm"]["TGOXNW"] * 1e-9) * 1e-12
    cox_n = permittivity / (oxide["thickness_nm"]["TGOXPW"] * 1e-9) * 1e-12
    areas = gate_areas(arguments.gds, DECAPS)
    counts = Counter()
    for tokens in def_statements(arguments.def_path, "COMPONENTS"):
        if tokens[2] in DECAPS:
            counts[tokens[2]] += 1
    if not counts:
        fail(f"{arguments.def_path}: no decap cells")
    say("")
    say(f"decap cells, gate oxide {cox_p * 1e15:.2f} fF/um2 over the n-well and {cox_n * 1e15:.2f} fF/um2 outside it")
    decap = 0.0
    for name in DECAPS:
        over_well, outside = areas[name]
        each = over_well * cox_p + outside * cox_n
        decap += each * counts[name]
        say(f"  {name:<15} {counts[name]:6d} cells, gate {over_well:.2f} + {outside:.2f} um2, {each * 1e15:.2f} fF each")
    say(f"  total {decap * 1e9:.3f} nF")

    # grid resistance from sign-off's static drop, as seen by the worst cell
    signoff_power, signoff_volts, _ = read_ir_session(f"{arguments.ir}/VDD.tcl")
    static_current = signoff_power / signoff_volts
    say("")
    say(f"grid, from sign-off's static drop at {static_current * 1e3:.2f} mA")
    results = []
    for rail in ("VDD", "VSS"):
        drop = worst_drop(f"{arguments.ir}/{rail}.voltage.csv", rail, signoff_volts)
        resistance = drop / static_current
        results.append((rail, resistance))
        say(f"  {rail} worst static drop {drop * 1e3:.3f} mV, {resistance * 1e3:.1f} mOhm to the worst cell")

    say("")
    say("estimate")
    say(f"  decaps alone, the chip supplying nothing in the window: {charge / decap * 1e3:.1f} mV "
        f"({charge / decap / volts * 100:.1f}% of {volts:.2f} V), clock edge alone {edge_charge / decap * 1e3:.1f} mV")
    for rail, resistance in results:
        say(f"  {rail} grid at the window's mean current: {charge / window * resistance * 1e3:.2f} mV, "
            f"grid and decap time constant {resistance * decap * 1e12:.0f} ps")
    say("dynamic_drop: estimate only, no limit applied")
    Path(arguments.report).write_text("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
