#!/usr/bin/env python3
"""Functional ECO: compare a synthesized netlist with the placed one register by register and write the patch"""

import argparse
import fnmatch
import gzip
import math
import re
import sys
import time
from collections import defaultdict


class EcoError(Exception):
    pass


# Liberty functions

def parse_function(text, pins):
    """Truth table of a Liberty function as an integer over 2**len(pins) rows."""
    rows = 1 << len(pins)
    full = (1 << rows) - 1
    masks = {}
    for index, pin in enumerate(pins):
        mask = 0
        for row in range(rows):
            if row >> index & 1:
                mask |= 1 << row
        masks[pin] = mask
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ~primary() & full
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced function {text}")
        elif token == "1":
            value = full
        elif token == "0":
            value = 0
        elif token in masks:
            value = masks[token]
        else:
            raise EcoError(f"function {text} names {token}, not a pin")
        while peek() == "'":
            take()
            value = ~value & full
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    value = disjunction()
    if position != len(tokens):
        raise EcoError(f"unparsed function {text}")
    return value


def depends_on(table, index, count):
    for row in range(1 << count):
        if not row >> index & 1 and (table >> row & 1) != (table >> (row | 1 << index) & 1):
            return True
    return False


def swapped(table, first, second, count):
    result = 0
    for row in range(1 << count):
        a = row >> first & 1
        b = row >> second & 1
        source = row & ~(1 << first) & ~(1 << second) | b << first | a << second
        result |= (table >> source & 1) << row
    return result


def restrict(table, pins, pin, value):
    """Truth table with one pin held, over the other pins."""
    index = pins.index(pin)
    kept = [other for other in pins if other != pin]
    result = 0
    for row in range(1 << len(kept)):
        low = row & ((1 << index) - 1)
        source = low | value << index | (row >> index) << (index + 1)
        result |= (table >> source & 1) << row
    return result, kept


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.buses = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.gating = False
        self.kind = None
        self.tables = {}
        self.classes = {}
        self.polarity = {}
        self.data_pin = None
        self.clock_pin = None
        self.reason = None

    def finish(self):
        try:
            self.classify()
        except EcoError as error:
            self.kind = "blackbox"
            self.reason = str(error)

    def classify(self):
        signal_pins = self.inputs + self.outputs
        if self.state is not None:
            self.kind = "register"
            self.clock_pin = self.clocked_on.strip("!() ")
            pins = [pin for pin in self.inputs if pin != self.clock_pin]
            table = parse_function(self.next_state, pins)
            # Scan enable held low
            if "SE" in pins:
                table, pins = restrict(table, pins, "SE", 0)
            used = [pin for index, pin in enumerate(pins) if depends_on(table, index, len(pins))]
            if len(used) != 1:
                raise EcoError(f"{self.name}: next state {self.next_state} follows {used} with scan off")
            self.data_pin = used[0]
            extra = [pin for pin in self.inputs if pin not in (self.clock_pin, self.data_pin, "SE", "SI")]
            if extra:
                raise EcoError(f"{self.name}: register pins {extra} are not handled")
            rows = 1 << len(pins)
            mask = sum(1 << row for row in range(rows) if row >> pins.index(self.data_pin) & 1)
            if table == mask:
                inverted_state = False
            elif table == ~mask & ((1 << rows) - 1):
                inverted_state = True
            else:
                raise EcoError(f"{self.name}: next state {self.next_state} is no copy of {self.data_pin}")
            for pin in self.outputs:
                function = self.functions.get(pin, "").strip()
                if function == self.state[0]:
                    self.polarity[pin] = inverted_state
                elif len(self.state) > 1 and function == self.state[1]:
                    self.polarity[pin] = not inverted_state
                else:
                    raise EcoError(f"{self.name}: output {pin} has function {function}")
            return
        if not signal_pins:
            self.kind = "physical"
            return
        self.kind = "blackbox"
        if self.gating or self.buses or not self.outputs or any(pin not in self.functions for pin in self.outputs):
            return
        self.inputs.sort()
        count = len(self.inputs)
        for pin in self.outputs:
            table = parse_function(self.functions[pin], self.inputs)
            used = [index for index in range(count) if depends_on(table, index, count)]
            if len(used) != count:
                raise EcoError(f"{self.name}: {pin} ignores some of its inputs")
            self.tables[pin] = table
            parent = list(range(count))

            def find(index):
                while parent[index] != index:
                    index = parent[index]
                return index

            for first in range(count):
                for second in range(first + 1, count):
                    if find(first) != find(second) and swapped(table, first, second, count) == table:
                        parent[find(second)] = find(first)
            classes = defaultdict(list)
            for index in range(count):
                classes[find(index)].append(index)
            self.classes[pin] = [classes[key] for key in sorted(classes)]
        self.kind = "logic"


