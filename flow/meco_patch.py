#!/usr/bin/env python3
"""Register-by-register comparison of two flat netlists by random simulation, and the patch
that turns the ECO revision's netlist into the new synthesis on spare gates."""
import argparse
import fnmatch
import gzip
import itertools
import json
import os
import random
import re
import subprocess
import sys

WIDTH = 4096
SEED = 1

LIBRARY_GROUPS = ("AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib",
                  "SIMPLE_{vt}_SS_nldm_211120.lib.gz")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# spare gate families and the generic gates of yosys abc -g that they implement
FAMILIES = {"$_NOT_": "INV", "$_BUF_": "BUF", "$_AND_": "AND2", "$_NAND_": "NAND2", "$_OR_": "OR2",
            "$_NOR_": "NOR2", "$_XOR_": "XOR2", "$_AOI4_": "AOI22", "$_OAI4_": "OAI22"}
GENERIC_PINS = {"$_NOT_": ["A"], "$_BUF_": ["A"], "$_AOI4_": ["A", "B", "C", "D"],
                "$_OAI4_": ["A", "B", "C", "D"]}
GATE_SETS = ["NAND,NOR", "AND,NAND,NOR", "OR,NAND,NOR", "AND,NAND,OR,NOR", "AND,NAND,OR,NOR,XOR,AOI4,OAI4"]


def fail(message):
    sys.exit(f"meco_patch: {message}")


# liberty

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.buses = {}
        self.state = None
        self.next_state = None
        self.gating = False
        self.latch = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        stack = []
        cell = None
        with opener(path, "rt") as lib:
            for line in lib:
                group = GROUP.match(line)
                opened = line.count("{")
                closed = line.count("}")
                if group:
                    kind = group.group(1)
                    name = group.group(2).strip().strip('"')
                    parent = stack[-1][0] if stack else None
                    stack.append((kind, name))
                    opened -= 1
                    if kind == "cell":
                        cell = LibCell(name)
                        cells[name] = cell
                    elif kind == "ff" and parent == "cell":
                        cell.state = [variable.strip() for variable in name.split(",")]
                    elif kind == "latch" and parent == "cell":
                        cell.latch = True
                    elif kind == "type":
                        types[name] = {}
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        kind, name = stack[-1]
                        parent = stack[-2][0] if len(stack) > 1 else None
                        if kind in ("pin", "bus") and parent == "cell":
                            if key == "direction":
                                cell.directions[name] = value
                            elif key == "function":
                                cell.functions[name] = value
                            elif key == "clock" and value == "true":
                                cell.clocks.add(name)
                            elif key == "bus_type":
                                cell.buses[name] = types[value]
                        elif kind == "ff" and parent == "cell" and key == "next_state":
                            cell.next_state = value
                        elif kind == "cell" and key == "clock_gating_integrated_cell":
                            cell.gating = True
                        elif kind == "type" and key in ("bit_from", "bit_to"):
                            types[name][key] = int(value)
                for _ in range(opened):
                    stack.append(("", ""))
                for _ in range(closed):
                    if not stack:
                        fail(f"{path}: unbalanced braces")
                    if stack.pop()[0] == "cell":
                        cell = None
        if stack:
            fail(f"{path}: unbalanced braces at the end")
    for cell in cells.values():
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        cell.combinational = bool(outputs) and all(pin in cell.functions for pin in outputs) and not cell.state
    return cells


