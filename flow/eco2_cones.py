#!/usr/bin/env python3
"""Functional change of the release 1.4 ECO: next-state cones of named registers in two synthesized netlists."""

import argparse
import json
import os
import random
import re
import sys
import time
import traceback

STANDARD_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{cell}_slow_1p08V_125C.lib"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Liberty reader

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|(?:[^\s(){}:;,"\\\[]|\[[^\]]*\])+|[(){}:;,]|\S',
                           re.S)


def liberty_groups(path):
    """The file as nested groups: (kind, arguments, attributes, children)."""
    text = open(path).read()
    tokens = [t for t in LIBERTY_TOKEN.findall(text) if not t.startswith(("/*", "//", "\\\n"))]
    position = 0

    def value(token):
        if token.startswith('"'):
            return token[1:-1].replace("\\\n", " ")
        return token

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                fail(f"{path}: ends inside '{name}'")
            if tokens[position] == ":":
                attributes[name] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group_body()
                    if position >= len(tokens) or tokens[position] != "}":
                        fail(f"{path}: group '{name}' not closed")
                    position += 1
                    children.append((name, arguments, inner_attributes, inner_children))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == ";":
                position += 1
            else:
                fail(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        return attributes, children

    _, top = group_body()
    if position != len(tokens):
        fail(f"{path}: unbalanced '}}' at token {position}")
    return [group for group in top if group[0] == "library"]


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.width = {}
        self.state = None
        self.sequential = False


def read_liberty(path, cells):
    if not os.path.isfile(path):
        fail(f"{path}: Liberty file missing")
    for _, _, _, library in liberty_groups(path):
        widths = {}
        for kind, arguments, attributes, _ in library:
            if kind == "type" and arguments:
                high = int(attributes.get("bit_from", 0))
                low = int(attributes.get("bit_to", 0))
                widths[arguments[0]] = (high, low)
        for kind, arguments, _, body in library:
            if kind != "cell":
                continue
            cell = Cell(arguments[0])
            for item_kind, item_arguments, item_attributes, _ in body:
                if item_kind == "pin":
                    for pin in item_arguments:
                        direction = item_attributes.get("direction", "")
                        cell.direction[pin] = direction
                        if direction == "output" and "function" in item_attributes:
                            cell.function[pin] = item_attributes["function"]
                elif item_kind == "bus":
                    bus = item_arguments[0]
                    cell.direction[bus] = item_attributes.get("direction", "")
                    if item_attributes.get("bus_type") not in widths:
                        fail(f"{path}: {cell.name} bus {bus} has no known bus_type")
                    cell.width[bus] = widths[item_attributes["bus_type"]]
                elif item_kind == "ff":
                    cell.sequential = True
                    cell.state = (item_arguments, {key: item_attributes.get(key)
                                                   for key in ("next_state", "clear", "preset")})
                elif item_kind in ("latch", "ff_bank", "latch_bank", "statetable"):
                    cell.sequential = True
            cells[cell.name] = cell


# Boolean functions of Liberty

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^])")