LIBERTY_LINE = re.compile(
    r'^\s*(cell|pin|bus|ff|type)\s*\(\s*"?([^")]*)"?\s*\)\s*\{'
    r'|^\s*(direction|function|next_state|clocked_on|bus_type|bit_from|bit_to|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        cell = None
        group = None
        pin = None
        type_name = None
        with opener(path, "rt") as handle:
            for line in handle:
                if ":" not in line and "{" not in line:
                    continue
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                if match.group(1):
                    group, name = match.group(1), match.group(2).strip()
                    if group == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                        pin = None
                    elif group in ("pin", "bus") and cell is not None:
                        pin = (group, name)
                    elif group == "ff" and cell is not None:
                        cell.state = [part.strip() for part in name.split(",")]
                        pin = None
                    elif group == "type":
                        type_name = name
                        types[type_name] = {}
                    continue
                key, value = match.group(3), match.group(4).strip()
                if key in ("bit_from", "bit_to") and type_name is not None and cell is None:
                    types[type_name][key] = int(value)
                elif cell is None:
                    continue
                elif key == "clock_gating_integrated_cell":
                    cell.gating = True
                elif key == "next_state":
                    cell.next_state = value
                elif key == "clocked_on":
                    cell.clocked_on = value
                elif pin is None:
                    continue
                elif key == "direction":
                    target = cell.inputs if value == "input" else cell.outputs if value == "output" else None
                    if target is not None and pin[1] not in target:
                        target.append(pin[1])
                elif key == "function" and pin[0] == "pin":
                    cell.functions[pin[1]] = value
                elif key == "bus_type":
                    cell.buses[pin[1]] = types.get(value, {})
    for cell in cells.values():
        cell.finish()
    return cells


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


def database_name(token):
    """Name as the database keeps it: an escaped identifier's brackets are escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}
        started = time.time()
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        del self.tokens
        self.build()
        self.seconds = time.time() - started

    # union of bits joined by assign
    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("#"):
                first, second = second, first
            self.parent[first] = second

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise EcoError(f"{self.path}: expected '{token}', found '{found}' at token {self.position}")

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise EcoError(f"{self.path}: bad concatenation near token {self.position}")
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value[1:] if value[0] not in "sS" else value[2:]
            digits = digits.replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else "xxxx" for digit in digits)
            elif base == "o":
                binary = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else "xxx" for digit in digits)
            else:
                binary = format(int(digits), "b")
            width = int(width)
            binary = binary.rjust(width, "0")[-width:]
            return ["#" + ("x" if digit in "xXzZ?" else digit) for digit in binary]
        if token[0].isdigit():
            raise EcoError(f"{self.path}: unsized constant {token}")
        name = database_name(token)
        plain = token[1:] if token.startswith("\\") else token
        if self.position < len(self.tokens) and self.tokens[self.position] == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.tokens[self.position] == ":":
                self.take()
                low = int(self.take())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{plain}[{index}]" for index in range(high, low + step, step)]
        if plain in self.ranges:
            high, low = self.ranges[plain]
            step = -1 if high >= low else 1
            return [f"{plain}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse(self):
        tokens = self.tokens
        while self.position < len(tokens):
            token = self.take()
            if token == "module":
                while self.take() != ";":
                    pass
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "inout", "wire"):
                span = None
                if tokens[self.position] == "[":
                    self.take()
                    high = int(self.take())
                    self.expect(":")
                    low = int(self.take())
                    self.expect("]")
                    span = (high, low)
                while True:
                    name = self.take()
                    plain = name[1:] if name.startswith("\\") else name
                    if span is not None:
                        self.ranges[plain] = span
                    if token != "wire":
                        if span is None:
                            bits = [database_name(name)]
                        else:
                            step = -1 if span[0] >= span[1] else 1
                            bits = [f"{plain}[{index}]" for index in range(span[0], span[1] + step, step)]
                        for bit in bits:
                            self.ports[bit] = token
                    separator = self.take()
                    if separator == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise EcoError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for first, second in zip(left, right):
                    self.union(first, second)
            else:
                master = token
                instance = database_name(self.take())
                if tokens[self.position] == "#":
                    raise EcoError(f"{self.path}: parameters on {instance}")
                self.expect("(")
                pins = {}
                while tokens[self.position] != ")":
                    self.expect(".")
                    pin = self.take()
                    self.expect("(")
                    bits = [] if tokens[self.position] == ")" else self.expression()
                    self.expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    elif bits:
                        # Bus bits from the Liberty bus type, most significant first as written
                        bus = self.cells[master].buses.get(pin, {}) if master in self.cells else {}
                        first, last = bus.get("bit_from", len(bits) - 1), bus.get("bit_to", 0)
                        step = -1 if first >= last else 1
                        indices = list(range(first, last + step, step))
                        if len(indices) != len(bits):
                            raise EcoError(f"{self.path}: {len(bits)} bits on {master} bus {pin} of {len(indices)}")
                        for index, bit in zip(indices, bits):
                            pins[f"{pin}[{index}]"] = bit
                    if tokens[self.position] == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                if instance in self.instances:
                    raise EcoError(f"{self.path}: instance {instance} twice")
                self.instances[instance] = (master, pins)

    def build(self):
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.members = defaultdict(list)
        self.kind_of = {}
        bits = set(self.ports)
        for master, pins in self.instances.values():
            bits.update(pins.values())
        for bit in bits:
            root = self.find(bit)
            self.net_of[bit] = root
        for bit in self.parent:
            self.net_of[bit] = self.find(bit)
        for bit, root in self.net_of.items():
            self.members[root].append(bit)
        for root in list(self.members):
            if root.startswith("#"):
                self.driver[root] = ("const", root[1])
        for bit, direction in self.ports.items():
            root = self.net_of[bit]
            if direction == "input":
                self.set_driver(root, ("port", bit))
            elif direction == "output":
                self.loads[root].append(("port", bit))
            else:
                raise EcoError(f"{self.path}: inout port {bit}")
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                if pins:
                    raise EcoError(f"{self.path}: no Liberty view of {master} ({name})")
                self.kind_of[name] = "physical"
                continue
            if cell.reason is not None:
                raise EcoError(f"{self.path}: {name} is a {master}, which is not understood: {cell.reason}")
            self.kind_of[name] = cell.kind
            for pin, bit in pins.items():
                root = self.net_of[bit]
                base = pin.split("[")[0]
                if pin in cell.outputs or base in cell.outputs:
                    self.set_driver(root, ("cell", name, pin))
                elif pin in cell.inputs or base in cell.inputs:
                    self.loads[root].append(("cell", name, pin))
                else:
                    raise EcoError(f"{self.path}: {master} has no signal pin {pin} ({name})")

    def set_driver(self, root, driver):
        if root in self.driver and self.driver[root] != driver:
            raise EcoError(f"{self.path}: net {root} has two drivers, {self.driver[root]} and {driver}")
        self.driver[root] = driver

    def net_name(self, root):
        """The database's name of a net: a wire's name, or its port's where it has no other."""
        names = self.members[root]
        wires = [name for name in names if name not in self.ports and not name.startswith("#")]
        if wires:
            return min(wires, key=lambda name: (len(name), name))
        return min(names)


# Signals by structure: buffers pass through, inverter pairs cancel, like pins of a gate are sorted

class Signals:
    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, key):
        found = self.table.get(key)
        if found is None:
            found = len(self.keys)
            self.table[key] = found
            self.keys.append(key)
        return found

    def negate(self, signal):
        key = self.keys[signal]
        if key[0] == "not":
            return key[1]
        if key[0] == "const":
            return self.intern(("const", "1" if key[1] == "0" else "0"))
        return self.intern(("not", signal))