def library_paths():
    platform = os.environ["PLATFORM_DIR"]
    paths = []
    for vt in os.environ.get("PNR_VTS", "L SL").split():
        for group in LIBRARY_GROUPS:
            paths.append(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=VT_NAMES[vt])))
    paths.append(os.path.join(platform, "lib", "NLDM", "fakeram_256x64.lib"))
    return paths


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def function_code(text, names):
    """Python expression of a Liberty function, with each pin replaced by its place in names."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"unread function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def operand_starts(token):
        return token is not None and (token in ("(", "!", "0", "1") or token[0].isalpha() or token[0] == "_")

    def parse_or():
        code = parse_and()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {parse_and()})"
        return code

    def parse_and():
        code = parse_xor()
        while peek() in ("*", "&") or operand_starts(peek()):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {parse_xor()})"
        return code

    def parse_xor():
        code = parse_unary()
        while peek() == "^":
            take()
            code = f"({code} ^ {parse_unary()})"
        return code

    def parse_unary():
        if peek() == "!":
            take()
            return f"(~{parse_unary()})"
        code = parse_primary()
        while peek() == "'":
            take()
            code = f"(~{code})"
        return code

    def parse_primary():
        token = take()
        if token == "(":
            code = parse_or()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
            return code
        if token == "1":
            return "-1"
        if token == "0":
            return "0"
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            fail(f"unread function {text!r}")
        if token not in names:
            names.append(token)
        return f"v{names.index(token)}"

    code = parse_or()
    if peek() is not None:
        fail(f"unread function {text!r}")
    return code


def compile_function(text):
    names = []
    code = function_code(text, names)
    arguments = ", ".join(f"v{i}" for i in range(len(names)))
    return eval(f"lambda {arguments}: {code}"), names, code


# verilog

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.nets = {"1'b0": 0, "1'b1": 1}
        self.names = ["1'b0", "1'b1"]
        self.instances = []
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.vectors = {}
        self.read(path)

    def net(self, key):
        if key not in self.nets:
            self.nets[key] = len(self.names)
            self.names.append(key)
        return self.nets[key]

    def read(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            if match.group(1) is not None:
                tokens.append(("id", match.group(1), True))
            elif match.group(2) is not None:
                tokens.append(("id", match.group(2), False))
            elif match.group(3) is not None:
                tokens.append(("num", match.group(3), False))
            else:
                tokens.append(("sym", match.group(4), False))
        self.tokens = tokens
        self.position = 0
        directions = {}
        modules = 0
        while self.position < len(tokens):
            kind, word, escaped = self.take()
            if kind == "id" and word == "module" and not escaped:
                modules += 1
                if modules > 1:
                    fail(f"{path}: more than one module")
                self.skip_to(";")
            elif kind == "id" and word == "endmodule" and not escaped:
                continue
            elif kind == "id" and word in ("input", "output", "inout", "wire") and not escaped:
                bits = None
                if self.peek()[1] == "[":
                    self.take()
                    msb = int(self.take()[1])
                    self.expect(":")
                    lsb = int(self.take()[1])
                    self.expect("]")
                    bits = (msb, lsb)
                while True:
                    _, name, _ = self.take()
                    if bits is not None:
                        self.vectors[name] = bits
                    if word != "wire":
                        directions[name] = word
                    separator = self.take()[1]
                    if separator == ";":
                        break
                    if separator != ",":
                        fail(f"{path}: unread declaration of {name}")
            elif kind == "id" and word == "assign" and not escaped:
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            elif kind == "id":
                self.instance(word)
            else:
                fail(f"{path}: unread token {word!r} near token {self.position}")
        for name, direction in directions.items():
            if direction == "inout":
                fail(f"{path}: inout port {name}")
            for key in self.bits(name, False):
                (self.inputs if direction == "input" else self.outputs).append((key, self.net(key)))
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "", False)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, symbol):
        token = self.take()
        if token[1] != symbol:
            fail(f"{self.path}: expected {symbol!r}, read {token[1]!r}")

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            if self.position > len(self.tokens):
                fail(f"{self.path}: no {symbol!r}")

    def bits(self, name, escaped):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return ["\\" + name if escaped else name]

    def expression(self):
        kind, word, escaped = self.take()
        if word == "{":
            if self.peek()[0] == "num" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.expect("}")
                return inner * count
            parts = self.expression()
            while self.peek()[1] == ",":
                self.take()
                parts = parts + self.expression()
            self.expect("}")
            return parts
        if kind == "num":
            match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])(.+)", word)
            if not match:
                fail(f"{self.path}: unsized constant {word}")
            width = int(match.group(1))
            digits = match.group(3).replace("_", "").lower()
            base = match.group(2).lower()
            if any(digit in "xz?" for digit in digits):
                value = 0
            else:
                value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if kind != "id":
            fail(f"{self.path}: unread expression at {word!r}")
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        return self.bits(word, escaped)

    def instance(self, cell_type):
        if self.peek()[1] == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                symbol = self.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        _, name, _ = self.take()
        self.expect("(")
        connections = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.expect(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances.append((name, cell_type, connections))


def db_net(key):
    """OpenROAD's name of a net: an escaped name keeps its brackets escaped, a bus bit doesn't."""
    if key.startswith("\\"):
        return db_instance(key[1:])
    return key


def db_instance(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# simulation model

class Model:
    def __init__(self, netlist, library, inserted=()):
        self.netlist = netlist
        self.drivers = {}
        self.gates = []
        self.registers = {}
        self.points = {}
        self.sources = []
        self.readers = {}
        self.masters = {}
        self.outputs_of = {}

        def drive(index, what):
            if index <= 1:
                fail(f"{netlist.path}: {what} drives a constant")
            if index in self.drivers:
                fail(f"{netlist.path}: net {netlist.names[index]} has two drivers")
            self.drivers[index] = what

        for key, index in netlist.inputs:
            drive(index, ("port", key))
            self.sources.append((index, "port " + key))
        for left, right in netlist.assigns:
            output = netlist.net(left)
            gate = len(self.gates)
            self.gates.append((output, lambda value: value, [netlist.net(right)], ("assign", left), "v0", ["A"]))
            drive(output, ("gate", gate))
        for name, cell_type, connections in netlist.instances:
            cell = library.get(cell_type)
            if cell is None:
                fail(f"{netlist.path}: no Liberty cell {cell_type} for {name}")
            self.masters[name] = cell_type
            pins = {}
            for pin, bits in connections.items():
                if pin in cell.buses:
                    bus = cell.buses[pin]
                    high, low = bus["bit_from"], bus["bit_to"]
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                    if len(bits) != len(names):
                        fail(f"{netlist.path}: {name}/{pin} has {len(bits)} bits, not {len(names)}")
                    for pin_bit, key in zip(names, bits):
                        pins[pin_bit] = (netlist.net(key), pin)
                elif pin in cell.directions:
                    if len(bits) > 1:
                        fail(f"{netlist.path}: {name}/{pin} has {len(bits)} bits")
                    if bits:
                        pins[pin] = (netlist.net(bits[0]), pin)
                else:
                    fail(f"{netlist.path}: {cell_type} has no pin {pin}")
            inputs = {pin: index for pin, (index, base) in pins.items() if cell.directions[base] == "input"}
            outputs = {pin: index for pin, (index, base) in pins.items() if cell.directions[base] == "output"}
            for pin, index in inputs.items():
                self.readers.setdefault(index, []).append((name, pin))
            if cell.latch:
                fail(f"{netlist.path}: latch {name} ({cell_type})")
            if cell.state:
                self.add_register(name, cell, inputs, outputs, drive)
            elif cell.gating:
                for pin, index in inputs.items():
                    if pin not in cell.clocks and pin != "CLK":
                        self.points[f"pin {name}/{pin}"] = index
                for pin, index in outputs.items():
                    drive(index, ("source", name))
                    self.sources.append((index, f"pin {name}/{pin}"))
            elif cell.combinational:
                for pin, index in outputs.items():
                    function, names, code = compile_function(cell.functions[pin])
                    missing = [input_pin for input_pin in names if input_pin not in inputs]
                    if missing:
                        fail(f"{netlist.path}: {name}/{missing[0]} is unconnected")
                    gate = len(self.gates)
                    self.gates.append((index, function, [inputs[input_pin] for input_pin in names], (name, pin), code, names))
                    self.outputs_of.setdefault(name, []).append(index)
                    drive(index, ("gate", gate))
            elif outputs or inputs:
                for pin, index in inputs.items():
                    if pin.split("[")[0] not in cell.clocks:
                        self.points[f"pin {name}/{pin}"] = index
                for pin, index in outputs.items():
                    drive(index, ("source", name))
                    self.sources.append((index, f"pin {name}/{pin}"))
        for key, index in netlist.outputs:
            if not any(fnmatch.fnmatchcase(key.split("[")[0], pattern) for pattern in inserted):
                self.points["port " + key] = index
        self.size = len(netlist.names)
        self.order()

    def add_register(self, name, cell, inputs, outputs, drive):
        variable, inverse = cell.state
        inverted = None
        functions = {}
        for pin, index in outputs.items():
            text = cell.functions.get(pin, "").strip()
            if text == variable:
                pin_inverted = pin.startswith("QN")
            elif text == inverse:
                pin_inverted = not pin.startswith("QN")
            else:
                fail(f"{cell.name}/{pin}: output function {text!r} is not the register's state")
            if inverted is not None and inverted != pin_inverted:
                fail(f"{cell.name}: outputs disagree on the state's polarity")
            inverted = pin_inverted
            functions[pin] = text == variable
            drive(index, ("register", name))
        next_state, names, code = compile_function(cell.next_state)
        clocks = set(cell.clocks) | {"CLK"}
        missing = [pin for pin in names if pin not in inputs]
        if missing:
            fail(f"{name}/{missing[0]} is unconnected")
        self.registers[name] = {"cell": cell.name, "inverted": bool(inverted), "next": next_state,
                                "pins": names, "inputs": [inputs[pin] for pin in names],
                                "outputs": {pin: (index, functions[pin]) for pin, index in outputs.items()},
                                "data": {pin: index for pin, index in inputs.items() if pin not in clocks}}

    def order(self):
        waiting = {}
        pending = []
        for gate, (output, function, inputs, origin, code, pins) in enumerate(self.gates):
            count = 0
            for index in set(inputs):
                driver = self.drivers.get(index)
                if driver is not None and driver[0] == "gate":
                    waiting.setdefault(driver[1], []).append(gate)
                    count += 1
            pending.append(count)
        ready = [gate for gate, count in enumerate(pending) if count == 0]
        sequence = []
        while ready:
            gate = ready.pop()
            sequence.append(gate)
            for reader in waiting.get(gate, []):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
        if len(sequence) != len(self.gates):
            loop = [self.gates[gate][3] for gate, count in enumerate(pending) if count > 0][:3]
            fail(f"{self.netlist.path}: combinational loop through {loop}")
        self.sequence = sequence
        read = set(self.readers) | set(self.points.values())
        for gate in self.gates:
            read.update(gate[2])
        self.undriven = sorted(index for index in read if index > 1 and index not in self.drivers)

    def simulate(self, stimulus, forced=None, overrides=None):
        """Values of every net. forced holds register states or port values by source key,
        overrides holds net values that replace the simulated ones."""
        forced = forced or {}
        overrides = overrides or {}
        mask = stimulus.mask
        values = [0] * self.size
        values[1] = mask
        for index, key in self.sources:
            values[index] = forced[key] if key in forced else stimulus.word(key)
        for name, register in self.registers.items():
            key = "reg " + name
            state = forced[key] if key in forced else stimulus.word(key)
            for pin, (index, direct) in register["outputs"].items():
                value = state ^ mask if register["inverted"] else state
                values[index] = value if direct else value ^ mask
        for index, value in overrides.items():
            values[index] = value
        gates = self.gates
        for gate in self.sequence:
            output, function, inputs, origin, code, pins = gates[gate]
            if output in overrides:
                continue
            values[output] = function(*[values[index] for index in inputs]) & mask
        return values

    def next_state(self, name, values, mask, replace=None):
        register = self.registers[name]
        arguments = [values[index] for index in register["inputs"]]
        if replace:
            for position, pin in enumerate(register["pins"]):
                if pin in replace:
                    arguments[position] = replace[pin]
        value = register["next"](*arguments) & mask
        return value ^ mask if register["inverted"] else value

    def point_values(self, values, mask):
        result = {"reg " + name: self.next_state(name, values, mask) for name in self.registers}
        for key, index in self.points.items():
            result[key] = values[index]
        return result

    def fanin(self, indices):
        """Nets in the combinational fan-in of the given nets, themselves included."""
        seen = set()
        stack = list(indices)
        while stack:
            index = stack.pop()
            if index in seen:
                continue
            seen.add(index)
            driver = self.drivers.get(index)
            if driver is not None and driver[0] == "gate":
                stack.extend(self.gates[driver[1]][2])
        return seen


class Stimulus:
    def __init__(self, width=WIDTH, seed=SEED, forced=None):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.words = {}
        self.forced = forced or {}

    def word(self, key):
        if key in self.forced:
            return self.forced[key]
        if key not in self.words:
            self.words[key] = random.Random(f"{self.seed} {key}").getrandbits(self.width)
        return self.words[key]


def functional_stimulus():
    # scan shift is off, as the equivalence check of sign-off holds it
    return Stimulus(forced={"port scan_en": 0})


def differences(old_points, new_points, mask):
    result = {}
    for key in sorted(set(old_points) & set(new_points)):
        diff = old_points[key] ^ new_points[key]
        if diff:
            result[key] = bin(diff).count("1")
    return result


def sensitive_pins(model, name, values, mask):
    """Data pins of a register whose change changes its next state under the simulated values."""
    register = model.registers[name]
    base = model.next_state(name, values, mask)
    pins = []
    for pin in register["pins"]:
        index = register["data"].get(pin)
        if index is None:
            continue
        flipped = model.next_state(name, values, mask, {pin: values[index] ^ mask})
        if flipped != base:
            pins.append(pin)
    return pins


def observed_nets(model, points, values, mask):
    """Nets that the compared points read through logic, and the register pins that they read."""
    seeds = []
    register_pins = set()
    for key in points:
        if key.startswith("reg "):
            name = key[4:]
            for pin in sensitive_pins(model, name, values, mask):
                seeds.append(model.registers[name]["data"][pin])
                register_pins.add((name, pin))
        else:
            seeds.append(model.points[key])
    return model.fanin(seeds), register_pins


def compare(old, new, report):
    stimulus = functional_stimulus()
    mask = stimulus.mask
    old_values = old.simulate(stimulus)
    new_values = new.simulate(stimulus)
    old_points = old.point_values(old_values, mask)
    new_points = new.point_values(new_values, mask)
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    diff = differences(old_points, new_points, mask)
    common = sorted(set(old_points) & set(new_points))
    report(f"compare points: {len(common)} in both, {len(only_old)} only in {old.netlist.path}, "
           f"{len(only_new)} only in {new.netlist.path}, patterns {stimulus.width}")
    report(f"nets read but not driven: {len(old.undriven)} in {old.netlist.path}, "
           f"{len(new.undriven)} in {new.netlist.path}")
    return stimulus, old_values, new_values, old_points, new_points, only_old, only_new, diff


def constant_registers(model, names, stimulus):
    """Registers among names whose next state is a constant once the registers found so far
    hold theirs, as register states for simulate."""
    mask = stimulus.mask
    forced = {}
    while True:
        values = model.simulate(stimulus, forced)
        found = False
        for name in names:
            key = "reg " + name
            if key in forced:
                continue
            value = model.next_state(name, values, mask)
            if value in (0, mask):
                forced[key] = value
                found = True
        if not found:
            return forced


def dropped_readers(old, dropped, observed, register_pins):
    """Pins that read a dropped register's outputs and that compared logic still sees."""
    cuts = []
    for name in dropped:
        register = old.registers[name]
        for pin, (index, direct) in sorted(register["outputs"].items()):
            for reader, reader_pin in sorted(old.readers.get(index, [])):
                if reader in old.registers:
                    if (reader, reader_pin) in register_pins:
                        cuts.append((name, pin, index, reader, reader_pin))
                    continue
                outputs = old.outputs_of.get(reader, [])
                if any(output in observed for output in outputs) or f"pin {reader}/{reader_pin}" in old.points:
                    cuts.append((name, pin, index, reader, reader_pin))
            for key, port_index in old.netlist.outputs:
                if port_index == index:
                    fail(f"dropped register {name} drives output port {key}")
    return cuts