def compile_function(text, variables):
    """A Python function of (mask, *values) for a Liberty expression over the given variables."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            fail(f"function '{text}': cannot read at '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0
    used = []

    def peek():
        return tokens[index] if index < len(tokens) else None

    def primary():
        nonlocal index
        token = peek()
        if token is None:
            fail(f"function '{text}': ends early")
        index += 1
        if token == "(":
            inner = disjunction()
            if peek() != ")":
                fail(f"function '{text}': ')' missing")
            index += 1
            result = f"({inner})"
        elif token == "!":
            result = f"(m ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "m"
        elif re.match(r"[A-Za-z_]", token):
            if token not in variables:
                fail(f"function '{text}': unknown pin {token}")
            if token not in used:
                used.append(token)
            result = f"v{variables.index(token)}"
        else:
            fail(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            index += 1
            result = f"(m ^ {result})"
        return result

    def exclusive():
        nonlocal index
        result = primary()
        while peek() == "^":
            index += 1
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        nonlocal index
        result = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                index += 1
            elif token is None or token in (")", "+", "|", "^", "'"):
                return result
            result = f"({result} & {exclusive()})"

    def disjunction():
        nonlocal index
        result = conjunction()
        while peek() in ("+", "|"):
            index += 1
            result = f"({result} | {conjunction()})"
        return result

    body = disjunction()
    if index != len(tokens):
        fail(f"function '{text}': trailing '{tokens[index]}'")
    arguments = ", ".join(f"v{i}" for i in range(len(variables)))
    return eval(f"lambda m, {arguments}: {body}" if variables else f"lambda m: {body}"), used


# Netlist reader

NETLIST_TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|"
                           r"[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.read()

    def read(self):
        if not os.path.isfile(self.path):
            fail(f"{self.path}: netlist missing")
        tokens = [t for t in NETLIST_TOKEN.findall(open(self.path).read())
                  if not t.startswith(("/*", "//", "(*"))]
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            token = self.next()
            if token == "module":
                modules += 1
                if modules > 1:
                    fail(f"{self.path}: more than one module, a flat netlist is expected")
                self.skip_to(";")
            elif token == "endmodule":
                pass
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(token)
        del self.tokens
        if modules != 1:
            fail(f"{self.path}: no module")

    def next(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, text):
        token = self.next()
        if token != text:
            fail(f"{self.path}: '{text}' expected, '{token}' found (token {self.position})")

    def skip_to(self, text):
        while self.next() != text:
            pass

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declaration(self, kind):
        bits = None
        if self.tokens[self.position] == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            bits = (high, low)
        while True:
            name = self.name(self.next())
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                fail(f"{self.path}: bad declaration of {name}")

    def bits_of(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def expression(self):
        """The bits of a connection, most significant first; constants as '0' and '1'."""
        token = self.next()
        if token == "{":
            bits = []
            if re.fullmatch(r"\d+", self.tokens[self.position]) and self.tokens[self.position + 1] == "{":
                count = int(self.next())
                inner = self.expression()
                self.expect("}")
                return inner * count
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"{self.path}: bad concatenation near token {self.position}")
        if "'" in token:
            size, _, digits = token.partition("'")
            base = digits[0].lower()
            if base == "s":
                digits = digits[1:]
                base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                fail(f"{self.path}: constant {token} with x or z")
            value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            width = int(size) if size else 32
            return [str((value >> i) & 1) for i in range(width - 1, -1, -1)]
        if re.fullmatch(r"\d+", token):
            fail(f"{self.path}: unsized constant {token}")
        name = self.name(token)
        if self.position < len(self.tokens) and self.tokens[self.position] == "[":
            self.next()
            high = int(self.next())
            if self.tokens[self.position] == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits_of(name)

    def instance(self, cell):
        if not re.match(r"[A-Za-z_\\]", cell):
            fail(f"{self.path}: unexpected '{cell}' at token {self.position}")
        token = self.next()
        if token == "#":
            fail(f"{self.path}: parameters on instance of {cell}")
        name = self.name(token)
        self.expect("(")
        connections = {}
        if self.tokens[self.position] != ")":
            while True:
                if self.next() != ".":
                    fail(f"{self.path}: {name}: positional connections")
                pin = self.name(self.next())
                self.expect("(")
                if self.tokens[self.position] == ")":
                    bits = []
                else:
                    bits = self.expression()
                self.expect(")")
                connections[pin] = bits
                token = self.next()
                if token == ")":
                    break
                if token != ",":
                    fail(f"{self.path}: {name}: bad connection list")
        else:
            self.next()
        self.expect(";")
        if name in self.instances:
            fail(f"{self.path}: instance {name} twice")
        self.instances[name] = (cell, connections)


def register_key(instance):
    """Instance name without the flop type that synthesis appends, which a change of enable can alter."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Design:
    """Drivers of a netlist and the combinational cones of its registers."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.label = label
        self.cells = cells
        self.driver = {}
        self.registers = {}
        self.functions = {}
        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits_of(name):
                    self.set_driver(bit, ("port", bit))
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"{netlist.path}: unknown cell {cell_name} ({name})")
            for pin, bits in connections.items():
                direction = cell.direction.get(pin)
                if direction is None:
                    fail(f"{netlist.path}: {name}: {cell_name} has no pin {pin}")
                if direction != "output":
                    continue
                if pin in cell.width:
                    high, low = cell.width[pin]
                    indices = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                    pins = [f"{pin}[{i}]" for i in indices]
                    if len(pins) != len(bits):
                        fail(f"{netlist.path}: {name}: {len(bits)} bits on {pin}[{high}:{low}]")
                else:
                    pins = [pin]
                    if len(bits) != 1:
                        fail(f"{netlist.path}: {name}: {len(bits)} bits on {pin}")
                for pin_bit, bit in zip(pins, bits):
                    self.set_driver(bit, ("cell", name, pin_bit))
            if cell.state:
                key = register_key(name)
                if key in self.registers:
                    fail(f"{netlist.path}: registers {self.registers[key]} and {name} share the name {key}")
                self.registers[key] = name
        for left, right in netlist.assigns:
            self.set_driver(left, ("assign", right))

    def set_driver(self, bit, driver):
        if bit in ("0", "1"):
            fail(f"{self.netlist.path}: constant driven by {driver}")
        if bit in self.driver:
            fail(f"{self.netlist.path}: net {bit} has two drivers")
        self.driver[bit] = driver

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            cell = self.cells[cell_name]
            inputs = [p for p, d in cell.direction.items() if d == "input"]
            if cell.state:
                inputs += [v for v in cell.state[0] if v]
            self.functions[key] = compile_function(cell.function[pin], inputs)
        return self.functions[key]

    def leaf_of(self, bit):
        """The leaf that drives a net, or None where a combinational cell drives it."""
        if bit in ("0", "1"):
            return ("constant", bit)
        driver = self.driver.get(bit)
        if driver is None:
            fail(f"{self.label}: net {bit} has no driver")
        if driver[0] == "port":
            return ("port", bit)
        if driver[0] == "assign":
            return None
        _, name, pin = driver
        cell = self.cells[self.netlist.instances[name][0]]
        if cell.state and pin in cell.function:
            return ("register", register_key(name))
        if cell.sequential or pin not in cell.function:
            return ("output", name, pin)
        return None

    def cone(self, instance, pins):
        """Gates from the leaves to the given input pins of an instance, in evaluation order."""
        connections = self.netlist.instances[instance][1]
        order = []
        leaves = set()
        done = set()
        active = set()
        roots = []
        for pin in pins:
            bits = connections.get(pin)
            if not bits or len(bits) != 1:
                fail(f"{self.label}: {instance} pin {pin} is not connected to one net")
            roots.append(bits[0])
        stack = [(bit, False) for bit in roots]
        while stack:
            bit, expanded = stack.pop()
            if expanded:
                active.discard(bit)
                done.add(bit)
                order.append(bit)
                continue
            if bit in done:
                continue
            if bit in active:
                fail(f"{self.label}: combinational loop through net {bit}")
            leaf = self.leaf_of(bit)
            if leaf is not None:
                if leaf[0] != "constant":
                    leaves.add(leaf)
                done.add(bit)
                continue
            active.add(bit)
            stack.append((bit, True))
            for source in self.sources(bit):
                if source not in done:
                    stack.append((source, False))
        return roots, order, leaves

    def sources(self, bit):
        driver = self.driver[bit]
        if driver[0] == "assign":
            return [driver[1]]
        _, name, pin = driver
        cell_name, connections = self.netlist.instances[name]
        _, used = self.function(cell_name, pin)
        bits = []
        for source in used:
            if source not in connections or len(connections[source]) != 1:
                fail(f"{self.label}: {name} input {source} is not connected")
            bits.append(connections[source][0])
        return bits

    def evaluate(self, order, leaf_values, mask):
        values = {}

        def value(bit):
            if bit in values:
                return values[bit]
            leaf = self.leaf_of(bit)
            if leaf[0] == "constant":
                return mask if leaf[1] == "1" else 0
            if leaf[0] == "register":
                _, name, pin = self.driver[bit]
                cell_name = self.netlist.instances[name][0]
                cell = self.cells[cell_name]
                function, _ = self.function(cell_name, pin)
                inputs = [p for p, d in cell.direction.items() if d == "input"]
                state = leaf_values[leaf]
                states = [state if i == 0 else mask ^ state for i, v in enumerate(cell.state[0]) if v]
                return function(mask, *([0] * len(inputs)), *states)
            return leaf_values[leaf]

        for bit in order:
            driver = self.driver[bit]
            if driver[0] == "assign":
                values[bit] = value(driver[1])
                continue
            _, name, pin = driver
            cell_name, connections = self.netlist.instances[name]
            function, used = self.function(cell_name, pin)
            cell = self.cells[cell_name]
            inputs = [p for p, d in cell.direction.items() if d == "input"]
            arguments = [value(connections[p][0]) if p in used else 0 for p in inputs]
            values[bit] = function(mask, *arguments)
        return value


def register_function(design, instance, attribute, leaf_values, mask):
    """Next state, clear or preset of a register as a bit vector, or None where the cell has none."""
    cell_name = design.netlist.instances[instance][0]
    cell = design.cells[cell_name]
    text = cell.state[1].get(attribute)
    if not text:
        return None
    inputs = [p for p, d in cell.direction.items() if d == "input"]
    function, used = compile_function(text, inputs)
    roots, order, _ = design.cone(instance, used)
    value = design.evaluate(order, leaf_values, mask)
    arguments = []
    for pin in inputs:
        arguments.append(value(roots[used.index(pin)]) if pin in used else 0)
    return function(mask, *arguments)


def register_pins(design, instance, attribute):
    cell = design.cells[design.netlist.instances[instance][0]]
    text = cell.state[1].get(attribute)
    if not text:
        return []
    inputs = [p for p, d in cell.direction.items() if d == "input"]
    return compile_function(text, inputs)[1]


def handshake_leaf(designs, port):
    """The leaf behind a handshake port: the port itself, or the register that drives an output port."""
    found = set()
    for design in designs:
        direction = design.netlist.ports.get(port)
        if direction == "input":
            found.add(("port", port))
            continue
        if direction != "output":
            fail(f"{design.label}: handshake {port} is not a port")
        bit = port
        for _ in range(8):
            leaf = design.leaf_of(bit)
            if leaf is not None:
                break
            driver = design.driver[bit]
            sources = design.sources(bit)
            if driver[0] == "cell":
                cell_name = design.netlist.instances[driver[1]][0]
                if design.cells[cell_name].function[driver[2]].strip() not in ("A", "(A)") or len(sources) != 1:
                    fail(f"{design.label}: output {port} is not driven by a register or buffer")
            bit = sources[0]
        if leaf is None or leaf[0] != "register":
            fail(f"{design.label}: output {port} is not driven by a register")
        found.add(leaf)
    if len(found) != 1:
        fail(f"handshake {port} comes from different leaves: {sorted(found)}")
    return found.pop()


def pattern_match(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def ranges_text(values, form):
    """Sorted numbers as ranges, such as 0x20-0x23."""
    ranges = []
    for value in sorted(values):
        if ranges and value == ranges[-1][1] + 1:
            ranges[-1][1] = value
        else:
            ranges.append([value, value])
    return ", ".join(form.format(a) if a == b else f"{form.format(a)}-{form.format(b)}" for a, b in ranges)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def first_bit(vector):
    return (vector & -vector).bit_length() - 1


class Vectors:
    """Leaf values as bit-parallel integers, one bit a vector."""

    def __init__(self, values, count, complete, context):
        self.values = values
        self.count = count
        self.mask = (1 << count) - 1
        self.complete = complete
        self.address_leaves, self.handshake_leaves, self.handshake_ports, args = context
        self.address = args.address
        self.word_shift = args.word_shift
        self.words = {}

    @classmethod
    def sampled(cls, leaves, swept, sweeps, random_count, seed, *context):
        """Sweeps of the swept leaves with the others random, then random vectors."""
        sweep_count = sweeps << len(swept)
        count = sweep_count + random_count
        generator = random.Random(seed)
        values = {leaf: generator.getrandbits(count) for leaf in leaves}
        low = (1 << sweep_count) - 1
        for position, leaf in enumerate(swept):
            values[leaf] = (values[leaf] & ~low) | cls.pattern(position, sweep_count)
        return cls(values, count, False, context)

    @classmethod
    def exhaustive(cls, leaves, *context):
        count = 1 << len(leaves)
        values = {leaf: cls.pattern(position, count) for position, leaf in enumerate(leaves)}
        return cls(values, count, True, context)

    @staticmethod
    def pattern(position, count):
        """Bit v of the result is bit 'position' of v, for v below count (a multiple of the period)."""
        length = 2 << position
        result = ((1 << (length >> 1)) - 1) << (length >> 1)
        while length < count:
            result |= result << length
            length <<= 1
        return result & ((1 << count) - 1)

    def points(self):
        """Vectors of each address value and handshake value."""
        address_masks = [self.mask]
        for leaf in self.address_leaves:
            value = self.values[leaf]
            address_masks = [m & (self.mask ^ value) for m in address_masks] + [m & value for m in address_masks]
        handshake_masks = [((), self.mask)]
        for leaf in self.handshake_leaves:
            value = self.values[leaf]
            handshake_masks = [(h + (0,), m & (self.mask ^ value)) for h, m in handshake_masks] + \
                              [(h + (1,), m & value) for h, m in handshake_masks]
        return address_masks, handshake_masks

    def bit(self, leaf, vector):
        return (self.values[leaf] >> vector) & 1

    def address_at(self, vector):
        return sum(self.bit(leaf, vector) << i for i, leaf in enumerate(self.address_leaves))

    def handshake_at(self, vector):
        return {port: self.bit(leaf, vector) for port, leaf in zip(self.handshake_ports, self.handshake_leaves)}

    def decode(self, word):
        """Vectors with the handshake and the word address."""
        if word not in self.words:
            vector = self.mask
            for leaf in self.handshake_leaves:
                vector &= self.values[leaf]
            for i, leaf in enumerate(self.address_leaves[self.word_shift:]):
                vector &= self.values[leaf] if (word >> i) & 1 else self.mask ^ self.values[leaf]
            self.words[word] = vector
        return self.words[word]

    def describe(self, vector, new_value, old_value, register=None):
        handshake = " ".join(f"{p}={v}" for p, v in self.handshake_at(vector).items())
        text = (f"{self.address}=0x{self.address_at(vector):02x} {handshake} new {(new_value >> vector) & 1} "
                f"old {(old_value >> vector) & 1}")
        if register in self.values:
            text += f" held {self.bit(register, vector)}"
        return text + f" (vector {vector})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the frozen release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--json", required=True)
    parser.add_argument("--registers", action="append",
                        help="instance name pattern, '*' for any text (default u_axil_regs.s_axil_rdata[*])")
    parser.add_argument("--liberty", action="append", help="Liberty file (default the kit's slow standard cells)")
    parser.add_argument("--address", default="s_axil_araddr", help="address port, swept over all its values")
    parser.add_argument("--word-shift", type=int, default=2, help="byte address bits below the word address")
    parser.add_argument("--handshake", default="s_axil_arvalid,s_axil_arready")
    parser.add_argument("--value", help="expected read value at the new word address, such as 0x104")
    parser.add_argument("--sweeps", type=int, default=8)
    parser.add_argument("--random", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=104)
    parser.add_argument("--exhaustive", type=int, default=20,
                        help="largest number of leaves that a register's cones are evaluated over exhaustively")
    args = parser.parse_args()
    started = time.time()

    # A failed run leaves no result, so the patch never takes a stale one
    if os.path.exists(args.json):
        os.remove(args.json)
    patterns = args.registers or ["u_axil_regs.s_axil_rdata[*]"]
    handshake_ports = [p for p in args.handshake.split(",") if p]

    # cell functions
    cells = {}
    libraries = args.liberty or [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), STANDARD_LIBERTY)]
    for path in libraries:
        read_liberty(path, cells)

    # netlists
    netlists = {}
    for label, path in (("old", args.old), ("new", args.new)):
        netlists[label] = Netlist(path)
        for cell_name, _ in netlists[label].instances.values():
            if cell_name not in cells:
                macro = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), MACRO_LIBERTY.format(cell=cell_name))
                if os.path.isfile(macro):
                    read_liberty(macro, cells)
    designs = {label: Design(netlists[label], cells, f"{label} netlist") for label in netlists}
    old, new = designs["old"], designs["new"]
    parsed = time.time()

    # registers of the patterns
    selected = sorted({key for design in designs.values() for key in design.registers
                       if any(pattern_match(p, key) for p in patterns)},
                      key=lambda key: (re.sub(r"\[\d+\]$", "", key), bit_index(key) or 0))
    if not selected:
        fail(f"no register matches {', '.join(patterns)}")
    for key in selected:
        for design in designs.values():
            if key not in design.registers:
                fail(f"{key}: missing in the {design.label}")

    # leaves of every cone
    address_bits = netlists["new"].bits_of(args.address)[::-1]
    if netlists["new"].ports.get(args.address) != "input" or netlists["old"].ports.get(args.address) != "input":
        fail(f"address {args.address} is not an input port of both netlists")
    if len(address_bits) > 12:
        fail(f"address {args.address} has {len(address_bits)} bits, too many to sweep")
    address_leaves = [("port", bit) for bit in address_bits]
    handshake_leaves = [handshake_leaf(designs.values(), port) for port in handshake_ports]
    swept = address_leaves + handshake_leaves
    leaves = set(swept)
    register_leaves = {}
    cone_sizes = {}
    for key in selected:
        cone_sizes[key] = {}
        register_leaves[key] = set()
        for label, design in designs.items():
            instance = design.registers[key]
            for attribute in ("next_state", "clear", "preset"):
                _, order, cone_leaves = design.cone(instance, register_pins(design, instance, attribute))
                if attribute == "next_state":
                    if not cone_leaves:
                        fail(f"{key}: empty next-state cone in the {design.label}")
                    cone_sizes[key][label] = len(order)
                register_leaves[key] |= cone_leaves
        leaves |= register_leaves[key]

    # sampled vectors for every register, exhaustive ones where its cones are small
    context = (address_leaves, handshake_leaves, handshake_ports, args)
    sampled = Vectors.sampled(sorted(leaves), swept, args.sweeps, args.random, args.seed, *context)

    # comparison
    results = []
    failures = []
    exact = 0
    for key in selected:
        result = {"register": key, "old_instance": old.registers[key], "new_instance": new.registers[key],
                  "cone_gates": cone_sizes[key]}
        others = sorted(register_leaves[key] - set(swept))
        if len(swept) + len(others) <= args.exhaustive:
            vectors = Vectors.exhaustive(swept + others, *context)
            exact += 1
        else:
            vectors = sampled
        result["exhaustive"] = vectors.complete
        leaf_values, mask = vectors.values, vectors.mask
        held = ("register", key)

        def describe(vector, new_value, old_value):
            return vectors.describe(vector, new_value, old_value, held)

        for attribute in ("clear", "preset"):
            old_value = register_function(old, old.registers[key], attribute, leaf_values, mask)
            new_value = register_function(new, new.registers[key], attribute, leaf_values, mask)
            if old_value != new_value:
                old_value, new_value = old_value or 0, new_value or 0
                vector = first_bit(old_value ^ new_value)
                failures.append(f"{key}: {attribute} differs, first at {describe(vector, new_value, old_value)}")
        old_value = register_function(old, old.registers[key], "next_state", leaf_values, mask)
        new_value = register_function(new, new.registers[key], "next_state", leaf_values, mask)
        difference = old_value ^ new_value
        result["changed"] = difference != 0
        if difference:
            address_masks, handshake_masks = vectors.points()
            addresses = {a for a, m in enumerate(address_masks) if m & difference}
            handshakes = {h for h, m in handshake_masks if m & difference}
            pairs = {(1, 0)} if difference & new_value else set()
            if difference & old_value:
                pairs.add((0, 1))
            words = sorted({a >> args.word_shift for a in addresses})
            result["addresses"] = ranges_text(addresses, "0x{:02x}")
            result["handshake"] = [dict(zip(handshake_ports, h)) for h in sorted(handshakes)]
            result["values"] = [{"new": n, "old": o} for n, o in sorted(pairs)]
            result["first_difference"] = describe(first_bit(difference), new_value, old_value)
            if len(words) != 1:
                result["or_form"] = False
                failures.append(f"{key}: changes at word addresses {ranges_text(words, '{}')}, "
                                f"first at {result['first_difference']}")
            else:
                word = words[0]
                term = vectors.decode(word)
                outside = difference & ~term
                wrong = new_value ^ (old_value | term)
                result["word_address"] = word
                result["or_form"] = wrong == 0
                result["new_one_at_every_decode_point"] = (term & ~new_value) == 0
                if outside:
                    failures.append(f"{key}: changes outside the decode of word {word} with the handshake, "
                                    f"first at {describe(first_bit(outside), new_value, old_value)}")
                elif wrong:
                    failures.append(f"{key}: new is not old OR the decode of word {word} with the handshake, "
                                    f"first at {describe(first_bit(wrong), new_value, old_value)}")
        results.append(result)
    compared = time.time()

    # change form
    changed = [r for r in results if r["changed"]]
    words = sorted({r["word_address"] for r in changed if "word_address" in r})
    if not changed:
        failures.append(f"no register of {', '.join(patterns)} changed")
    elif len(words) > 1:
        first = [r for r in changed if r.get("word_address") == words[1]][0]
        failures.append(f"{first['register']}: changes at word {words[1]}, other registers at word {words[0]}")
    bits = [bit_index(r["register"]) for r in changed if bit_index(r["register"]) is not None]
    if args.value is not None and not failures:
        expected = [i for i in range(64) if (int(args.value, 0) >> i) & 1]
        if sorted(bits) != expected:
            failures.append(f"changed bits {bits}, the value {args.value} has bits {expected}")

    # report
    print(f"eco cones: old {args.old} ({len(netlists['old'].instances)} instances), "
          f"new {args.new} ({len(netlists['new'].instances)} instances)")
    print(f"eco cones: {len(selected)} registers of {', '.join(patterns)}, {exact} of them over every value of "
          f"their leaves, the others over {sampled.count} vectors ({args.sweeps} sweeps of {args.address} with "
          f"{', '.join(handshake_ports)}, {args.random} random)")
    for result in results:
        if not result["changed"]:
            continue
        sizes = f"{result['cone_gates']['old']}/{result['cone_gates']['new']} gates"
        values = ", ".join(f"new {v['new']} old {v['old']}" for v in result["values"])
        handshake = "; ".join(" ".join(f"{p}={v}" for p, v in h.items()) for h in result["handshake"])
        form = f"OR form, word {result['word_address']}" if result.get("or_form") else "not OR form"
        method = "every value" if result["exhaustive"] else "sampled"
        print(f"  {result['register']:32s} changed at {args.address} {result['addresses']}, {handshake}, "
              f"{values}; {form} ({sizes}, {method})")
    unchanged = [r["register"] for r in results if not r["changed"]]
    print(f"  {len(unchanged)} unchanged")
    print(f"eco cones: read {parsed - started:.1f} s, compared {compared - parsed:.1f} s")
    if failures:
        for line in failures:
            print(f"FAIL eco cones: {line}")
        return 1

    word = words[0]
    handshake_json = []
    for port, leaf in zip(handshake_ports, handshake_leaves):
        entry = {"port": port}
        if leaf[0] == "register":
            entry["register"] = old.registers[leaf[1]]
            driver = old.driver.get(port)
            if driver and driver[0] == "cell" and driver[1] == entry["register"]:
                entry["pin"] = driver[2]
        handshake_json.append(entry)
    report = {
        "old": os.path.abspath(args.old),
        "new": os.path.abspath(args.new),
        "patterns": patterns,
        "address": args.address,
        "decoded_bits": [len(address_bits) - 1, args.word_shift],
        "word_address": word,
        "byte_offset": f"0x{word << args.word_shift:02x}",
        "handshake": handshake_json,
        "form": f"new = old | ({' & '.join(handshake_ports)} & "
                f"{args.address}[{len(address_bits) - 1}:{args.word_shift}] == {word})",
        "sampled_vectors": sampled.count,
        "seed": args.seed,
        "bits": bits,
        "changed": [],
        "unchanged": unchanged,
    }
    for result in changed:
        instance = result["old_instance"]
        cell_name, connections = netlists["old"].instances[instance]
        data_pins = register_pins(old, instance, "next_state")
        report["changed"].append({
            "register": result["register"],
            "instance": instance,
            "cell": cell_name,
            "bit": bit_index(result["register"]),
            "data_nets": {pin: connections[pin][0] for pin in data_pins},
            "addresses": result["addresses"],
            "new_one_at_every_decode_point": result["new_one_at_every_decode_point"],
            "or_form": result["or_form"],
            "every_value": result["exhaustive"],
        })
    with open(args.json, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")
    print(f"eco cones: PASS {len(changed)} changed (bits {', '.join(map(str, bits))}), each {report['form']}; "
          f"wrote {args.json} in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL eco cones: {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL eco cones: {type(error).__name__}: {error}")
        sys.exit(1)