def register_base(name):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


class Design:
    """A netlist with every net given its signal."""

    def __init__(self, netlist, signals, register_key):
        self.netlist = netlist
        self.signals = signals
        self.register_key = register_key
        self.signal_of = {}
        self.producer = {}

    def function_key(self, cell, pin):
        key = (tuple(cell.inputs), cell.tables[pin])
        return key

    def signal(self, root):
        netlist = self.netlist
        signals = self.signals
        memo = self.signal_of
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                memo[net] = signals.intern(("undriven", self.netlist.path, net))
                stack.pop()
                continue
            if driver[0] == "const":
                memo[net] = signals.intern(("const", driver[1]))
                stack.pop()
                continue
            if driver[0] == "port":
                memo[net] = signals.intern(("port", driver[1]))
                stack.pop()
                continue
            name, pin = driver[1], driver[2]
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            if cell.kind == "register":
                leaf = signals.intern(("register", self.register_key(name)))
                memo[net] = signals.negate(leaf) if cell.polarity[pin] else leaf
                stack.pop()
                continue
            if cell.kind == "blackbox":
                memo[net] = signals.intern(("pin", name, pin))
                stack.pop()
                continue
            inputs = []
            pending = False
            for input_pin in cell.inputs:
                bit = pins.get(input_pin)
                if bit is None:
                    raise EcoError(f"{netlist.path}: {name} has no net on {input_pin}")
                input_net = netlist.net_of[bit]
                if input_net not in memo:
                    stack.append(input_net)
                    pending = True
                inputs.append(input_net)
            if pending:
                if len(stack) > 200000:
                    raise EcoError(f"{netlist.path}: combinational loop near {name}")
                continue
            stack.pop()
            children = [memo[input_net] for input_net in inputs]
            table = cell.tables[pin]
            count = len(cell.inputs)
            if count == 1 and table == 0b10:
                memo[net] = children[0]
            elif count == 1 and table == 0b01:
                memo[net] = signals.negate(children[0])
            elif count == 0:
                memo[net] = signals.intern(("const", "1" if table else "0"))
            else:
                ordered = list(children)
                for members in cell.classes[pin]:
                    values = sorted(children[index] for index in members)
                    for index, value in zip(members, values):
                        ordered[index] = value
                function = signals.intern(("function",) + self.function_key(cell, pin))
                memo[net] = signals.intern(("gate", function, tuple(ordered)))
                self.producer.setdefault(memo[net], (name, pin))
        return memo[root]

    def endpoints(self):
        """Signal at every register data and clock pin, output port and macro or gate input."""
        netlist = self.netlist
        result = {}
        for name, (master, pins) in netlist.instances.items():
            cell = netlist.cells.get(master)
            if cell is None:
                continue
            if cell.kind == "register":
                key = self.register_key(name)
                for role, pin in (("data", cell.data_pin), ("clock", cell.clock_pin)):
                    bit = pins.get(pin)
                    if bit is None:
                        raise EcoError(f"{netlist.path}: register {name} has no net on {pin}")
                    result[(role, key)] = self.signal(netlist.net_of[bit])
            elif cell.kind == "blackbox":
                for pin, bit in pins.items():
                    if pin in cell.inputs or pin.split("[")[0] in cell.inputs:
                        result[("pin", name, pin)] = self.signal(netlist.net_of[bit])
        for bit, direction in netlist.ports.items():
            if direction == "output":
                result[("port", bit)] = self.signal(netlist.net_of[bit])
        return result