def point_readers(model, register_pins):
    """Compared points by the net that they read."""
    result = {}
    for key, index in model.points.items():
        result.setdefault(index, []).append(key)
    for name, pin in register_pins:
        result.setdefault(model.registers[name]["data"][pin], []).append("reg " + name)
    return result


def fanout_points(model, index, readers):
    """Compared points that a net reaches through logic."""
    points = set()
    seen = set()
    stack = [index]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        points.update(readers.get(net, []))
        for reader, pin in model.readers.get(net, []):
            stack.extend(model.outputs_of.get(reader, []))
    return points


def cone_value(model, gates, root, values, mask, forced_pins=None, fixed=None):
    """Value of net root with some input pins of one gate or some leaves forced, the gates being
    root's cone in order. forced_pins is (gate, {input position: value})."""
    local = dict(fixed or {})
    forced_gate, forced = forced_pins or (None, {})
    for gate in gates:
        output, function, inputs, origin, code, pins = model.gates[gate]
        arguments = [local.get(index, values[index]) for index in inputs]
        if gate == forced_gate:
            for position, value in forced.items():
                arguments[position] = value
        local[output] = function(*arguments) & mask
    return local.get(root, values[root])


# the new function of a changed register

def cone_netlist(model, root):
    """Gates of the combinational cone of net root in topological order, and its leaves."""
    cone = model.fanin([root])
    gates = []
    leaves = []
    for index in sorted(cone):
        driver = model.drivers.get(index)
        if driver is not None and driver[0] == "gate":
            gates.append(driver[1])
        elif index > 1:
            leaves.append(index)
    position = {gate: number for number, gate in enumerate(model.sequence)}
    gates.sort(key=lambda gate: position[gate])
    return gates, leaves


