#!/usr/bin/env python3
"""Fails where a register with an asynchronous clear or preset reaches an input pin of a macro through logic alone."""
import argparse
import re
import sys
from collections import deque


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        types = {match.group(1): int(match.group(2)) for match in
                 re.finditer(r"\btype\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            position = match.end() - 1
            for position in range(match.end() - 1, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                window = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
                clock = re.search(r"\bclock\s*:\s*\"?true", window)
                pins[pin.group(1)] = ("clock" if clock else direction.group(1) if direction else "unknown")
            widths = {}
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                window = body[bus.end():bus.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
                pins[bus.group(1)] = direction.group(1) if direction else "unknown"
                kind = re.search(r"bus_type\s*:\s*\"?([\w$]+)", window)
                if kind and kind.group(1) in types:
                    widths[bus.group(1)] = types[kind.group(1)]
            asynchronous = set()
            for kind in ("clear", "preset"):
                for expression in re.findall(rf"\b{kind}\s*:\s*\"([^\"]+)\"", body):
                    asynchronous.update(re.findall(r"[A-Za-z_]\w*", expression))
            latch = bool(re.search(r"\b(latch|statetable)\s*\(", body))
            flop = bool(re.search(r"\b(ff|memory)\s*\(", body)) or (
                not latch and any(kind == "clock" for kind in pins.values()))
            cells[name] = {
                "pins": pins,
                "widths": widths,
                "sequential": flop,
                "latch": latch and not flop,
                "asynchronous": asynchronous,
                "tie": not any(kind == "input" for kind in pins.values()) and "tie" in name,
            }
    return cells


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
        return [part.strip() for part in re.findall(r"\\\S+\s|[^,\s]+", expression + " ") if part.strip()]
    return [expression] if expression else []


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    assigns = []
    ports = set()
    for match in re.finditer(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]+);", text):
        for name in match.group(3).split(","):
            ports.add(name.strip())
    for match in re.finditer(r"\bassign\s+(.+?)\s*=\s*(.+?);", text, flags=re.S):
        assigns.append((split_nets(match.group(1)), split_nets(match.group(2))))
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            connections[pin.group(1)] = split_nets(pin.group(2))
        instances.append((master, name.strip(), connections))
    return instances, assigns, ports


def bit_name(net):
    return net.strip().rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", required=True, help="master of the macros whose pins are checked")
    parser.add_argument("--reset-port", action="append", default=[], help="a reset port, which may reach no such pin")
    parser.add_argument("--clock-port", action="append", default=[],
                        help="a clock port, which the macros' clock pins must reach through buffers alone")
    arguments = parser.parse_args()

    try:
        cells = liberty_cells(arguments.liberty)
        instances, assigns, ports = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"check_macro_pins: FAIL  inputs not read: {error}")

    drivers = {}
    unknown = set()
    for master, name, connections in instances:
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        for pin, nets in connections.items():
            if cell["pins"].get(pin) == "output":
                for net in nets:
                    drivers[bit_name(net)] = (master, name, connections)
    for left, right in assigns:
        for target, source in zip(left, right):
            drivers[bit_name(target)] = ("assign", source, {})
    if unknown:
        sys.exit(f"check_macro_pins: FAIL  no Liberty for {', '.join(sorted(unknown))}")

    failures = []
    checked = 0
    registers = set()
    def asynchronous_failures(where, driver_master, driver_name, driver_connections):
        found = []
        for async_pin in sorted(cells[driver_master]["asynchronous"]):
            for async_net in driver_connections.get(async_pin, []):
                source = drivers.get(bit_name(async_net))
                if source and source[0] != "assign" and cells[source[0]]["tie"]:
                    continue
                if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", async_net.strip()):
                    continue
                found.append(f"{where}: {driver_name} ({driver_master}) has {async_pin} on {async_net.strip()}")
        return found

    for master, name, connections in instances:
        if master not in arguments.macro:
            continue
        macro = cells[master]
        for pin, kind in sorted(macro["pins"].items()):
            if kind not in ("input", "clock"):
                continue
            nets = connections.get(pin, [])
            width = macro["widths"].get(pin, 1)
            if len(nets) != width or any(not net.strip() for net in nets):
                failures.append(f"{name}/{pin}: {len(nets)} of {width} bits connected")
        for pin, nets in sorted(connections.items()):
            if macro["pins"].get(pin) == "clock":
                for index, net in enumerate(nets):
                    current = bit_name(net)
                    seen = set()
                    while current not in arguments.clock_port:
                        driver = drivers.get(current)
                        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", current) or (
                                driver and driver[0] != "assign" and cells[driver[0]]["tie"]):
                            break
                        if current in seen or driver is None:
                            failures.append(f"{name}/{pin}[{index}]: clock net {current} reaches no clock port")
                            break
                        seen.add(current)
                        driver_master, driver_name, driver_connections = driver
                        if driver_master == "assign":
                            current = bit_name(driver_name)
                            continue
                        inputs = [nets_in for driver_pin, nets_in in driver_connections.items()
                                  if cells[driver_master]["pins"].get(driver_pin) in ("input", "clock")]
                        if len(inputs) != 1 or len(inputs[0]) != 1 or cells[driver_master]["sequential"]:
                            failures.append(f"{name}/{pin}[{index}]: the clock passes {driver_name} ({driver_master}),"
                                            " which is no buffer")
                            break
                        current = bit_name(inputs[0][0])
                continue
            if macro["pins"].get(pin) != "input":
                continue
            for index, net in enumerate(nets):
                checked += 1
                queue = deque([bit_name(net)])
                seen = set()
                while queue:
                    current = queue.popleft()
                    if current in seen or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", current):
                        continue
                    seen.add(current)
                    if current in arguments.reset_port:
                        failures.append(f"{name}/{pin}[{index}]: reset port {current} reaches it through logic")
                        continue
                    driver = drivers.get(current)
                    if driver is None:
                        base = current.split("[")[0].strip()
                        if base in ports or current in ports:
                            continue
                        failures.append(f"{name}/{pin}[{index}]: net {current} has no driver")
                        continue
                    driver_master, driver_name, driver_connections = driver
                    if driver_master == "assign":
                        queue.append(bit_name(driver_name))
                        continue
                    cell = cells[driver_master]
                    if cell["tie"]:
                        continue
                    where = f"{name}/{pin}[{index}]"
                    if cell["sequential"]:
                        registers.add(driver_name)
                        failures.extend(asynchronous_failures(where, driver_master, driver_name, driver_connections))
                        continue
                    # a latch or a clock gate is open for part of the cycle, so what drives it reaches the pin
                    if cell["latch"]:
                        failures.extend(asynchronous_failures(where, driver_master, driver_name, driver_connections))
                    for driver_pin, driver_nets in driver_connections.items():
                        if cell["pins"].get(driver_pin) in ("input", "clock"):
                            queue.extend(bit_name(n) for n in driver_nets)

    if checked == 0:
        sys.exit("check_macro_pins: FAIL  no pin of " + ", ".join(arguments.macro) + " found")
    for line in sorted(set(failures)):
        print(f"FAIL  {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_macro_pins: {verdict}  {checked} input pin bits of {', '.join(arguments.macro)} reach "
          f"{len(registers)} registers; {len(set(failures))} faults: an asynchronous clear or a reset port through"
          " logic, a clock pin behind logic or a pin left open")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
