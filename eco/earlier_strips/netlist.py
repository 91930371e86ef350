import random
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
PIN_GROUP = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
FUNCTION = re.compile(r"function\s*:\s*\"([^\"]*)\"")
DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    """output pins of every cell with their function, in Python syntax; None for sequential outputs"""
    text = open(path).read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        sequential = re.search(r"^\s*(ff|latch|clock_gating_integrated_cell)\b", body, re.M) is not None
        pins = {}
        inputs = []
        groups = [(match.start(), match.group(1)) for match in PIN_GROUP.finditer(body)]
        for position, (pin_start, pin) in enumerate(groups):
            pin_end = groups[position + 1][0] if position + 1 < len(groups) else len(body)
            pin_body = body[pin_start:pin_end]
            direction = DIRECTION.search(pin_body)
            if direction is None:
                continue
            if direction.group(1) == "input":
                if pin not in inputs:
                    inputs.append(pin)
                continue
            function = FUNCTION.search(pin_body)
            if function is None or sequential or re.search(r"\bI?Q|int_", function.group(1)):
                pins[pin] = None
            else:
                pins[pin] = python_function(function.group(1))
        cells[name] = (inputs, pins)
    return cells


def python_function(text):
    text = re.sub(r"(\w|\))\s+(?=[\w!(])", r"\1*", text.strip())
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return text


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        text = open(path).read()
        for kind, high, low, name in PORT.findall(text):
            names = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).extend(names)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            if not pins:
                continue
            name = plain(name)
            self.cells[name] = (master, pins)
            outputs = liberty.get(master, ([], {}))[1]
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or pin.startswith("A_DOUT"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def function(self, net):
        """None for a net that a register, a macro, a port or a constant drives"""
        if net not in self.drivers:
            return None
        name, pin = self.drivers[net]
        master, _ = self.cells[name]
        return self.liberty.get(master, ([], {}))[1].get(pin)

    def fan_in(self, nets):
        """every net in the combinational fan-in of the given nets, with the free nets at its edge"""
        seen = set()
        free = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net in free:
                continue
            if self.function(net) is None:
                free.add(net)
                continue
            seen.add(net)
            name, _ = self.drivers[net]
            master, pins = self.cells[name]
            inputs = self.liberty[master][0]
            stack.extend(pins[pin] for pin in inputs if pin in pins and pins[pin])
        return seen, free

    def simulate(self, values, nets, width):
        """values: free net -> integer of width bits; returns every net of nets evaluated"""
        mask = (1 << width) - 1
        result = dict(values)

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'h0"):
                    result[current] = 0
                    stack.pop()
                    continue
                if current in ("1'b1", "1'h1"):
                    result[current] = mask
                    stack.pop()
                    continue
                function = self.function(current)
                if function is None:
                    raise KeyError(f"netlist: free net {current} has no value")
                name, _ = self.drivers[current]
                master, pins = self.cells[name]
                inputs = [pins[pin] for pin in self.liberty[master][0] if pin in pins and pins[pin]]
                pending = [net for net in inputs if net not in result]
                if pending:
                    stack.extend(pending)
                    continue
                environment = {pin: result[pins[pin]] for pin in self.liberty[master][0] if pin in pins and pins[pin]}
                result[current] = eval(function, {}, environment) & mask
                stack.pop()

        for net in nets:
            evaluate(net)
        return result


def random_word(generator, width, ones=0.5):
    word = 0
    for bit in range(width):
        if generator.random() < ones:
            word |= 1 << bit
    return word