def leaf_source(model, index):
    """How a leaf net is made: (register name, pin), ('port', key) or ('pin', key)."""
    driver = model.drivers.get(index)
    if driver is None:
        fail(f"leaf net {model.netlist.names[index]} has no driver")
    if driver[0] == "register":
        for pin, (output, direct) in model.registers[driver[1]]["outputs"].items():
            if output == index:
                return ("register", driver[1], pin)
    if driver[0] == "port":
        return ("port", driver[1], None)
    for net, key in model.sources:
        if net == index:
            return ("pin", key, None)
    fail(f"leaf net {model.netlist.names[index]} has no source")


def equivalent_nets(model, index):
    """The net and every net that buffers and inverters copy it to, each with its polarity."""
    result = [(index, False)]
    seen = {index}
    position = 0
    while position < len(result):
        net, inverted = result[position]
        position += 1
        for reader, pin in model.readers.get(net, []):
            for output in model.outputs_of.get(reader, []):
                gate = model.gates[model.drivers[output][1]]
                if output in seen or len(gate[2]) != 1 or gate[4] not in ("v0", "(~v0)"):
                    continue
                seen.add(output)
                result.append((output, inverted != (gate[4] == "(~v0)")))
    return result


def cone_depths(model, root):
    """Gates between each net of a cone and its root."""
    depths = {root: 0}
    layer = [root]
    while layer:
        following = []
        for net in layer:
            driver = model.drivers.get(net)
            if driver is None or driver[0] != "gate":
                continue
            for index in model.gates[driver[1]][2]:
                if index not in depths:
                    depths[index] = depths[net] + 1
                    following.append(index)
        layer = following
    return depths