def blif_cover(cell, pin, inputs, output):
    """A cell output as a BLIF table, by its on-set or its off-set, whichever is shorter."""
    table = cell.tables[pin]
    count = len(cell.inputs)
    if count == 0:
        return [f".names {output}"] + (["1"] if table else [])
    rows = [row for row in range(1 << count) if table >> row & 1]
    value = "1"
    if len(rows) > (1 << count) - len(rows):
        rows = [row for row in range(1 << count) if not table >> row & 1]
        value = "0"
    lines = [".names " + " ".join(inputs) + " " + output]
    for row in rows:
        lines.append("".join(str(row >> index & 1) for index in range(count)) + " " + value)
    if value == "0" and not rows:
        lines.append("-" * count + " 1")
    return lines


def write_cones(design, roots, prefix, leaves, lines):
    """The combinational cones of the given nets as BLIF tables, registers and pins as inputs."""
    netlist = design.netlist
    signals = design.signals
    wires = {}
    stack = []

    def wire(net):
        name = wires.get(net)
        if name is None:
            name = f"{prefix}{len(wires)}"
            wires[net] = name
            stack.append(net)
        return name

    outputs = [wire(root) for root in roots]
    while stack:
        net = stack.pop()
        name = wires[net]
        driver = netlist.driver.get(net)
        if driver is not None and driver[0] == "cell" and netlist.kind_of[driver[1]] == "logic":
            master, pins = netlist.instances[driver[1]]
            cell = netlist.cells[master]
            inputs = [wire(netlist.net_of[pins[pin]]) for pin in cell.inputs]
            lines.extend(blif_cover(cell, driver[2], inputs, name))
            continue
        signal = design.signal(net)
        key = signals.keys[signal]
        if key[0] == "const":
            lines.append(f".names {name}")
            if key[1] == "1":
                lines.append("1")
        elif key[0] == "not":
            leaves.add(key[1])
            lines.extend([f".names leaf{key[1]} {name}", "0 1"])
        else:
            leaves.add(signal)
            lines.extend([f".names leaf{signal} {name}", "1 1"])
    return outputs


