#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

SIMULATOR = Path(__file__).resolve().parent.parent / "tools" / "gatesim.sh"
PERIOD_NS = 50
EXTRA_CYCLES = 128


class Unparsed(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocked_on = None
        self.is_latch = False
        self.gate_clock = None
        self.gate_output = None
        self.gate_test = None
        self.scan_in = None
        self.scan_enable = None
        self.scan_out = None
        self.scan_out_inverted = None

    @property
    def is_flop(self):
        return self.clocked_on is not None

    @property
    def is_gate(self):
        return self.gate_clock is not None and self.gate_output is not None

    def single_path(self):
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or self.is_flop or self.is_latch:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        source = inputs[0]
        if function == source:
            return source, outputs[0], False
        if function in ("!" + source, source + "'"):
            return source, outputs[0], True
        return None


# liberty
LIBERTY_TOKEN = re.compile(
    r'(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;"\n{}]*?)[ \t]*(?:;|(?=\n)|(?=\}))'
    r'|(?P<complex>[A-Za-z_]\w*)\s*\((?:[^()"]|"[^"]*")*\)\s*;'
    r'|(?P<space>\s+)'
)


def read_liberty(path, cells):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"{path}:{line}: {text[position:position + 60].strip()}")
        position = match.end()
        if match.group("group"):
            kind = match.group("group")
            argument = match.group("args").strip().strip('"')
            stack.append([kind, argument, None])
            context = [entry[0] for entry in stack]
            if kind == "cell" and len(stack) == 2:
                stack[-1][2] = cells.setdefault(argument, Cell(argument))
            elif len(stack) >= 3 and context[1] == "cell" and kind in ("pin", "bus") and "test_cell" not in context:
                if len(stack) == 3 or context[2] != "bus":
                    stack[-1][2] = argument
            elif kind == "latch" and len(stack) == 3 and context[1] == "cell":
                stack[1][2].is_latch = True
        elif match.group("close"):
            if not stack:
                raise Unparsed(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("attribute"):
            name = match.group("attribute")
            value = match.group("value").strip().strip('"').strip()
            record_attribute(stack, name, value)
    if position != len(text) or stack:
        raise Unparsed(f"{path}: unread text at the end")


def record_attribute(stack, name, value):
    if len(stack) < 2 or stack[1][0] != "cell":
        return
    cell = stack[1][2]
    kind = stack[-1][0]
    if kind == "ff" and len(stack) == 3 and name == "clocked_on":
        cell.clocked_on = value
        return
    if kind in ("pin", "bus") and stack[-1][2] and "test_cell" not in [entry[0] for entry in stack]:
        pin = stack[-1][2]
        if name == "direction":
            cell.directions[pin] = value
        elif name == "function":
            cell.functions[pin] = value
        elif name == "clock_gate_clock_pin" and value == "true":
            cell.gate_clock = pin
        elif name == "clock_gate_out_pin" and value == "true":
            cell.gate_output = pin
        elif name == "clock_gate_test_pin" and value == "true":
            cell.gate_test = pin
        return
    if kind == "pin" and len(stack) == 4 and stack[2][0] == "test_cell" and name == "signal_type":
        pin = stack[-1][1]
        if value == "test_scan_in":
            cell.scan_in = pin
        elif value == "test_scan_enable":
            cell.scan_enable = pin
        elif value == "test_scan_out":
            cell.scan_out = pin
        elif value == "test_scan_out_inverted":
            cell.scan_out_inverted = pin


# netlist
NETLIST_TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<punctuation>[()\[\]{}.,;:=])",
    re.S,
)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        self.loads = {}

    def find(self, bit):
        root = bit
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while self.aliases.get(bit, bit) != root:
            self.aliases[bit], bit = root, self.aliases[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const"):
                first, second = second, first
            self.aliases[second] = first


def tokenize(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    line = 1
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            raise Unparsed(f"{path}:{line}: {text[position:position + 60].splitlines()[0]}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    if position != len(text):
        raise Unparsed(f"{path}:{line}: {text[position:position + 60].splitlines()[0]}")
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise Unparsed(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise Unparsed(f"{self.path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value
        if kind == "name":
            return value
        raise Unparsed(f"{self.path}:{line}: expected a name, found '{value}'")

    def number(self):
        kind, value, line = self.take()
        if kind != "number":
            raise Unparsed(f"{self.path}:{line}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def error(self, message):
        raise Unparsed(f"{self.path}:{self.peek()[2]}: {message}")


def bits_of(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression(parser, netlist):
    token = parser.peek()
    if token[1] == "{":
        parser.take("{")
        bits = expression(parser, netlist)
        while parser.peek()[1] == ",":
            parser.take(",")
            bits += expression(parser, netlist)
        parser.take("}")
        return bits
    if token[0] == "constant":
        parser.take()
        width_text, value_text = token[1].split("'")
        radix = {"b": 2, "h": 16, "d": 10, "o": 8}[value_text[0].lower()]
        digits = value_text[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            parser.error(f"unknown constant {token[1]}")
        value = int(digits, radix)
        width = int(width_text) if width_text else 32
        return [f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    name = parser.identifier()
    if parser.peek()[1] == "[":
        parser.take("[")
        high = parser.number()
        if parser.peek()[1] == ":":
            parser.take(":")
            low = parser.number()
            parser.take("]")
            return bits_of(name, (high, low))
        parser.take("]")
        return [f"{name}[{high}]"]
    if name not in netlist.ranges:
        parser.error(f"undeclared net {name}")
    return bits_of(name, netlist.ranges[name])


def read_netlist(path, cells):
    parser = Parser(path)
    netlist = Netlist()
    connections = []
    while parser.index < len(parser.tokens):
        keyword = parser.peek()[1]
        if keyword == "module":
            if netlist.module is not None:
                parser.error("a second module; the check reads flat netlists")
            parser.take()
            netlist.module = parser.identifier()
            parser.take("(")
            while parser.peek()[1] != ")":
                netlist.port_order.append(parser.identifier())
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
        elif keyword in ("input", "output", "inout", "wire"):
            parser.take()
            span = parser.range()
            while True:
                name = parser.identifier()
                netlist.ranges[name] = span
                if keyword != "wire":
                    netlist.ports[name] = keyword
                if parser.peek()[1] != ",":
                    break
                parser.take(",")
            parser.take(";")
        elif keyword == "assign":
            parser.take()
            while True:
                left = expression(parser, netlist)
                parser.take("=")
                right = expression(parser, netlist)
                if len(left) != len(right):
                    parser.error("assignment of unequal widths")
                for target, source in zip(left, right):
                    netlist.join(source, target)
                if parser.peek()[1] != ",":
                    break
                parser.take(",")
            parser.take(";")
        elif keyword == "endmodule":
            parser.take()
        elif parser.peek()[0] in ("name", "escaped"):
            cell_name = parser.identifier()
            if cell_name not in cells:
                parser.error(f"cell {cell_name} has no Liberty view")
            instance = parser.identifier().lstrip("\\")
            if instance in netlist.instances:
                parser.error(f"instance {instance} twice")
            pins = {}
            parser.take("(")
            while parser.peek()[1] != ")":
                parser.take(".")
                pin = parser.identifier()
                parser.take("(")
                bits = [] if parser.peek()[1] == ")" else expression(parser, netlist)
                parser.take(")")
                if pin not in cells[cell_name].directions:
                    parser.error(f"{cell_name} has no pin {pin}")
                pins[pin] = bits
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            netlist.instances[instance] = (cells[cell_name], pins)
            connections.append(instance)
        else:
            parser.error(f"unread statement '{keyword}'")
    if netlist.module is None:
        raise Unparsed(f"{path}: no module")

    for name, direction in netlist.ports.items():
        for bit in bits_of(name, netlist.ranges[name]):
            net = netlist.find(bit)
            if direction == "input":
                add_driver(netlist, net, ("port", bit))
            else:
                netlist.loads.setdefault(net, []).append(("port", bit))
    for instance in connections:
        cell, pins = netlist.instances[instance]
        resolved = {}
        for pin, bits in pins.items():
            nets = [netlist.find(bit) for bit in bits]
            resolved[pin] = nets
            for net in nets:
                if cell.directions[pin] == "output":
                    add_driver(netlist, net, (instance, pin))
                else:
                    netlist.loads.setdefault(net, []).append((instance, pin))
        netlist.instances[instance] = (cell, resolved)
    return netlist


def add_driver(netlist, net, driver):
    if net.startswith("const"):
        raise Unparsed(f"{driver[0]} {driver[1]} drives a constant")
    if net in netlist.drivers:
        raise Unparsed(f"net {net} has two drivers, {netlist.drivers[net]} and {driver}")
    netlist.drivers[net] = driver


def pin_net(netlist, instance, pin):
    nets = netlist.instances[instance][1].get(pin, [])
    return nets[0] if len(nets) == 1 else None


def show(name):
    return name.lstrip("\\")


# structure
def trace_back(netlist, net, allow_gates):
    inversions = 0
    for _ in range(256):
        if net is None:
            return None, inversions, "an unconnected pin"
        if net.startswith("const"):
            return None, inversions, f"a constant {net[-1]}"
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions, f"undriven net {show(net)}"
        instance, pin = driver
        if instance == "port":
            return ("port", pin), inversions, None
        cell, _ = netlist.instances[instance]
        path = cell.single_path()
        if path:
            inversions ^= path[2]
            net = pin_net(netlist, instance, path[0])
            continue
        if allow_gates and cell.is_gate and pin == cell.gate_output:
            net = pin_net(netlist, instance, cell.gate_clock)
            continue
        return (instance, pin), inversions, None
    return None, inversions, "a loop of buffers"


def trace_chain(netlist, index, scan_in_name, scan_out_name):
    out_bit = f"{scan_out_name}[{index}]"
    net = netlist.find(out_bit)
    order, seen = [], set()
    inversions = 0
    while True:
        driver, flips, problem = trace_back(netlist, net, allow_gates=False)
        inversions ^= flips
        if problem:
            return order[::-1], inversions, f"reaches {problem}"
        instance, pin = driver
        if instance == "port":
            if pin != f"{scan_in_name}[{index}]":
                return order[::-1], inversions, f"starts at port {pin}"
            return order[::-1], inversions, None
        cell, _ = netlist.instances[instance]
        if not cell.is_flop or cell.scan_in is None:
            return order[::-1], inversions, f"reaches {cell.name} {show(instance)} pin {pin}"
        if pin == cell.scan_out_inverted:
            inversions ^= 1
        elif pin != cell.scan_out:
            return order[::-1], inversions, f"reaches {show(instance)} pin {pin}"
        if instance in seen:
            return order[::-1], inversions, f"loops at {show(instance)}"
        seen.add(instance)
        order.append(instance)
        net = pin_net(netlist, instance, cell.scan_in)


def clock_root(netlist, instance):
    cell, _ = netlist.instances[instance]
    clock_pin = cell.clocked_on.replace("!", "").replace("'", "").strip("() ")
    inverted = cell.clocked_on != clock_pin
    driver, flips, problem = trace_back(netlist, pin_net(netlist, instance, clock_pin), allow_gates=True)
    if problem:
        return None, f"clock reaches {problem}"
    if driver[0] != "port":
        source_cell = netlist.instances[driver[0]][0].name
        return None, f"clock reaches {source_cell} {show(driver[0])} pin {driver[1]}"
    if inverted ^ bool(flips):
        return None, f"clocked on the falling edge of {driver[1]}"
    return driver[1], None


def check_structure(netlist, arguments):
    failures = []
    domains = {}
    for item in arguments.domain:
        clock, _, chains = item.partition("=")
        for chain in chains.split(","):
            domains[int(chain)] = clock

    flops = sorted(name for name, (cell, _) in netlist.instances.items() if cell.is_flop)
    latches = sorted(name for name, (cell, _) in netlist.instances.items() if cell.is_latch and not cell.is_gate)
    gates = [name for name, (cell, _) in netlist.instances.items() if cell.is_gate]
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} cells, {len(flops)} flops, "
          f"{len(gates)} clock gates, {len(latches)} other latches")

    roots = {}
    for flop in flops:
        root, problem = clock_root(netlist, flop)
        roots[flop] = root
        if problem:
            failures.append(f"{show(flop)}: {problem}")

    scan_enable = netlist.find(arguments.scan_enable)
    for flop in flops:
        cell, _ = netlist.instances[flop]
        if cell.scan_enable is None:
            continue
        driver, flips, problem = trace_back(netlist, pin_net(netlist, flop, cell.scan_enable), allow_gates=False)
        if problem or driver != ("port", arguments.scan_enable) or flips:
            failures.append(f"{show(flop)}: scan enable pin {cell.scan_enable} is not driven by {arguments.scan_enable}")
    for gate in gates:
        cell, _ = netlist.instances[gate]
        if cell.gate_test is None:
            continue
        driver, flips, problem = trace_back(netlist, pin_net(netlist, gate, cell.gate_test), allow_gates=False)
        if problem or driver != ("port", arguments.scan_enable) or flips:
            failures.append(f"clock gate {show(gate)}: test pin {cell.gate_test} is not driven by {arguments.scan_enable}")

    owner = {}
    chains = []
    traced = True
    for index in range(arguments.chains):
        order, inversions, problem = trace_chain(netlist, index, arguments.scan_in, arguments.scan_out)
        verdict = []
        if problem:
            verdict.append(f"from {arguments.scan_out}[{index}] the chain {problem}")
            traced = False
        clocks = sorted({roots.get(flop) or "?" for flop in order})
        if index not in domains:
            verdict.append("no clock is expected for this chain")
        elif order and clocks != [domains[index]]:
            strays = [show(flop) for flop in order if roots.get(flop) != domains[index]]
            verdict.append(f"{len(strays)} flops not on {domains[index]}, first {strays[0]}")
        if order and re.search(arguments.last_forbidden, show(order[-1])):
            verdict.append(f"ends on {show(order[-1])}")
        for flop in order:
            if flop in owner:
                verdict.append(f"{show(flop)} is on chain {owner[flop]} too")
            owner.setdefault(flop, index)
        chains.append((order, inversions))
        status = "FAIL" if verdict else "PASS"
        clock_text = ",".join(clocks) if clocks else "-"
        print(f"structure chain {index}  flops {len(order):5d}  clock {clock_text:8s}  inversions {inversions}  "
              f"first {show(order[0]) if order else '-'}  last {show(order[-1]) if order else '-'}  {status}")
        for line in verdict:
            print(f"  chain {index}: {line}")
        failures += [f"chain {index}: {line}" for line in verdict]

    unchained = [flop for flop in flops if flop not in owner]
    for flop in unchained[:20]:
        print(f"  on no chain: {show(flop)} ({netlist.instances[flop][0].name})")
    if unchained:
        failures.append(f"{len(unchained)} flops on no chain")
    for latch in latches[:20]:
        print(f"  latch on no chain: {show(latch)} ({netlist.instances[latch][0].name})")
    if latches:
        failures.append(f"{len(latches)} latches on no chain")
    print(f"structure: {len(owner)} of {len(flops)} flops on {arguments.chains} chains")
    return chains, traced, failures


# simulation
def write_bench(netlist, chains, arguments, path):
    lengths = ", ".join(str(len(order)) for order, _ in chains)
    inverted = ", ".join(f"1'b{inversions}" for _, inversions in chains)
    cycles = max(len(order) for order, _ in chains) + EXTRA_CYCLES
    held = dict(item.split("=") for item in arguments.hold)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {arguments.chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        "",
    ]
    connections = []
    for name in netlist.port_order:
        span = netlist.ranges[name]
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if netlist.ports[name] == "input":
            value = "1'b0" if name in arguments.clock else held.get(name, "'0")
            lines.append(f"  logic {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines += [
        "",
        f"  {netlist.module} dut ({', '.join(connections)});",
        "",
    ]
    for clock in arguments.clock:
        lines.append(f"  always #{PERIOD_NS // 2} {clock} = ~{clock};")
    lines += [
        "",
        "  logic [CHAINS-1:0] sent [CYCLES];",
        "  logic [15:0] pattern [CHAINS];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int first_mismatch [CHAINS];",
        "  int failed;",
        "  logic expected;",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      pattern[chain] = 16'hace1 ^ (16'(chain) << 4);",
        "      compared[chain] = 0;",
        "      mismatches[chain] = 0;",
        "      first_mismatch[chain] = -1;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      #5;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        f"        {arguments.scan_in}[chain] = pattern[chain][0];",
        "        sent[cycle][chain] = pattern[chain][0];",
        "        pattern[chain] = {1'b0, pattern[chain][15:1]} ^ (pattern[chain][0] ? 16'hb400 : 16'h0000);",
        "      end",
        "      #15;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          expected = sent[cycle - LENGTH[chain]][chain] ^ INVERTED[chain];",
        "          compared[chain]++;",
        f"          if ({arguments.scan_out}[chain] !== expected) begin",
        "            mismatches[chain]++;",
        "            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        f"      #{PERIOD_NS - 20};",
        "    end",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (mismatches[chain] != 0 || compared[chain] == 0) failed++;",
        "      $display(\"SHIFT chain %0d length %0d compared %0d mismatches %0d first %0d\",",
        "               chain, LENGTH[chain], compared[chain], mismatches[chain], first_mismatch[chain]);",
        "    end",
        "    if (failed != 0) $error(\"SHIFT FAIL %0d chains\", failed);",
        "    else $display(\"SHIFT PASS\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    return cycles


def model_files(netlist, arguments):
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    cell_models = arguments.cell_model or [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    ]
    memory_folder = Path(arguments.memory_models) if arguments.memory_models else kit / "sg13g2_sram" / "verilog"
    macros = sorted({cell.name for cell, _ in netlist.instances.values() if not cell.name.startswith("sg13g2_")})
    files = [Path(path) for path in cell_models]
    if macros:
        files.append(memory_folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        files += [memory_folder / f"{macro}.v" for macro in macros]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise FileNotFoundError(", ".join(missing))
    return files


def simulate(netlist, chains, arguments):
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    bench = folder / "scan_shift_tb.sv"
    log = folder / "simulation.log"
    cycles = write_bench(netlist, chains, arguments, bench)
    files = model_files(netlist, arguments) + [Path(arguments.netlist).resolve(), bench.resolve()]
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    if log.exists():
        log.unlink()
    print(f"simulation: shift mode, {cycles} cycles of {PERIOD_NS} ns, log {log}")
    process = subprocess.Popen(["bash", str(SIMULATOR), str(file_list), "scan_shift_tb", str(log), str(arguments.threads)],
                               start_new_session=True)
    try:
        status = process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return [f"simulation timed out after {arguments.timeout} s"]

    failures = []
    text = log.read_text(errors="replace") if log.exists() else ""
    results = {}
    for match in re.finditer(r"^SHIFT chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", text, re.M):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    for index, (order, _) in enumerate(chains):
        if index not in results:
            failures.append(f"chain {index}: no result in the simulation log")
            continue
        length, compared, mismatches, first = results[index]
        verdict = "PASS" if mismatches == 0 and compared > 0 and length == len(order) else "FAIL"
        print(f"shift chain {index}  length {length:5d}  bits compared {compared:4d}  mismatches {mismatches:4d}  {verdict}")
        if verdict == "FAIL":
            failures.append(f"chain {index}: {mismatches} of {compared} bits wrong at scan output, first in cycle {first}")
    if status != 0:
        failures.append(f"simulator exit status {status}")
    if not re.search(r"^SHIFT PASS", text, re.M):
        failures.append("no SHIFT PASS in the simulation log")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--domain", nargs="+", default=["core_clk=0,1,2,3,4,5,6", "reg_clk=7"])
    parser.add_argument("--clock", nargs="+", default=["core_clk", "reg_clk"])
    parser.add_argument("--hold", nargs="+", default=["scan_en=1'b1", "test_mode=1'b1", "core_rst_n=1'b1", "reg_rst_n=1'b1"])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--last-forbidden", default=r"first_stage")
    parser.add_argument("--cell-model", action="append")
    parser.add_argument("--memory-models")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--structure-only", action="store_true")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        netlist = read_netlist(arguments.netlist, cells)
        chains, traced, failures = check_structure(netlist, arguments)
        if not traced:
            print("simulation: not run, a chain does not reach its scan input")
        elif not arguments.structure_only:
            failures += simulate(netlist, chains, arguments)
    except (OSError, Unparsed) as error:
        print(f"check_scan: FAIL  {error}")
        return 1

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"check_scan: FAIL  {len(failures)} problems")
        return 1
    print(f"check_scan: PASS  {arguments.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