def map_function(new, gates, leaves, root, invert, gate_set, work_dir, fixed, inverted_leaves):
    """Gates of the spare families for the cone, by yosys abc on the given generic gate set.
    An inverted leaf's input carries the complement of the leaf."""
    names = {index: f"(~l{number})" if number in inverted_leaves else f"l{number}"
             for number, index in enumerate(leaves)}
    for index, value in fixed.items():
        names[index] = "1'b1" if value else "1'b0"
    lines = ["module cone(" + ", ".join([f"l{number}" for number in range(len(leaves))] + ["y"]) + ");"]
    for number in range(len(leaves)):
        lines.append(f"  input l{number};")
    lines.append("  output y;")
    for gate in gates:
        output = new.gates[gate][0]
        names[output] = f"n{output}"
        lines.append(f"  wire n{output};")
    for gate in gates:
        output, function, inputs, origin, code, pins = new.gates[gate]
        code = code.replace("-1", "1'b1")
        for position, index in enumerate(inputs):
            code = re.sub(rf"\bv{position}\b", names[index] if index > 1 else f"1'b{index}", code)
        lines.append(f"  assign n{output} = {code};")
    top = names[root] if root > 1 else ("1'b1" if root else "1'b0")
    lines.append(f"  assign y = {'~' if invert else ''}{top};")
    lines.append("endmodule")
    verilog = os.path.join(work_dir, "cone.v")
    mapped = os.path.join(work_dir, "cone.json")
    with open(verilog, "w") as file:
        file.write("\n".join(lines) + "\n")
    script = f"read_verilog {verilog}; synth -top cone -flatten -noabc; abc -g {gate_set}; opt_clean -purge; write_json {mapped}"
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"yosys failed on the cone:\n{run.stderr[-2000:]}")
    with open(mapped) as file:
        module = json.load(file)["modules"]["cone"]
    bit_names = {}
    for port, info in module["ports"].items():
        bit_names[info["bits"][0]] = port
    result = []
    produced = {}
    cells = list(module["cells"].values())
    for cell in cells:
        produced[cell["connections"]["Y"][0]] = cell
    done = {}

    def reference(bit):
        if bit in ("0", "1"):
            return f"const:{bit}"
        if bit in bit_names and bit_names[bit] != "y":
            return "leaf:" + bit_names[bit][1:]
        if bit in produced:
            return emit(produced[bit])
        fail(f"mapped cone has an undriven bit {bit}")

    def emit(cell):
        bit = cell["connections"]["Y"][0]
        if bit in done:
            return done[bit]
        family = FAMILIES.get(cell["type"])
        if family is None:
            fail(f"yosys abc gave {cell['type']}")
        generic = GENERIC_PINS.get(cell["type"], ["A", "B"])
        inputs = [reference(cell["connections"][pin][0]) for pin in generic]
        name = f"gate:{len(result)}"
        result.append((name, family, inputs))
        done[bit] = name
        return name

    output_bit = module["ports"]["y"]["bits"][0]
    output = reference(output_bit)
    return result, output