def prove(new_design, base_design, pairs, work):
    """Indices of the endpoint pairs (netlist net, database net) that ABC cannot prove equal."""
    import subprocess
    from pathlib import Path
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    leaves = set()
    lines = []
    gold = write_cones(new_design, [pair[0] for pair in pairs], "n", leaves, lines)
    gate = write_cones(base_design, [pair[1] for pair in pairs], "d", leaves, lines)
    miter = work / "miter.blif"
    with open(miter, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(f"leaf{leaf}" for leaf in sorted(leaves)) + "\n")
        handle.write(".outputs " + " ".join(f"differ{index}" for index in range(len(pairs))) + "\n")
        handle.write("\n".join(lines) + "\n")
        for index, (first, second) in enumerate(zip(gold, gate)):
            handle.write(f".names {first} {second} differ{index}\n10 1\n01 1\n")
        handle.write(".end\n")
    result_file = work / "fraiged.aig"
    script = f"read_blif {miter}; strash; &get; &fraig -x; &put; write_aiger {result_file}"
    with open(work / "abc.log", "w") as log:
        result = subprocess.run(["yosys-abc", "-c", script], stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not result_file.is_file():
        raise EcoError(f"ABC stopped in the equivalence proof, log {work / 'abc.log'}")
    with open(result_file, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(pairs):
            raise EcoError(f"unexpected header {header} in {result_file}")
        literals = [int(handle.readline()) for index in range(len(pairs))]
    return {index for index, literal in enumerate(literals) if literal != 0}


def describe(signals, signal, depth=0):
    key = signals.keys[signal]
    if key[0] == "not":
        return "!" + describe(signals, key[1], depth)
    if key[0] in ("register", "port", "const", "pin"):
        return ":".join(str(part) for part in key)
    if depth > 1:
        return "..."
    return f"f{key[1]}(" + ", ".join(describe(signals, child, depth + 1) for child in key[2]) + ")"


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[\w.:/\-]+", text):
        return text
    return "{" + text + "}"


def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            kind, name, x, y = line.rstrip("\n").split("\t")
            places[(kind, name)] = (float(x), float(y))
    return places


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the database")
    parser.add_argument("--liberty", required=True, help="file listing the Liberty views")
    parser.add_argument("--places", help="cell and port places of the database, in um")
    parser.add_argument("--patch", help="Tcl patch to write")
    parser.add_argument("--scan-pattern", default=r"^DFFHQN(x\d)_ASAP7_75t_(L|R|SL)$")
    parser.add_argument("--scan-name", default="SDFH%s_ASAP7_75t_%s")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--limit", type=int, default=200, help="most endpoints that may differ")
    parser.add_argument("--check", action="store_true", help="only compare, and fail on any difference")
    parser.add_argument("--ignore", nargs="*", default=[], help="endpoints left out, such as scan outputs")
    parser.add_argument("--work", required=True, help="folder for the equivalence proof")
    options = parser.parse_args()
    started = time.time()

    with open(options.liberty) as handle:
        liberty_files = handle.read().split()
    cells = read_liberty(liberty_files)
    print(f"eco_cones: {len(cells)} Liberty cells in {time.time() - started:.1f} s")

    new = Netlist(options.netlist, cells)
    base = Netlist(options.base, cells)
    for root, loads in new.loads.items():
        if loads and root not in new.driver:
            raise EcoError(f"{options.netlist}: net {new.net_name(root)} has {len(loads)} loads and no driver")
    print(f"eco_cones: read {options.netlist} ({len(new.instances)} cells, {new.seconds:.1f} s) and "
          f"{options.base} ({len(base.instances)} cells, {base.seconds:.1f} s)")

    # Ports and macros must agree
    if new.ports != base.ports:
        only_new = sorted(set(new.ports.items()) - set(base.ports.items()))[:5]
        only_base = sorted(set(base.ports.items()) - set(new.ports.items()))[:5]
        raise EcoError(f"ports differ: netlist only {only_new}, database only {only_base}")
    new_boxes = {name: master for name, (master, pins) in new.instances.items() if new.kind_of.get(name) == "blackbox"}
    base_boxes = {name: master for name, (master, pins) in base.instances.items() if base.kind_of.get(name) == "blackbox"}
    if set(new_boxes) != set(base_boxes):
        raise EcoError(f"macros and gates differ: netlist only {sorted(set(new_boxes) - set(base_boxes))[:5]}, "
                       f"database only {sorted(set(base_boxes) - set(new_boxes))[:5]}")

    # Registers by name. A register whose type suffix changed keeps its database name.
    base_registers = {name for name, kind in base.kind_of.items() if kind == "register"}
    new_registers = {name for name, kind in new.kind_of.items() if kind == "register"}
    base_by_stem = defaultdict(list)
    for name in base_registers - new_registers:
        base_by_stem[register_base(name)].append(name)
    renamed = {}
    for name in sorted(new_registers - base_registers):
        candidates = base_by_stem.get(register_base(name), [])
        if len(candidates) == 1:
            renamed[name] = candidates[0]
    matched_base = set(renamed.values())
    added = sorted(new_registers - base_registers - set(renamed))
    removed = sorted(base_registers - new_registers - matched_base)

    signals = Signals()
    new_design = Design(new, signals, lambda name: renamed.get(name, name))
    base_design = Design(base, signals, lambda name: name)
    new_ends = new_design.endpoints()
    base_ends = base_design.endpoints()

    # Clocks of kept registers never change here
    for key, signal in new_ends.items():
        if key[0] == "clock" and key in base_ends and base_ends[key] != signal:
            raise EcoError(f"register {key[1]} changes its clock from {describe(signals, base_ends[key])} "
                           f"to {describe(signals, signal)}, which this ECO does not do")
    ignored = [re.compile(fnmatch.translate(pattern)) for pattern in options.ignore]
    shared = sorted(key for key in new_ends if key in base_ends and key[0] != "clock"
                    and not any(pattern.match(" ".join(key[1:])) for pattern in ignored))
    different = [key for key in shared if new_ends[key] != base_ends[key]]

    # Structure differs wherever synthesis mapped a cone anew, so those endpoints are compared by function.
    def end_net(netlist, key):
        if key[0] == "data":
            master, pins = netlist.instances[key[1] if netlist is base else new_name.get(key[1], key[1])]
            return netlist.net_of[pins[cells[master].data_pin]]
        if key[0] == "pin":
            return netlist.net_of[netlist.instances[key[1]][1][key[2]]]
        return netlist.net_of[key[1]]

    new_name = {old: name for name, old in renamed.items()}
    proof_started = time.time()
    pairs = [(end_net(new, key), end_net(base, key)) for key in different]
    unproven = prove(new_design, base_design, pairs, options.work) if pairs else set()
    # An endpoint that still reads a removed register is rebuilt too, even where that input is redundant.
    gone = {signals.table[("register", name)] for name in removed if ("register", name) in signals.table}
    memo = {}

    def reads_removed(signal):
        stack = [signal]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = signals.keys[current]
            children = key[2] if key[0] == "gate" else (key[1],) if key[0] == "not" else ()
            pending = [child for child in children if child not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            memo[current] = current in gone or any(memo[child] for child in children)
        return memo[signal]

    changed = [key for index, key in enumerate(different) if index in unproven or gone and reads_removed(base_ends[key])]
    print(f"eco_cones: {len(different)} endpoints differ in structure, {len(changed)} of them in function "
          f"(ABC, {time.time() - proof_started:.1f} s)")
    for key in new_ends:
        if key not in base_ends and key[0] not in ("data", "clock"):
            raise EcoError(f"endpoint {key} is in the netlist only")
    print(f"eco_cones: compared {len(new_ends)} endpoints in {time.time() - started:.1f} s: "
          f"{len(changed)} differ, {len(added)} registers new, {len(removed)} removed, {len(renamed)} renamed")
    for key in changed:
        print(f"  differs {key[0]} {' '.join(key[1:])}")
        print(f"    database {describe(signals, base_ends[key])}")
        print(f"    netlist  {describe(signals, new_ends[key])}")
    for name in added:
        print(f"  new register {name}")
    for name in removed:
        print(f"  removed register {name}")
    for name, old in sorted(renamed.items()):
        print(f"  renamed register {old} to {name}")

    if options.check:
        if changed or added or removed or renamed:
            raise EcoError("the netlists differ")
        print("eco_cones: every endpoint of the netlist matches the database")
        return

    count = len(changed) + len(added) + len(removed)
    if count > options.limit:
        raise EcoError(f"{count} endpoints differ, more than the limit of {options.limit}: not an ECO-sized change")
    if not options.places or not options.patch:
        raise EcoError("--places and --patch are needed to write a patch")
    places = read_places(options.places)

    # Every signal that the database already carries, with its nets
    available = defaultdict(list)
    for root, driver in base.driver.items():
        if driver[0] == "cell" and base.kind_of.get(driver[1]) == "register" and driver[1] in removed:
            continue
        signal = base_design.signal(root)
        available[signal].append(root)

    def driver_place(netlist, root):
        driver = netlist.driver.get(root)
        if driver is None or driver[0] == "const":
            return None
        if driver[0] == "port":
            return places.get(("port", driver[1]))
        return places.get(("inst", driver[1]))

    # Anchor of each endpoint: the register or macro itself, the port, or for a new register the
    # middle of the registers and pins that its cone reads
    def cone_leaves(root):
        """Places of the registers, pins and ports that a cone of the netlist reads, and the new registers among them."""
        points = []
        readers = set()
        seen = set()
        stack = [new_design.signal(root)]
        while stack:
            signal = stack.pop()
            if signal in seen:
                continue
            seen.add(signal)
            key = signals.keys[signal]
            if key[0] == "not":
                stack.append(key[1])
            elif key[0] == "gate":
                stack.extend(key[2])
            elif key[0] in ("register", "pin") and ("inst", key[1]) in places:
                points.append(places[("inst", key[1])])
            elif key[0] == "register":
                readers.add(key[1])
            elif key[0] == "port" and ("port", key[1]) in places:
                points.append(places[("port", key[1])])
        return points, readers

    def middle(points):
        if not points:
            return None
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    # Patch records
    net_names = set(base.net_name(root) for root in base.members)
    instance_names = set(base.instances)
    counter = [0]

    def fresh(kind):
        while True:
            counter[0] += 1
            name = f"{options.prefix}_{kind}_{counter[0]}"
            if name not in net_names and name not in instance_names:
                return name

    cells_out = []
    connects = []
    ports_out = []
    nets_out = []
    built = {}
    created = {}
    position = {}

    # Inverter and tie cells to copy: the ones the netlist uses most
    def most_used(test):
        counts = defaultdict(int)
        for master, pins in new.instances.values():
            cell = cells.get(master)
            if cell is not None and cell.kind == "logic" and test(cell):
                counts[master] += 1
        return max(counts, key=counts.get) if counts else None

    inverter = most_used(lambda cell: len(cell.inputs) == 1 and cell.tables[cell.outputs[0]] == 0b01)
    ties = {"1": most_used(lambda cell: not cell.inputs and cell.tables[cell.outputs[0]] == 1),
            "0": most_used(lambda cell: not cell.inputs and cell.tables[cell.outputs[0]] == 0)}

    def new_net():
        net = fresh("net")
        nets_out.append(net)
        return net

    # New flops first, as scan twins, so that the cones that read them find their outputs
    scan_pattern = re.compile(options.scan_pattern)
    flop_records = {}
    for name in added:
        master, pins = new.instances[name]
        match = scan_pattern.match(master)
        if not match:
            raise EcoError(f"new register {name} is a {master}, which has no scan twin")
        twin = options.scan_name % match.groups()
        twin_cell = cells.get(twin)
        if twin_cell is None or twin_cell.kind != "register":
            raise EcoError(f"scan twin {twin} of {master} has no Liberty view")
        record = {"name": name, "master": twin, "pins": {}, "anchor": None}
        leaf = signals.intern(("register", name))
        for pin in twin_cell.outputs:
            record["pins"][pin] = new_net()
            built[signals.negate(leaf) if twin_cell.polarity[pin] else leaf] = record["pins"][pin]
        flop_records[name] = record

    def need(signal, anchor):
        """A net that carries the signal: the database's nearest copy, or one built from the netlist."""
        if signal in built:
            return built[signal]
        candidates = available.get(signal)
        if candidates:
            def distance(root):
                place = driver_place(base, root)
                if place is None or anchor is None:
                    return math.inf
                return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            built[signal] = base.net_name(min(candidates, key=distance))
            return built[signal]
        key = signals.keys[signal]
        if key[0] == "const":
            master = ties[key[1]]
            if master is None:
                raise EcoError(f"the netlist has no tie cell for {key[1]}")
            net = new_net()
            cells_out.append({"name": fresh("cell"), "master": master, "pins": {cells[master].outputs[0]: net},
                              "anchor": anchor, "source": "constant"})
            built[signal] = net
            return net
        if key[0] == "gate":
            name, pin = new_design.producer[signal]
            record = created.get(name)
            if record is None:
                master, pins = new.instances[name]
                record = {"name": fresh("cell"), "master": master, "pins": {}, "anchor": anchor, "source": name}
                created[name] = record
                cells_out.append(record)
                for input_pin in cells[master].inputs:
                    input_signal = new_design.signal(new.net_of[pins[input_pin]])
                    record["pins"][input_pin] = need(input_signal, anchor)
            if pin not in record["pins"]:
                record["pins"][pin] = new_net()
            built[signal] = record["pins"][pin]
            return built[signal]
        if key[0] == "not":
            source = key[1]
        else:
            source = signals.negate(signal)
            if source not in built and not available.get(source):
                raise EcoError(f"the new logic reads {describe(signals, signal)}, which the database lacks")
        if inverter is None:
            raise EcoError("the netlist has no inverter to copy")
        source_net = need(source, anchor)
        net = new_net()
        cells_out.append({"name": fresh("cell"), "master": inverter,
                          "pins": {cells[inverter].inputs[0]: source_net, cells[inverter].outputs[0]: net},
                          "anchor": anchor, "source": "inverter"})
        built[signal] = net
        return net

    # Anchors, then the cones
    anchors = {}
    for key in changed:
        if key[0] == "data":
            anchors[key] = places.get(("inst", key[1]))
        elif key[0] == "pin":
            anchors[key] = places.get(("inst", key[1]))
        else:
            anchors[key] = places.get(("port", key[1]))
    # A new register sits between what its cone reads and the endpoints that read it.
    sources = {}
    readers = defaultdict(list)
    for key in changed:
        points, new_leaves = cone_leaves(end_net(new, key))
        for name in new_leaves:
            readers[name].append(key)
    for name in added:
        master, pins = new.instances[name]
        points, new_leaves = cone_leaves(new.net_of[pins[cells[master].data_pin]])
        sources[name] = middle(points)
        for leaf in new_leaves:
            readers[leaf].append(("data", name))

    def reader_points(name, seen):
        points = []
        for key in readers[name]:
            if key[0] == "data" and key[1] in flop_records:
                if key[1] not in seen:
                    seen.add(key[1])
                    points.extend(reader_points(key[1], seen))
            elif anchors.get(key) is not None:
                points.append(anchors[key])
        return points

    for name in added:
        ends = middle(reader_points(name, {name}))
        anchors[("data", name)] = middle([point for point in (sources[name], ends) if point is not None])
        flop_records[name]["anchor"] = anchors[("data", name)]

    for key in changed:
        signal = new_ends[key]
        net = need(signal, anchors[key])
        if key[0] == "data":
            connects.append((key[1], cells[base.instances[key[1]][0]].data_pin, net))
        elif key[0] == "pin":
            connects.append((key[1], key[2], net))
        else:
            ports_out.append((key[1], net))
    for name in added:
        master, pins = new.instances[name]
        cell = cells[master]
        record = flop_records[name]
        record["pins"][cells[record["master"]].data_pin] = need(new_ends[("data", name)], record["anchor"])

    # Clock of each new flop: the leaf nets of the database registers on the same gated clock
    for name in added:
        clock = new_ends[("clock", name)]
        peers = [key[1] for key, signal in base_ends.items() if key[0] == "clock" and signal == clock]
        if not peers:
            raise EcoError(f"new register {name} is clocked by {describe(signals, clock)}, which clocks no register "
                           f"of the database, so it has no tree to join")
        leaves = set()
        for peer in peers:
            master, pins = base.instances[peer]
            leaves.add(base.net_name(base.net_of[pins[cells[master].clock_pin]]))
        key = signals.keys[clock]
        flop_records[name]["clock"] = f"{key[1]}/{key[2]}" if key[0] == "pin" else describe(signals, clock)
        flop_records[name]["leaves"] = sorted(leaves)

    # Places: each new cell at the middle of what it connects to, a few rounds
    users = defaultdict(list)
    for record in cells_out + list(flop_records.values()):
        for pin, net in record["pins"].items():
            users[net].append(record["name"])
        position[record["name"]] = record["anchor"]
    base_by_name = {base.net_name(root): root for root in base.members}

    def net_points(net, own):
        points = []
        root = base_by_name.get(net)
        if root is not None:
            place = driver_place(base, root)
            if place is not None:
                points.append(place)
        for user in users[net]:
            if user != own and position.get(user) is not None:
                points.append(position[user])
        return points

    for connection in connects:
        users[connection[2]].append(connection[0])
        position[connection[0]] = places.get(("inst", connection[0]))
    for port, net in ports_out:
        users[net].append(("port", port))
        position[("port", port)] = places.get(("port", port))
    records = cells_out + list(flop_records.values())
    for _ in range(12):
        for record in records:
            points = []
            for pin, net in record["pins"].items():
                points.extend(net_points(net, record["name"]))
            spot = middle(points)
            if spot is not None:
                position[record["name"]] = spot
    for record in records:
        if position.get(record["name"]) is None:
            raise EcoError(f"no place found for {record['name']}")

    # Patch
    with open(options.patch, "w") as handle:
        handle.write(f"set eco_changed {tcl([list(key) for key in changed])}\n")
        handle.write(f"set eco_removed {tcl(removed)}\n")
        handle.write(f"set eco_renamed {tcl([[old, name] for name, old in sorted(renamed.items())])}\n")
        handle.write(f"set eco_nets {tcl(nets_out)}\n")
        handle.write("set eco_cells {\n")
        for record in cells_out:
            x, y = position[record["name"]]
            pins = [item for pair in sorted(record["pins"].items()) for item in pair]
            handle.write(f"  {tcl([record['name'], record['master'], f'{x:.3f}', f'{y:.3f}', pins, record['source']])}\n")
        handle.write("}\n")
        handle.write("set eco_flops {\n")
        for name in added:
            record = flop_records[name]
            x, y = position[name]
            pins = [item for pair in sorted(record["pins"].items()) for item in pair]
            handle.write(f"  {tcl([name, record['master'], f'{x:.3f}', f'{y:.3f}', pins, record['clock'], record['leaves']])}\n")
        handle.write("}\n")
        handle.write(f"set eco_connects {tcl([list(item) for item in connects])}\n")
        handle.write(f"set eco_ports {tcl([list(item) for item in ports_out])}\n")
    masters = defaultdict(int)
    for record in cells_out:
        masters[record["master"]] += 1
    print(f"eco_cones: patch {options.patch}: {len(cells_out)} cells, {len(added)} flops, {len(nets_out)} nets, "
          f"{len(connects)} pins and {len(ports_out)} ports reconnected, in {time.time() - started:.1f} s")
    for master in sorted(masters):
        print(f"  {masters[master]:4d} {master}")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cones: ERROR {error}", file=sys.stderr)
        sys.exit(1)