# patch file

def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:\\\[\]/]+", text) and "{" not in text and "}" not in text:
        return "{" + text + "}"
    fail(f"name {text!r} can't be written to the patch file")


def derive(arguments):
    library = read_liberty(library_paths())
    old = Model(Netlist(arguments.old), library, arguments.inserted)
    new = Model(Netlist(arguments.new), library, arguments.inserted)
    lines = []

    def report(line):
        print(line)
        lines.append(line)

    stimulus, old_values, new_values, old_points, new_points, only_old, only_new, diff = compare(old, new, report)
    mask = stimulus.mask
    added = [key for key in only_new if key.startswith("reg ")]
    if added:
        fail(f"the new synthesis has registers that the ECO revision lacks, first {added[0]}")
    other_new = [key for key in only_new if not key.startswith("reg ")]
    if other_new:
        fail(f"compare points only in the new synthesis, first {other_new[0]}")
    other_old = [key for key in only_old if not key.startswith("reg ")]
    if other_old:
        fail(f"compare points only in the ECO revision, first {other_old[0]}")
    dropped = [key[4:] for key in only_old]
    common = sorted(set(old_points) & set(new_points))
    observed, register_pins = observed_nets(old, common, old_values, mask)
    cuts = dropped_readers(old, dropped, observed, register_pins)
    cut_registers = sorted({cut[0] for cut in cuts})
    report(f"registers only in the ECO revision: {len(dropped)}, read by compared logic: {len(cut_registers)}")
    for name in cut_registers:
        report(f"  {name}")
    report(f"differing points before the cut: {len(diff)}")
    for key, count in diff.items():
        report(f"  {key}: {count} of {stimulus.width} patterns")

    # Dropped registers that compared logic reads, and the dropped registers that their data
    # pins read in functional mode, each take the constant that makes the rest agree.
    dropped_set = set(dropped)
    held = set(cut_registers)
    stack = list(cut_registers)
    while stack:
        name = stack.pop()
        register = old.registers[name]
        pins = sensitive_pins(old, name, old_values, mask)
        for index in old.fanin([register["data"][pin] for pin in pins]):
            driver = old.drivers.get(index)
            if driver and driver[0] == "register" and driver[1] in dropped_set and driver[1] not in held:
                held.add(driver[1])
                stack.append(driver[1])
    held = sorted(held)
    report(f"dropped registers held at a constant: {len(held)}")
    if len(held) > 12:
        fail(f"{len(held)} dropped registers are held, too many to search their constants")
    best = None
    for choice in range(1 << len(held)):
        forced = {"reg " + name: mask if (choice >> bit) & 1 else 0 for bit, name in enumerate(held)}
        values = old.simulate(stimulus, forced)
        points = old.point_values(values, mask)
        remaining = differences(points, new_points, mask)
        unsettled = sum(1 for name in held if old.next_state(name, values, mask) != forced["reg " + name])
        cost = (len(remaining), unsettled)
        if best is None or cost < best[0]:
            best = (cost, forced, remaining, values)
    _, forced, remaining, cut_values = best
    constants = {name[4:]: (1 if value else 0) for name, value in forced.items()}
    report(f"constants of the dropped registers: " +
           (", ".join(f"{name} = {value}" for name, value in sorted(constants.items())) or "none"))

    # The patched RTL keeps these registers, at a constant, and the register-by-register
    # comparisons match them by name. So the cut is at the register: a held register whose next
    # state does not already follow from the other constants gets its data pin tied, and its
    # readers stay as they are.
    ties = []
    for name in held:
        want = forced["reg " + name]
        if old.next_state(name, cut_values, mask) == want:
            report(f"  {name} holds {constants[name]} from the other constants")
            continue
        # scan enables are held in functional mode, so a pin whose value is constant is left out
        pins = [pin for pin in sensitive_pins(old, name, cut_values, mask)
                if cut_values[old.registers[name]["data"][pin]] not in (0, mask)]
        if len(pins) != 1:
            fail(f"{name}: next state reads pins {pins}, not one data pin")
        pin = pins[0]
        value = None
        for level in (0, 1):
            if old.next_state(name, cut_values, mask, {pin: mask if level else 0}) == want:
                value = level
        if value is None:
            fail(f"{name}/{pin}: no constant gives the register {constants[name]}")
        ties.append((name, pin, value, name, pin))
        report(f"  {name}/{pin} ({old.masters[name]}) tied to {value}, so that it holds {constants[name]}")
    report(f"pins tied at the cut: {len(ties)}")

    # the kept registers whose next state still differs
    changed = []
    for key in remaining:
        if not key.startswith("reg "):
            fail(f"{key} differs, and only register next states can be patched")
        changed.append(key[4:])
    report(f"registers whose next state differs after the cut: {len(changed)}")
    readers = point_readers(old, register_pins)
    patches = []
    work_dir = arguments.work
    for name in changed:
        new_pins = sensitive_pins(new, name, new_values, mask)
        old_pins = sensitive_pins(old, name, cut_values, mask)
        if len(new_pins) != 1 or new_pins[0] not in old_pins:
            fail(f"{name}: next state reads pins {new_pins} in the new synthesis and {old_pins} in the ECO revision")
        pin = new_pins[0]
        new_root = new.registers[name]["data"][pin]
        old_root = old.registers[name]["data"][pin]

        # value that the ECO revision's data pin must take, in that cell's polarity
        probe = new_values[new_root]
        new_direct = new.next_state(name, new_values, mask, {pin: probe}) == probe
        old_direct = old.next_state(name, cut_values, mask, {pin: probe}) == probe
        target = probe if new_direct == old_direct else probe ^ mask

        # The cut is the pin, at the register or at a gate inside its old cone, where the new
        # function with the fewest leaves makes the register right. Other inputs of that gate may
        # be tied, so that a reset term of the old gate can stay (an AND3 with the reset on C
        # keeps C and ties B high). The new function is the new cone, inverted or not, with at
        # most one leaf held at a constant where the old gate already covers it. A gate that
        # feeds any other compared point is not a candidate.
        old_gates, _ = cone_netlist(old, old_root)
        cuts = [(None, 0, {})]
        for gate in old_gates:
            output, inputs = old.gates[gate][0], old.gates[gate][2]
            if not fanout_points(old, output, readers) <= {"reg " + name}:
                continue
            for position in range(len(inputs)):
                others = [other for other in range(len(inputs)) if other != position]
                for choice in itertools.product((None, 0, mask), repeat=len(others)):
                    held_pins = {other: value for other, value in zip(others, choice) if value is not None}
                    cuts.append((gate, position, held_pins))
        new_gates, new_leaves = cone_netlist(new, new_root)
        options = [{}] + [{leaf: constant} for leaf in new_leaves for constant in (0, mask)]
        functions = [(fixed, cone_value(new, new_gates, new_root, new_values, mask, fixed=fixed)) for fixed in options]
        best = None
        for cut in cuts:
            gate, position, held_pins = cut
            if gate is None:
                low, high = 0, mask
            else:
                low = cone_value(old, old_gates, old_root, cut_values, mask, (gate, {**held_pins, position: 0}))
                high = cone_value(old, old_gates, old_root, cut_values, mask, (gate, {**held_pins, position: mask}))
            if (low ^ target) & (high ^ target):
                continue
            ones = (high ^ target ^ mask) & (low ^ target)
            zeros = (low ^ target ^ mask) & (high ^ target)
            for fixed, function_value in functions:
                for complement in (0, 1):
                    value = function_value ^ (mask if complement else 0)
                    if value & zeros or (value ^ mask) & ones:
                        continue
                    cost = (len(new_leaves) - len(fixed), len(held_pins), complement, 0 if gate is None else 1)
                    if best is None or cost < best[0]:
                        best = (cost, cut, fixed, complement)
        if best is None:
            fail(f"{name}: no pin of its cone can take the new function")
        cost, (gate, position, cut_ties), fixed, complement = best
        if gate is None:
            instance, cut_pin = name, pin
            old_net = old_root
        else:
            instance = old.gates[gate][3][0]
            cut_pin = old.gates[gate][5][position]
            old_net = old.gates[gate][2][position]
        gates = new_gates
        leaves = [leaf for leaf in new_leaves if leaf not in fixed]
        report(f"  {name}/{pin}: cut at {instance}/{cut_pin} ({old.masters[instance]}), which reads "
               f"{old.netlist.names[old_net]}")
        for other, value in sorted(cut_ties.items()):
            ties.append((instance, old.gates[gate][5][other], 1 if value else 0, name, "cut"))
            report(f"    {instance}/{old.gates[gate][5][other]} tied to {1 if value else 0}")
        held = ", ".join(f"{new.netlist.names[leaf]} = {1 if value else 0}" for leaf, value in fixed.items())
        report(f"    new function: the cone of {new.netlist.names[new_root]}{', inverted' if complement else ''}"
               f"{', with ' + held if held else ''}, {len(gates)} gates over {len(leaves)} leaves in the new synthesis")
        leaf_nets = []
        inverted_leaves = set()
        depths = cone_depths(old, old_net)
        for number, index in enumerate(leaves):
            kind, key, leaf_pin = leaf_source(new, index)
            if kind == "register":
                if key not in old.registers or leaf_pin not in old.registers[key]["outputs"]:
                    fail(f"leaf {key}/{leaf_pin} is not in the ECO revision")
                source = old.registers[key]["outputs"][leaf_pin][0]
            elif kind == "port":
                source = dict(old.netlist.inputs)[key]
            else:
                matches = [net for net, source_key in old.sources if source_key == key]
                if not matches:
                    fail(f"leaf {key} is not in the ECO revision")
                source = matches[0]
            if cut_values[source] != new_values[index]:
                fail(f"leaf {key} differs between the netlists")

            # Copies that the old cone already reads lie beside the cut, so the polarity of the
            # copy nearest the cut is taken, and the layout picks among the copies of that polarity.
            copies = equivalent_nets(old, source)
            near = sorted((depths[net], inverted) for net, inverted in copies if net in depths)
            polarity = near[0][1] if near else False
            candidates = [net for net, inverted in copies if inverted == polarity]
            leaf_nets.append([db_net(old.netlist.names[net]) for net in candidates])
            if polarity:
                inverted_leaves.add(number)
            report(f"    leaf l{number}: {key}{'/' + leaf_pin if leaf_pin else ''}{', inverted' if polarity else ''}, "
                   f"{len(candidates)} nets carry it")
        alternatives = []
        for gate_set in GATE_SETS:
            mapped, output = map_function(new, gates, leaves, new_root, complement, gate_set, work_dir, fixed,
                                          inverted_leaves)
            counts = {}
            for gate_name, family, inputs in mapped:
                counts[family] = counts.get(family, 0) + 1
            summary = ", ".join(f"{count} {family}" for family, count in sorted(counts.items()))
            report(f"    abc -g {gate_set}: {len(mapped)} gates ({summary or 'none'}), output {output}")
            if (mapped, output) not in alternatives:
                alternatives.append((mapped, output))
        alternatives.sort(key=lambda entry: len(entry[0]))
        patches.append((instance, cut_pin, leaf_nets, alternatives, name))

    with open(arguments.patch, "w") as file:
        file.write(f"# generated by flow/meco_patch.py derive from {arguments.new} and {arguments.old}\n")
        file.write("set meco_ties {\n")
        for reader, reader_pin, value, name, pin in ties:
            file.write(f"    {{{tcl_word(db_instance(reader))} {reader_pin} {value} {tcl_word(db_instance(name))}}}\n")
        file.write("}\n")
        file.write("set meco_functions {\n")
        for instance, pin, leaf_nets, alternatives, name in patches:
            leaves_text = tcl_list(tcl_list(tcl_word(net) for net in nets) for nets in leaf_nets)
            alternatives_text = []
            for mapped, output in alternatives:
                gates_text = tcl_list(f"{{{gate_name} {family} {tcl_list(inputs)}}}" for gate_name, family, inputs in mapped)
                alternatives_text.append(f"{{{gates_text} {output}}}")
            file.write(f"    {{{tcl_word(db_instance(instance))} {pin} {leaves_text} {tcl_list(alternatives_text)} "
                       f"{tcl_word(db_instance(name))}}}\n")
        file.write("}\n")
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")


def check(arguments):
    library = read_liberty(library_paths())
    old = Model(Netlist(arguments.old), library, arguments.inserted)
    new = Model(Netlist(arguments.new), library, arguments.inserted)
    lines = []

    def report(line):
        print(line)
        lines.append(line)

    stimulus, old_values, new_values, old_points, new_points, only_old, only_new, diff = compare(old, new, report)
    mask = stimulus.mask
    failed = 0
    if only_new:
        report(f"compare points only in the new synthesis: {len(only_new)}, first {only_new[0]}")
        failed += len(only_new)
    other_old = [key for key in only_old if not key.startswith("reg ")]
    if other_old:
        report(f"compare points only in the patched netlist: {len(other_old)}, first {other_old[0]}")
        failed += len(other_old)
    dropped = [key[4:] for key in only_old if key.startswith("reg ")]
    # A register only in the patched netlist whose next state is a constant holds it from the
    # next cycle on, and so do those that read only such registers: they are simulated at it.
    forced = constant_registers(old, dropped, stimulus)
    report(f"registers only in the patched netlist: {len(dropped)}, at a constant: {len(forced)}")
    if forced:
        old_values = old.simulate(stimulus, forced)
        old_points = old.point_values(old_values, mask)
        diff = differences(old_points, new_points, mask)
    common = sorted(set(old_points) & set(new_points))
    observed, register_pins = observed_nets(old, common, old_values, mask)
    varying = [name for name in dropped if "reg " + name not in forced]
    cuts = dropped_readers(old, varying, observed, register_pins)
    report(f"registers only in the patched netlist and not constant, read by compared logic: {len({cut[0] for cut in cuts})}")
    for name, pin, index, reader, reader_pin in cuts:
        report(f"  {name}/{pin} is read by {reader}/{reader_pin}")
    failed += len(cuts)
    report(f"differing points: {len(diff)}")
    for key, count in diff.items():
        report(f"  {key}: {count} of {stimulus.width} patterns")
    failed += len(diff)
    report("PASS: no difference" if failed == 0 else f"FAIL: {failed} differences")
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    derive_parser = commands.add_parser("derive")
    derive_parser.add_argument("--new", required=True)
    derive_parser.add_argument("--old", required=True)
    derive_parser.add_argument("--patch", required=True)
    derive_parser.add_argument("--report", required=True)
    derive_parser.add_argument("--work", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--new", required=True)
    check_parser.add_argument("--old", required=True)
    check_parser.add_argument("--report")
    for command in (derive_parser, check_parser):
        command.add_argument("--inserted", action="append", default=[],
                             help="output ports that scan adds or rewires, not compared")
    arguments = parser.parse_args()
    if arguments.command == "derive":
        derive(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
