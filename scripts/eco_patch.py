#!/usr/bin/env python3
"""Functional patch of an ECO on a routed database, from the synthesized netlists before and after the change."""

import argparse
import collections
import difflib
import heapq
import json
import os
import random
import re
import sys
import time
from pathlib import Path

CELL_PREFIX = "eco2_"
NET_PREFIX = "eco2_net_"
PLATFORM_LIBRARY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_MASTERS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]
RTL_GROUPS = ["u_core.u_squarer", "u_core.g_lane[*].u_lane", "u_core.u_ctrl_regs", "u_core.u_tap_ctrl"]
CLOCK_TREE_NAMES = ("clkbuf_", "clkload", "clock_")
BOUNDARY_KINDS = {"flop", "latch", "gate", "state", "macro", "pad"}
REGISTER_KINDS = {"flop", "latch", "gate"}
CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'bx": "x"}
PORT = None
CONSTANT_SIGNATURES = {hash(("constant", "0")): "0", hash(("constant", "1")): "1"}


class PatchError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'(\s+|\\\r?\n|/\*.*?\*/|//[^\n]*)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


class Group:
    __slots__ = ("kind", "arguments", "attributes", "groups")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path, text):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise PatchError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        skip, string, symbol, word = match.groups()
        if skip is not None:
            continue
        if string is not None:
            tokens.append(("string", string[1:-1].replace("\\\n", "")))
        elif symbol is not None:
            tokens.append(("symbol", symbol))
        else:
            tokens.append(("word", word))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise PatchError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path, Path(path).read_text())
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def expect(position, text):
        if position >= count or tokens[position][1] != text or tokens[position][0] != "symbol":
            found = tokens[position][1] if position < count else "end of file"
            raise PatchError(f"{path}: expected {text!r} near token {position}, found {found!r}")

    while index < count:
        kind, text = tokens[index]
        if kind == "symbol" and text == "}":
            if len(stack) == 1:
                raise PatchError(f"{path}: unbalanced '}}' near token {index}")
            stack.pop()
            index += 1
            continue
        if kind == "symbol" and text == ";":
            index += 1
            continue
        if kind == "symbol":
            raise PatchError(f"{path}: unexpected {text!r} near token {index}")
        if index + 1 < count and tokens[index + 1][1] == ":":
            if index + 2 >= count or tokens[index + 2][0] == "symbol":
                raise PatchError(f"{path}: attribute {text} has no value")
            stack[-1].attributes[text] = tokens[index + 2][1]
            index += 3
            continue
        expect(index + 1, "(")
        arguments = []
        index += 2
        while index < count and not (tokens[index][0] == "symbol" and tokens[index][1] == ")"):
            if tokens[index][0] != "symbol" or tokens[index][1] == ":":
                arguments.append(tokens[index][1])
            elif tokens[index][1] != ",":
                raise PatchError(f"{path}: unexpected {tokens[index][1]!r} in the arguments of {text}")
            index += 1
        expect(index, ")")
        index += 1
        if index < count and tokens[index] == ("symbol", "{"):
            group = Group(text, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(text, arguments)
    if len(stack) != 1:
        raise PatchError(f"{path}: {len(stack) - 1} groups left open at the end")
    return root


# boolean functions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'^*&+|()]))")


def expression_source(text, pins):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise PatchError(f"cannot read function {text!r}")
        position = match.end()
        name, constant, operator = match.groups()
        tokens.append(("name", name) if name else ("constant", constant) if constant else ("operator", operator))
    tokens.append(("end", ""))
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def factor():
        kind, value = take()
        if kind == "operator" and value == "!":
            result = f"(m ^ {factor()})"
        elif kind == "operator" and value == "(":
            result = disjunction()
            if take() != ("operator", ")"):
                raise PatchError(f"unbalanced parenthesis in {text!r}")
        elif kind == "name":
            if value not in pins:
                raise PatchError(f"function {text!r} names {value}, which is no input")
            result = f"p{pins.index(value)}"
        elif kind == "constant":
            result = "m" if value == "1" else "0"
        else:
            raise PatchError(f"cannot read function {text!r}")
        while peek() == ("operator", "'"):
            take()
            result = f"(m ^ {result})"
        return result

    def exclusive():
        result = factor()
        while peek() == ("operator", "^"):
            take()
            result = f"({result} ^ {factor()})"
        return result

    def conjunction():
        result = exclusive()
        while True:
            kind, value = peek()
            if kind == "operator" and value in "*&":
                take()
            elif not (kind in ("name", "constant") or (kind == "operator" and value in "!(")):
                return result
            result = f"({result} & {exclusive()})"

    def disjunction():
        result = conjunction()
        while peek()[0] == "operator" and peek()[1] in "+|":
            take()
            result = f"({result} | {conjunction()})"
        return result

    source = disjunction()
    if peek()[0] != "end":
        raise PatchError(f"cannot read function {text!r}")
    return source


class Function:
    __slots__ = ("evaluate", "table", "groups", "transparent", "inverter", "constant", "key")

    def __init__(self, text, pins):
        source = expression_source(text, pins)
        self.evaluate = eval("lambda m, " + ", ".join(f"p{i}" for i in range(len(pins))) + ": " + source)
        size = 1 << len(pins)
        mask = (1 << size) - 1
        patterns = [sum(1 << row for row in range(size) if row >> i & 1) for i in range(len(pins))]
        self.table = self.evaluate(mask, *patterns)
        self.transparent = len(pins) == 1 and self.table == patterns[0]
        self.inverter = len(pins) == 1 and self.table == mask ^ patterns[0]
        self.constant = None if pins else str(self.table)
        classes = list(range(len(pins)))
        for first in range(len(pins)):
            for second in range(first + 1, len(pins)):
                swapped = list(patterns)
                swapped[first], swapped[second] = swapped[second], swapped[first]
                if self.evaluate(mask, *swapped) == self.table and classes[second] == second:
                    classes[second] = classes[first]
        groups = collections.OrderedDict()
        for position, owner in enumerate(classes):
            groups.setdefault(owner, []).append(position)
        self.groups = [tuple(group) for group in groups.values()]
        self.key = ("function", len(pins), self.table)


class Master:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.roles = {}
        self.buses = {}
        self.functions = {}

    def family(self):
        return re.sub(r"_\d+$", "", self.name)


def identifiers(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text or ""))


def true(value):
    return str(value).strip().lower() == "true"


def read_library(paths):
    library = {}
    for path in paths:
        root = parse_liberty(path)
        for top in root.children("library"):
            types = {}
            for group in top.children("type"):
                start, end = int(group.attributes["bit_from"]), int(group.attributes["bit_to"])
                step = 1 if end >= start else -1
                types[group.arguments[0]] = list(range(start, end + step, step))
            for cell in top.children("cell"):
                master = read_cell(cell, types, path)
                library[master.name] = master
    assign = Master("<assign>", "comb")
    assign.inputs, assign.outputs = ["A"], ["Y"]
    assign.roles = {"A": "data"}
    assign.functions = {"Y": Function("A", ["A"])}
    library[assign.name] = assign
    return library


def read_cell(cell, types, path):
    name = cell.arguments[0]
    pins = []
    for pin in cell.children("pin"):
        for pin_name in pin.arguments:
            pins.append((pin_name, pin, None))
    for bus in cell.children("bus"):
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in types:
            raise PatchError(f"{path}: bus {bus.arguments[0]} of {name} has an unknown type {bus_type}")
        pins.append((bus.arguments[0], bus, types[bus_type]))
    states = cell.children("ff") + cell.children("latch") + cell.children("statetable")
    if true(cell.attributes.get("pad_cell")):
        kind = "pad"
    elif cell.attributes.get("clock_gating_integrated_cell"):
        kind = "gate"
    elif cell.children("ff"):
        kind = "flop"
    elif cell.children("latch"):
        kind = "latch"
    elif states:
        kind = "state"
    else:
        kind = None
    clocks, resets = set(), set()
    for state in cell.children("ff"):
        clocks |= identifiers(state.attributes.get("clocked_on"))
        resets |= identifiers(state.attributes.get("clear")) | identifiers(state.attributes.get("preset"))
    for state in cell.children("latch"):
        clocks |= identifiers(state.attributes.get("enable"))
        resets |= identifiers(state.attributes.get("clear")) | identifiers(state.attributes.get("preset"))
    master = Master(name, kind)
    functions = {}
    three_state = False
    for pin_name, group, indices in pins:
        direction = group.attributes.get("direction", "").strip('"')
        names = [pin_name] if indices is None else [f"{pin_name}[{i}]" for i in indices]
        if indices is not None:
            master.buses[pin_name] = names
        if direction == "input":
            master.inputs += names
            for bit in names:
                if true(group.attributes.get("clock")) or true(group.attributes.get("clock_gate_clock_pin")) or pin_name in clocks:
                    master.roles[bit] = "clock"
                elif pin_name in resets:
                    master.roles[bit] = "reset"
                elif true(group.attributes.get("clock_gate_test_pin")) or group.attributes.get("nextstate_type") == "scan_enable":
                    master.roles[bit] = "scan_enable"
                elif group.attributes.get("nextstate_type") == "scan_in":
                    master.roles[bit] = "scan_in"
                else:
                    master.roles[bit] = "data"
        elif direction == "output":
            master.outputs += names
            if "function" in group.attributes:
                functions[pin_name] = group.attributes["function"]
            if "three_state" in group.attributes:
                three_state = True
        elif direction == "inout":
            kind = "unsupported"
    if kind is None:
        if not master.outputs:
            kind = "physical"
        elif three_state or any(pin not in functions for pin in master.outputs) or master.buses:
            kind = "macro"
        else:
            inputs = sorted(master.inputs)
            master.functions = {pin: Function(functions[pin], inputs) for pin in master.outputs}
            constant = [function.constant for function in master.functions.values()]
            kind = "tie" if all(value is not None for value in constant) else "comb"
    master.kind = kind
    master.inputs.sort()
    return master


def library_files(arguments):
    if arguments.liberty:
        files = [Path(file) for file in arguments.liberty]
    else:
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
        files = [Path(os.environ.get("ECO_STDCELL_LIBERTY", PLATFORM_LIBRARY)),
                 kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
        files += [kit / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in MACRO_MASTERS]
    for file in files:
        if not file.is_file():
            raise PatchError(f"missing liberty file {file}")
    return files


# verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.S | re.X)


def database_name(escaped):
    # the database keeps an escaped name with its brackets, slashes and backslashes escaped
    name = escaped[1:]
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else None
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise PatchError(f"cannot read constant {text}")
        value = int(digits)
        width = width or max(value.bit_length(), 1)
        return [str(value >> i & 1) for i in reversed(range(width))]
    size = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["x"] * size
        else:
            bits += list(format(int(digit, 16), f"0{size}b"))
    width = width or len(bits)
    if len(bits) < width:
        bits = [bits[0] if bits[0] == "x" else "0"] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Netlist:
    def __init__(self, path, library):
        self.path = str(path)
        self.library = library
        self.name = None
        self.ports = {}
        self.cells = {}
        self.ranges = {}
        self.assigns = 0
        text = Path(path).read_text()
        self.text = text
        self.tokens = self.scan(text)
        self.lookahead = None
        self.parse()
        del self.text, self.tokens
        self.index()

    def scan(self, text):
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            yield kind, match.group(), match.start()

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise PatchError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.lookahead is not None:
            token, self.lookahead = self.lookahead, None
            return token
        return next(self.tokens, ("end", "", len(self.text)))

    def peek(self):
        if self.lookahead is None:
            self.lookahead = next(self.tokens, ("end", "", len(self.text)))
        return self.lookahead

    def expect(self, text):
        kind, value, position = self.next()
        if value != text or kind not in ("symbol", "name"):
            self.fail(position, f"expected {text!r}, found {value!r}")
        return position

    def identifier(self):
        kind, value, position = self.next()
        if kind == "name":
            return value, position
        if kind == "escaped":
            return database_name(value), position
        self.fail(position, f"expected a name, found {value!r}")

    def number(self):
        kind, value, position = self.next()
        if kind != "number":
            self.fail(position, f"expected a number, found {value!r}")
        return int(value)

    def parse(self):
        while True:
            kind, value, position = self.next()
            if kind == "end":
                break
            if value != "module" or kind != "name":
                self.fail(position, f"expected module, found {value!r}")
            if self.name is not None:
                self.fail(position, "a second module: the patch takes a flat netlist")
            self.name, _ = self.identifier()
            header = []
            if self.peek()[1] == "(":
                self.next()
                while True:
                    kind, value, position = self.peek()
                    if value == ")":
                        self.next()
                        break
                    name, position = self.identifier()
                    header.append(name)
                    if self.peek()[1] == ",":
                        self.next()
            self.expect(";")
            self.body()
            for port in header:
                if not any(bit == port or bit.startswith(port + "[") for bit in self.ports):
                    raise PatchError(f"{self.path}: port {port} has no direction")
        if self.name is None:
            raise PatchError(f"{self.path}: no module")

    def body(self):
        while True:
            kind, value, position = self.next()
            if kind == "end":
                self.fail(position, "no endmodule")
            if kind == "name" and value == "endmodule":
                return
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                self.declaration(value, position)
            elif kind == "name" and value == "assign":
                self.assign()
            elif kind in ("name", "escaped"):
                self.instance(value if kind == "name" else database_name(value), position)
            else:
                self.fail(position, f"cannot read {value!r}")

    def declaration(self, keyword, position):
        if keyword != "wire" and self.peek()[1] == "wire":
            self.next()
        if keyword == "inout":
            self.fail(position, "an inout port, which the patch cannot take")
        span = None
        if self.peek()[1] == "[":
            self.next()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            span = (msb, lsb)
        while True:
            name, where = self.identifier()
            if span:
                previous = self.ranges.get(name)
                if previous and previous != span:
                    self.fail(where, f"{name} declared as [{previous[0]}:{previous[1]}] and [{span[0]}:{span[1]}]")
                self.ranges[name] = span
            if keyword != "wire":
                for bit in self.bits_of(name):
                    self.ports[bit] = keyword
            kind, value, where = self.next()
            if value == ";":
                return
            if value != ",":
                self.fail(where, f"expected ',' or ';', found {value!r}")

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        kind, value, position = self.next()
        if kind == "constant":
            return [f"1'b{bit}" for bit in constant_bits(value)]
        if kind in ("name", "escaped"):
            name = value if kind == "name" else database_name(value)
            if self.peek()[1] != "[":
                return self.bits_of(name)
            self.next()
            first = self.number()
            last = first
            if self.peek()[1] == ":":
                self.next()
                last = self.number()
            self.expect("]")
            if name not in self.ranges:
                self.fail(position, f"{name} is no bus and takes no index")
            msb, lsb = self.ranges[name]
            for index in (first, last):
                if not min(msb, lsb) <= index <= max(msb, lsb):
                    self.fail(position, f"{name}[{index}] lies outside [{msb}:{lsb}]")
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)]
        if value == "{":
            if self.peek()[0] == "number":
                count = self.number()
                self.expect("{")
                inner = self.concatenation()
                self.expect("}")
                return inner * count
            return self.concatenation()
        self.fail(position, f"cannot read the expression at {value!r}")

    def concatenation(self):
        bits = []
        while True:
            bits += self.expression()
            kind, value, position = self.next()
            if value == "}":
                return bits
            if value != ",":
                self.fail(position, f"expected ',' or '}}', found {value!r}")

    def assign(self):
        target = self.expression()
        self.expect("=")
        source = self.expression()
        position = self.expect(";")
        if len(target) != len(source):
            self.fail(position, f"assign of {len(source)} bits to {len(target)}")
        for lhs, rhs in zip(target, source):
            if lhs in CONSTANTS:
                self.fail(position, "assign to a constant")
            self.assigns += 1
            self.cells[f"<assign>{self.assigns}"] = ("<assign>", {"A": rhs, "Y": lhs})

    def instance(self, master_name, position):
        if master_name not in self.library:
            self.fail(position, f"cell {master_name} is in no liberty file")
        master = self.library[master_name]
        if master.kind == "unsupported":
            self.fail(position, f"cell {master_name} has inout or tri-state pins, which the patch cannot take")
        if self.peek()[1] == "#":
            self.fail(position, f"parameters on an instance of {master_name}")
        name, where = self.identifier()
        if name in self.cells:
            self.fail(where, f"instance {name} appears twice")
        self.expect("(")
        pins = {}
        if self.peek()[1] == ")":
            self.next()
        else:
            while True:
                kind, value, at = self.next()
                if value != ".":
                    self.fail(at, f"connection by position on {name}")
                pin, at = self.identifier()
                self.expect("(")
                bits = [] if self.peek()[1] == ")" else self.expression()
                self.expect(")")
                self.connect(master, name, pin, bits, pins, at)
                kind, value, at = self.next()
                if value == ")":
                    break
                if value != ",":
                    self.fail(at, f"expected ',' or ')', found {value!r}")
        self.expect(";")
        self.cells[name] = (master_name, pins)

    def connect(self, master, name, pin, bits, pins, position):
        if pin in master.buses:
            names = master.buses[pin]
            if bits and len(bits) != len(names):
                self.fail(position, f"{name}/{pin} takes {len(names)} bits, not {len(bits)}")
            pairs = zip(names, bits) if bits else [(bit, None) for bit in names]
        elif pin in master.inputs or pin in master.outputs:
            if len(bits) > 1:
                self.fail(position, f"{name}/{pin} is one bit, not {len(bits)}")
            pairs = [(pin, bits[0] if bits else None)]
        else:
            self.fail(position, f"{master.name} has no pin {pin}")
        for bit, net in pairs:
            if bit in pins:
                self.fail(position, f"{name}/{bit} connected twice")
            if net is not None and bit in master.outputs and net in CONSTANTS:
                self.fail(position, f"output {name}/{bit} drives a constant")
            pins[bit] = net

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master_name, pins) in self.cells.items():
            master = self.library[master_name]
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in master.outputs:
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has several drivers ({self.describe(self.driver[net])}, {name}/{pin})")
                    self.driver[net] = (name, pin)
                elif master.kind != "physical":
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                if port in self.driver:
                    raise PatchError(f"{self.path}: input port {port} is driven by {self.describe(self.driver[port])}")
                self.driver[port] = (PORT, port)
            else:
                self.loads[port].append((PORT, port))

    @staticmethod
    def describe(pin):
        return f"port {pin[1]}" if pin[0] is PORT else f"{pin[0]}/{pin[1]}"

    def master(self, name):
        return self.library[self.cells[name][0]]

    def kind(self, name):
        return self.library[self.cells[name][0]].kind

    def registers(self):
        return [name for name, (master, _) in self.cells.items() if self.library[master].kind in REGISTER_KINDS]


# structural signatures

class Signatures:
    """Signature of every net: a hash of its driving function over the signatures of its inputs."""

    def __init__(self, netlist, alias, inversions):
        self.netlist = netlist
        self.alias = alias
        self.inversions = inversions
        self.net = {}
        self.define = {}
        self.order = []
        self.loops = []
        for constant, value in CONSTANTS.items():
            self.net[constant] = hash(("constant", value)) if value != "x" else hash(("undriven",))
        self.undriven = hash(("undriven",))
        self.open = hash(("open",))
        for net in list(netlist.driver) + list(netlist.loads):
            if net not in self.net:
                self.visit(net)

    def boundary(self, net, name, pin):
        value = hash(("state", self.alias.get(name, name), pin))
        self.net[net] = value
        self.define.setdefault(value, (name, pin))

    def visit(self, top):
        netlist = self.netlist
        library = netlist.library
        cells = netlist.cells
        signature = self.net
        active = set()
        stack = [top]
        while stack:
            net = stack[-1]
            if net in signature:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                signature[net] = self.undriven
                stack.pop()
                continue
            name, pin = driver
            if name is PORT:
                value = hash(("port", pin))
                signature[net] = value
                self.define.setdefault(value, driver)
                stack.pop()
                continue
            master_name, pins = cells[name]
            master = library[master_name]
            if master.kind in BOUNDARY_KINDS:
                self.boundary(net, name, pin)
                stack.pop()
                continue
            function = master.functions[pin]
            if master.kind == "tie":
                signature[net] = hash(("constant", function.constant))
                stack.pop()
                continue
            inputs = [pins.get(input_pin) for input_pin in master.inputs]
            pending = [input_net for input_net in inputs if input_net is not None and input_net not in signature]
            if pending:
                if net in active:
                    raise PatchError(f"{netlist.path}: internal error, {net} revisited with open inputs")
                active.add(net)
                for input_net in pending:
                    if input_net in active:
                        value = hash(("loop", netlist.path, input_net))
                        signature[input_net] = value
                        self.define.setdefault(value, ("loop", input_net))
                        self.loops.append(input_net)
                    else:
                        stack.append(input_net)
                continue
            active.discard(net)
            stack.pop()
            values = [self.open if input_net is None else signature[input_net] for input_net in inputs]
            if function.transparent:
                value = values[0]
            elif function.inverter and values[0] in self.inversions:
                value = self.inversions[values[0]]
            elif function.inverter:
                value = hash(("inverse", values[0]))
                self.inversions[value] = values[0]
                self.define.setdefault(value, driver)
            else:
                value = hash((function.key, tuple(tuple(sorted(values[i] for i in group)) for group in function.groups)))
                self.define.setdefault(value, driver)
            signature[net] = value
            self.order.append(driver)


def endpoints(netlist):
    points = {}
    for name, (master_name, pins) in netlist.cells.items():
        master = netlist.library[master_name]
        if master.kind in BOUNDARY_KINDS:
            for pin in master.inputs:
                points[(name, pin)] = pins.get(pin)
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[(PORT, port)] = port
    return points


def register_key(netlist, values, name, skip=()):
    master = netlist.master(name)
    pins = netlist.cells[name][1]
    return (master.family(), tuple((pin, values.get(pins.get(pin))) for pin in master.inputs if pin not in skip))


# random simulation

class Simulation:
    """Every net's values over random patterns, kept as a fingerprint, from the same values on the boundary."""

    def __init__(self, netlist, signatures, seeds, width, passes, complements=False, watched=None):
        library = netlist.library
        program = []
        for name, pin in signatures.order:
            master_name, pins = netlist.cells[name]
            master = library[master_name]
            inputs = tuple(pins.get(input_pin) or "1'b0" for input_pin in master.inputs)
            program.append((master.functions[pin].evaluate, pins[pin], inputs))
        sources = boundary_sources(netlist, signatures)
        mask = (1 << width) - 1
        self.patterns = width * passes
        self.fingerprint = {}
        self.complement = {}
        self.ones = collections.Counter()
        for round_number in range(passes):
            values = {"1'b0": 0, "1'b1": mask, "1'bx": 0}
            draw = seeds[round_number]
            for net, key in sources.items():
                values[net] = draw(key)
            for evaluate, output, inputs in program:
                values[output] = evaluate(mask, *[values.get(net, 0) for net in inputs])
            fingerprint = self.fingerprint
            ones = self.ones
            for net in values if watched is None else watched:
                value = values.get(net, 0)
                fingerprint[net] = hash((fingerprint.get(net, 0), value))
                ones[net] += value.bit_count()
            if complements:
                for net, value in values.items():
                    self.complement[net] = hash((self.complement.get(net, 0), mask ^ value))
        self.fingerprint[None] = self.fingerprint["1'b0"]

    def toggles(self, net, least):
        return least <= self.ones[net] <= self.patterns - least


def boundary_sources(netlist, signatures):
    sources = {}
    for net, (name, pin) in netlist.driver.items():
        if name is PORT:
            sources[net] = f"port {pin}"
        elif netlist.kind(name) in BOUNDARY_KINDS:
            sources[net] = f"state {signatures.alias.get(name, name)} {pin}"
    for net in signatures.loops:
        sources[net] = f"loop {net}"
    return sources


class Seeds:
    """Random boundary values, the same for a key in every netlist, with a share of sparse and dense words."""

    def __init__(self, seed, width, keys):
        self.seed = seed
        self.width = width
        self.keys = sorted(keys)

    def __getitem__(self, round_number):
        generator = random.Random(f"{self.seed}:{round_number}")
        width = self.width
        table = {}
        for key in self.keys:
            choice = generator.random()
            value = generator.getrandbits(width)
            if choice < 0.25:
                value &= generator.getrandbits(width) & generator.getrandbits(width)
            elif choice < 0.5:
                value |= generator.getrandbits(width) | generator.getrandbits(width)
            table[key] = value
        return table.__getitem__


def simulate(old, new, old_signatures, new_signatures, arguments, complements=False, watched=(None, None)):
    keys = set(boundary_sources(old, old_signatures).values()) | set(boundary_sources(new, new_signatures).values())
    seeds = Seeds(arguments.seed, arguments.width, keys)
    return (Simulation(old, old_signatures, seeds, arguments.width, arguments.passes, complements, watched[0]),
            Simulation(new, new_signatures, seeds, arguments.width, arguments.passes, False, watched[1]))


def register_inputs(netlist):
    nets = {"1'b0"}
    for name in netlist.registers():
        nets.update(net for net in netlist.cells[name][1].values() if net is not None)
    return nets


def feeds_itself(netlist, name):
    master_name, pins = netlist.cells[name]
    master = netlist.library[master_name]
    own = {pins.get(pin) for pin in master.outputs} - {None}
    stack = [pins.get(pin) for pin in master.inputs if master.roles.get(pin) == "data"]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        if net in own:
            return True
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is PORT:
            continue
        driver_master_name, driver_pins = netlist.cells[driver[0]]
        driver_master = netlist.library[driver_master_name]
        if driver_master.kind == "comb":
            stack.extend(driver_pins.get(pin) for pin in driver_master.inputs)
    return False


# register matching

def similar(first, second):
    return difflib.SequenceMatcher(None, first, second).ratio()


def match_registers(old, new, inversions, arguments, log):
    """Registers that synthesis renamed or merged, matched by master and by the signatures, then the simulated
    functions, of their inputs; a register that feeds itself is matched by trying the pair as one register.
    A register of the new netlist that the old netlist had merged into a twin which the new netlist keeps as
    well is matched to that twin (see split_merged)."""
    old_alias, new_alias = {}, {}
    tentative_old, tentative_new = {}, {}
    tried = set()
    old_registers, new_registers = set(old.registers()), set(new.registers())
    functional = arguments.passes > 0
    watched_old, watched_new = register_inputs(old), register_inputs(new)
    for round_number in range(1, 31):
        old_signatures = Signatures(old, {**old_alias, **tentative_old}, inversions)
        new_signatures = Signatures(new, {**new_alias, **tentative_new}, inversions)
        views = [(old_signatures.net, new_signatures.net, "structure")]
        if functional:
            old_simulation, new_simulation = simulate(old, new, old_signatures, new_signatures, arguments,
                                                      watched=(watched_old, watched_new))
            views.append((old_simulation.fingerprint, new_simulation.fingerprint, "function"))
        confirmed = rejected = 0
        for name, other in list(tentative_new.items()):
            agree = register_key(new, views[-1][1], name) == register_key(old, views[-1][0], other)
            del tentative_new[name]
            if agree:
                new_alias[name] = other
                confirmed += 1
            else:
                tried.add(("new", name, other))
                rejected += 1
        for name, other in list(tentative_old.items()):
            agree = register_key(old, views[-1][0], name) == register_key(new, views[-1][1], other)
            del tentative_old[name]
            if agree:
                old_alias[name] = other
                confirmed += 1
            else:
                tried.add(("old", name, other))
                rejected += 1
        if confirmed or rejected:
            log(f"registers, round {round_number}: {confirmed} pairs that feed themselves confirmed, {rejected} rejected")
            continue
        matched = 0
        for old_values, new_values, view in views:
            old_keys = collections.defaultdict(list)
            for name in sorted(old_registers):
                old_keys[register_key(old, old_values, name)].append(name)
            new_keys = collections.defaultdict(list)
            for name in sorted(new_registers):
                new_keys[register_key(new, new_values, name)].append(name)
            taken = set(new_alias.values())
            for name in sorted(new_registers - old_registers - set(new_alias)):
                candidates = old_keys.get(register_key(new, new_values, name), [])
                renamed = [other for other in candidates if other not in new_registers and other not in taken]
                merged = [other for other in candidates if other in new_registers]
                if renamed or merged:
                    new_alias[name] = (renamed or merged)[0]
                    taken.add(new_alias[name])
                    matched += 1
            for name in sorted(old_registers - new_registers - taken - set(old_alias)):
                candidates = [other for other in new_keys.get(register_key(old, old_values, name), [])
                              if other in old_registers and other != name]
                if candidates:
                    old_alias[name] = candidates[0]
                    matched += 1
            if matched:
                log(f"registers, round {round_number}: {matched} matched by {view}")
                break
        if matched:
            continue
        if functional:
            proposed = propose_pairs(old, new, old_alias, new_alias, tried, old_simulation, new_simulation)
            for side, name, other in proposed:
                (tentative_new if side == "new" else tentative_old)[name] = other
            if proposed:
                log(f"registers, round {round_number}: {len(proposed)} pairs that may feed themselves tried")
                continue
        return old_alias, new_alias, old_signatures, new_signatures
    raise PatchError("register matching did not settle in 30 rounds")


def propose_pairs(old, new, old_alias, new_alias, tried, old_simulation, new_simulation, limit=3):
    """Candidates for a register left over on one side: same unit, master, clock and reset, named alike."""
    old_registers, new_registers = set(old.registers()), set(new.registers())
    taken = set(new_alias.values())

    def control(netlist, values, name):
        master = netlist.master(name)
        data = {pin for pin in master.inputs if master.roles.get(pin) == "data"}
        return register_key(netlist, values, name, data)

    new_left = [name for name in sorted(new_registers - old_registers - set(new_alias)) if feeds_itself(new, name)]
    old_left = [name for name in sorted(old_registers - new_registers - taken - set(old_alias)) if feeds_itself(old, name)]
    proposals = []
    used = set()
    for name in new_left:
        key = control(new, new_simulation.fingerprint, name)
        group = group_of(name)
        candidates = [other for other in old_registers if group_of(other) == group and other not in taken
                      and other not in used and ("new", name, other) not in tried and feeds_itself(old, other)
                      and control(old, old_simulation.fingerprint, other) == key]
        candidates.sort(key=lambda other: (-similar(name, other), other))
        attempts = sum(1 for side, first, _ in tried if side == "new" and first == name)
        if candidates and attempts < limit:
            proposals.append(("new", name, candidates[0]))
            used.add(candidates[0])
    for name in old_left:
        key = control(old, old_simulation.fingerprint, name)
        group = group_of(name)
        candidates = [other for other in new_registers & old_registers if group_of(other) == group
                      and ("old", name, other) not in tried and feeds_itself(new, other)
                      and control(new, new_simulation.fingerprint, other) == key]
        candidates.sort(key=lambda other: (-similar(name, other), other))
        attempts = sum(1 for side, first, _ in tried if side == "old" and first == name)
        if candidates and attempts < limit and name not in used:
            proposals.append(("old", name, candidates[0]))
    return proposals


# equivalence by satisfiability

def prime_cubes(table, size):
    """Prime implicants of a function of size inputs given as a truth table, as tuples of (input, value)."""
    rows = 1 << size
    on = {row for row in range(rows) if table >> row & 1}
    cubes = []
    for code in range(3 ** size):
        cube = []
        for position in range(size):
            code, digit = divmod(code, 3)
            if digit < 2:
                cube.append((position, digit))
        fixed = {position: value for position, value in cube}
        free = [position for position in range(size) if position not in fixed]
        base = sum(value << position for position, value in cube)
        members = [base + sum((selection >> index & 1) << position for index, position in enumerate(free))
                   for selection in range(1 << len(free))]
        if all(member in on for member in members):
            cubes.append(tuple(cube))
    cube_sets = [set(cube) for cube in cubes]
    return [cube for cube, items in zip(cubes, cube_sets) if not any(other < items for other in cube_sets)]


CNF_CACHE = {}


def gate_clauses(function, size):
    """Clauses of output = function(inputs) over positions 0..size-1 and the output as position size."""
    key = (size, function.table)
    if key not in CNF_CACHE:
        mask = (1 << (1 << size)) - 1
        clauses = []
        for table, output in ((function.table, True), (mask ^ function.table, False)):
            for cube in prime_cubes(table, size):
                clauses.append(tuple((position, not value) for position, value in cube) + ((size, output),))
        CNF_CACHE[key] = clauses
    return CNF_CACHE[key]


class Solver:
    """A small CDCL solver: watched literals, first-UIP learning, activity decisions and a conflict limit."""

    def __init__(self):
        self.assign = [-1]
        self.level = [0]
        self.reason = [None]
        self.activity = [0.0]
        self.phase = [0]
        self.clauses = []
        self.watches = [[], []]
        self.trail = []
        self.limits = []
        self.head = 0
        self.increment = 1.0
        self.heap = []
        self.empty = False

    def variable(self):
        self.assign.append(-1)
        self.level.append(0)
        self.reason.append(None)
        self.activity.append(0.0)
        self.phase.append(0)
        self.watches += [[], []]
        index = len(self.assign) - 1
        heapq.heappush(self.heap, (0.0, index))
        return index

    def value(self, literal):
        state = self.assign[literal >> 1]
        return -1 if state < 0 else state ^ (literal & 1)

    def add(self, literals):
        literals = list(dict.fromkeys(literals))
        if any(literal ^ 1 in literals for literal in literals):
            return
        if not literals:
            self.empty = True
            return
        if len(literals) == 1:
            state = self.value(literals[0])
            if state == 0:
                self.empty = True
            elif state < 0:
                self.enqueue(literals[0], None)
            return
        index = len(self.clauses)
        self.clauses.append(literals)
        self.watches[literals[0]].append(index)
        self.watches[literals[1]].append(index)

    def enqueue(self, literal, reason):
        variable = literal >> 1
        self.assign[variable] = 1 ^ (literal & 1)
        self.level[variable] = len(self.limits)
        self.reason[variable] = reason
        self.trail.append(literal)

    def propagate(self):
        assign, clauses, watches = self.assign, self.clauses, self.watches
        while self.head < len(self.trail):
            literal = self.trail[self.head]
            self.head += 1
            false_literal = literal ^ 1
            watching = watches[false_literal]
            kept = []
            position = 0
            count = len(watching)
            while position < count:
                index = watching[position]
                position += 1
                clause = clauses[index]
                if clause[0] == false_literal:
                    clause[0], clause[1] = clause[1], false_literal
                first = clause[0]
                state = assign[first >> 1]
                if state >= 0 and state ^ (first & 1) == 1:
                    kept.append(index)
                    continue
                for other in range(2, len(clause)):
                    candidate = clause[other]
                    candidate_state = assign[candidate >> 1]
                    if candidate_state < 0 or candidate_state ^ (candidate & 1) == 1:
                        clause[1], clause[other] = candidate, false_literal
                        watches[candidate].append(index)
                        break
                else:
                    kept.append(index)
                    if state >= 0:
                        kept.extend(watching[position:])
                        watches[false_literal] = kept
                        return index
                    self.enqueue(first, index)
            watches[false_literal] = kept
        return None

    def analyze(self, conflict):
        seen = set()
        learnt = [0]
        counter = 0
        literal = None
        index = len(self.trail) - 1
        current = len(self.limits)
        clause = self.clauses[conflict]
        while True:
            for other in (clause if literal is None else clause[1:]):
                variable = other >> 1
                if variable not in seen and self.level[variable] > 0:
                    seen.add(variable)
                    self.bump(variable)
                    if self.level[variable] == current:
                        counter += 1
                    else:
                        learnt.append(other)
            while (self.trail[index] >> 1) not in seen:
                index -= 1
            literal = self.trail[index]
            index -= 1
            counter -= 1
            if counter == 0:
                break
            clause = self.clauses[self.reason[literal >> 1]]
        learnt[0] = literal ^ 1
        back = 0
        if len(learnt) > 1:
            deepest = max(range(1, len(learnt)), key=lambda position: self.level[learnt[position] >> 1])
            learnt[1], learnt[deepest] = learnt[deepest], learnt[1]
            back = self.level[learnt[1] >> 1]
        return learnt, back

    def bump(self, variable):
        self.activity[variable] += self.increment
        if self.activity[variable] > 1e100:
            self.activity = [value * 1e-100 for value in self.activity]
            self.increment *= 1e-100
            self.heap = [(-self.activity[index], index) for index in range(1, len(self.assign))]
            heapq.heapify(self.heap)
        else:
            heapq.heappush(self.heap, (-self.activity[variable], variable))

    def backtrack(self, level):
        if len(self.limits) <= level:
            return
        start = self.limits[level]
        for literal in self.trail[start:]:
            variable = literal >> 1
            self.phase[variable] = self.assign[variable]
            self.assign[variable] = -1
            self.reason[variable] = None
            heapq.heappush(self.heap, (-self.activity[variable], variable))
        del self.trail[start:]
        del self.limits[level:]
        self.head = len(self.trail)

    def decide(self):
        while self.heap:
            _, variable = heapq.heappop(self.heap)
            if self.assign[variable] < 0:
                return variable
        return None

    def solve(self, limit):
        """True when satisfiable, False when not, None when the conflict limit ran out."""
        if self.empty:
            return False
        conflicts = 0
        while True:
            conflict = self.propagate()
            if conflict is not None:
                conflicts += 1
                if not self.limits:
                    return False
                learnt, back = self.analyze(conflict)
                self.backtrack(back)
                if len(learnt) == 1:
                    self.enqueue(learnt[0], None)
                else:
                    index = len(self.clauses)
                    self.clauses.append(learnt)
                    self.watches[learnt[0]].append(index)
                    self.watches[learnt[1]].append(index)
                    self.enqueue(learnt[0], index)
                self.increment *= 1.05
                if conflicts > limit:
                    return None
                continue
            variable = self.decide()
            if variable is None:
                return True
            self.limits.append(len(self.trail))
            self.enqueue(2 * variable + (0 if self.phase[variable] == 1 else 1), None)


class Sweep:
    """Nets of the new netlist proven equal, or inverse, to nets of the old one: structure first, then simulation
    candidates proven by satisfiability on the cones between nets already merged."""

    def __init__(self, old, new, old_signatures, new_signatures, old_simulation, new_simulation, arguments, log):
        self.old, self.new = old, new
        self.old_signatures, self.new_signatures = old_signatures, new_signatures
        self.limit = arguments.conflicts
        self.budget = arguments.cone
        self.old_sources = boundary_sources(old, old_signatures)
        self.new_sources = boundary_sources(new, new_signatures)
        self.old_canonical = {}
        self.by_signature = {}
        for name, pin in old_signatures.order:
            net = old.cells[name][1][pin]
            self.by_signature.setdefault(old_signatures.net[net], self.canonical_old(net))
        for net in self.old_sources:
            self.by_signature.setdefault(old_signatures.net[net], self.canonical_old(net))
        self.merged = {}
        self.targets = set()
        self.counts = collections.Counter()
        candidates, inverse = {}, {}
        for name, pin in old_signatures.order:
            net = self.canonical_old(old.cells[name][1][pin])
            if old_simulation.toggles(net, 1):
                candidates.setdefault(old_simulation.fingerprint[net], net)
                inverse.setdefault(old_simulation.complement[net], net)
        started = time.time()
        for name, pin in new_signatures.order:
            net = new.cells[name][1][pin]
            function = new.master(name).functions[pin]
            if function.transparent or function.inverter or self.representative(net) is not None:
                continue
            fingerprint = new_simulation.fingerprint.get(net)
            for table, polarity in ((candidates, 0), (inverse, 1)):
                other = table.get(fingerprint)
                if other is None:
                    continue
                verdict = self.prove(net, other, polarity)
                self.counts[verdict] += 1
                if verdict == "proven":
                    self.merged[net] = (("old", other), polarity)
                    self.targets.add(other)
                    break
        log(f"sweep: {self.counts['proven']} nets proven, {self.counts['disproven']} disproven, "
            f"{self.counts['unknown']} undecided ({time.time() - started:.1f} s)")

    def canonical_old(self, net):
        seen = []
        while net not in self.old_canonical:
            driver = self.old.driver.get(net)
            if driver is None or driver[0] is PORT or self.old.kind(driver[0]) != "comb":
                break
            master_name, pins = self.old.cells[driver[0]]
            function = self.old.library[master_name].functions[driver[1]]
            if not function.transparent:
                break
            seen.append(net)
            net = pins.get(self.old.library[master_name].inputs[0]) or "1'b0"
        result = self.old_canonical.get(net, net)
        for item in seen + [net]:
            self.old_canonical[item] = result
        return result

    def old_node(self, net):
        net = self.canonical_old(net)
        if net in CONSTANTS:
            return ("constant", "1" if CONSTANTS[net] == "1" else "0")
        if net in self.old_sources:
            return ("key", self.old_sources[net])
        if net not in self.old.driver:
            return ("constant", "0")
        name, pin = self.old.driver[net]
        if self.old.kind(name) == "tie":
            return ("constant", self.old.master(name).functions[pin].constant)
        return ("old", net)

    def representative(self, net):
        """(node, polarity) for a net of the new netlist already merged, else None."""
        if net is None or net in CONSTANTS:
            return ("constant", "1" if CONSTANTS.get(net) == "1" else "0"), 0
        if net in self.merged:
            return self.merged[net]
        if net in self.new_sources:
            return ("key", self.new_sources[net]), 0
        driver = self.new.driver.get(net)
        if driver is None:
            return ("constant", "0"), 0
        name, pin = driver
        master_name, pins = self.new.cells[name]
        master = self.new.library[master_name]
        if master.kind == "tie":
            return ("constant", master.functions[pin].constant), 0
        value = self.new_signatures.net[net]
        if value in self.by_signature:
            result = (self.old_node(self.by_signature[value]), 0)
        elif master.functions[pin].transparent or master.functions[pin].inverter:
            inner = self.representative(pins.get(master.inputs[0]))
            result = None if inner is None else (inner[0], inner[1] ^ master.functions[pin].inverter)
        else:
            result = None
        if result is not None:
            self.merged[net] = result
            if result[0][0] == "old":
                self.targets.add(result[0][1])
        return result

    def prove(self, new_net, old_net, polarity):
        verdict = self.miter(new_net, old_net, polarity, deep=False)
        if verdict == "disproven":
            verdict = self.miter(new_net, old_net, polarity, deep=True)
        return verdict

    def miter(self, new_net, old_net, polarity, deep):
        solver = Solver()
        variables = {}
        gates = [0]
        leaves = set()

        def variable(node):
            if node not in variables:
                variables[node] = solver.variable()
                if node[0] == "constant":
                    solver.add([2 * variables[node] + (0 if node[1] == "1" else 1)])
            return variables[node]

        def encode(netlist, name, pin, output, inputs):
            master = netlist.library[netlist.cells[name][0]]
            function = master.functions[pin]
            literals = inputs + [2 * output]
            for clause in gate_clauses(function, len(inputs)):
                solver.add([literals[position] ^ (0 if positive else 1) for position, positive in clause])
            gates[0] += 1
            if gates[0] > self.budget:
                raise OverflowError

        def old_literal(net, root):
            stack = [(self.canonical_old(net), False)]
            while stack:
                current, ready = stack.pop()
                node = self.old_node(current)
                if node in variables and (node[0] != "old" or node in defined):
                    continue
                stop = node[0] != "old" or (current != root and (node in leaves if not deep else False))
                if stop:
                    variable(node)
                    continue
                name, pin = self.old.driver[current]
                master = self.old.master(name)
                inputs = [self.old.cells[name][1].get(input_pin) or "1'b0" for input_pin in master.inputs]
                if not ready:
                    stack.append((current, True))
                    stack.extend((self.canonical_old(item), False) for item in inputs)
                    continue
                encode(self.old, name, pin, variable(node),
                       [2 * variable(self.old_node(item)) for item in inputs])
                defined.add(node)
            return 2 * variable(self.old_node(net))

        defined = set()

        def new_literal(net):
            stack = [(net, False)]
            while stack:
                current, ready = stack.pop()
                represented = self.representative(current)
                if represented is not None:
                    leaves.add(represented[0])
                    variable(represented[0])
                    continue
                if ("new", current) in defined:
                    continue
                name, pin = self.new.driver[current]
                master = self.new.master(name)
                inputs = [self.new.cells[name][1].get(input_pin) for input_pin in master.inputs]
                if not ready:
                    stack.append((current, True))
                    stack.extend((item, False) for item in inputs if item is not None)
                    continue
                encode(self.new, name, pin, variable(("new", current)), [reference(item) for item in inputs])
                defined.add(("new", current))
            return reference(net)

        def reference(net):
            represented = self.representative(net)
            if represented is not None:
                return 2 * variable(represented[0]) + represented[1]
            return 2 * variable(("new", net))

        try:
            first = new_literal(new_net)
            second = old_literal(old_net, self.canonical_old(old_net)) ^ polarity
            if deep:
                for node in list(leaves):
                    if node[0] == "old":
                        old_literal(node[1], node[1])
        except OverflowError:
            return "unknown"
        solver.add([first, second])
        solver.add([first ^ 1, second ^ 1])
        result = solver.solve(self.limit)
        if result is None:
            return "unknown"
        return "disproven" if result else "proven"

    def equal(self, new_net, old_net):
        """proven, disproven or unknown for an endpoint pair."""
        represented = self.representative(new_net)
        target = self.old_node(old_net or "1'b0")
        if represented == (target, 0):
            return "proven"
        if represented is not None and represented[0][0] != "old" and target[0] != "old":
            return "disproven"
        return self.prove(new_net, old_net or "1'b0", 0)


# the patch

def start_roots(start, start_signatures):
    """For each signature, the start net that carries it nearest its driver."""
    roots = {}
    for net, value in start_signatures.net.items():
        driver = start.driver.get(net)
        if driver is None:
            continue
        name, pin = driver
        if name is not PORT and start.kind(name) == "comb":
            function = start.master(name).functions[pin]
            root = not function.transparent and start_signatures.define.get(value) == driver
        else:
            root = True
        previous = roots.get(value)
        if previous is None or (root and not previous[0]):
            roots[value] = (root, net)
    return {value: net for value, (_, net) in roots.items()}


class Reuse:
    """Start nets that carry a net of the new netlist, or its inverse, by a merge that the sweep proved."""

    def __init__(self, sweep, start, start_signatures, old_signatures):
        self.sweep = sweep
        self.old_signatures = old_signatures
        self.roots = start_roots(start, start_signatures)

    def find(self, net):
        represented = self.sweep.representative(net)
        if represented is None or represented[0][0] != "old":
            return None
        start_net = self.roots.get(self.old_signatures.net.get(represented[0][1]))
        if start_net is None:
            return None
        return ("equal" if represented[1] == 0 else "inverse", start_net)


class Patch:
    def __init__(self, new, start, new_signatures, start_signatures, reuse, protected):
        self.new = new
        self.start = start
        self.new_signatures = new_signatures
        self.start_signatures = start_signatures
        self.reuse = reuse
        self.protected = protected
        self.cells = []
        self.flops = []
        self.pins = []
        self.moves = []
        self.port_moves = []
        self.marked = []
        self.constants = []
        self.nets = []
        self.undriven = []
        self.target = {}
        self.created = set()
        self.count = 0
        self.net_count = 0
        self.reused = collections.Counter()
        self.start_net = start_roots(start, start_signatures)
        self.claims = {}
        self.claimed = {}
        self.plans = {}
        self.tainted = set()
        inverters = [name for name, master in new.library.items() if master.kind == "comb" and
                     master.functions[master.outputs[0]].inverter]
        self.inverter = min(inverters, key=lambda name: (len(name), name)) if inverters else None

    def new_cell_name(self):
        self.count += 1
        return f"{CELL_PREFIX}{self.count}"

    def new_net_name(self):
        self.net_count += 1
        name = f"{NET_PREFIX}{self.net_count}"
        self.nets.append(name)
        return name

    @staticmethod
    def root(netlist, net):
        """The net at the output of the first driver that is not a buffer, and that driver."""
        while net is not None:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] is PORT:
                return net, None
            master_name, pins = netlist.cells[driver[0]]
            master = netlist.library[master_name]
            if master.kind != "comb" or not master.functions[driver[1]].transparent:
                return net, driver
            net = pins.get(master.inputs[0])
        return None, None

    def value(self, net):
        return self.new_signatures.open if net is None else self.new_signatures.net[net]

    def reusable(self, net):
        value = self.value(net)
        if net in CONSTANTS or value in CONSTANT_SIGNATURES or value in self.start_net:
            return True
        return bool(self.reuse and self.reuse.find(net))

    # rewiring of start gates from the changed endpoints back

    def claim(self, net, start_net):
        """Let the start gate that drives start_net compute net of the new netlist, if both gates agree."""
        if net is None or start_net is None or self.reusable(net) or self.value(net) in self.claims:
            return
        _, new_driver = self.root(self.new, net)
        start_root, start_driver = self.root(self.start, start_net)
        if new_driver is None or start_driver is None or new_driver[0] is PORT or start_driver[0] is PORT:
            return
        gate = start_driver[0]
        new_master = self.new.master(new_driver[0])
        start_master = self.start.master(gate)
        if (new_master.kind != "comb" or start_master.kind != "comb" or gate in self.claimed or gate in self.protected
                or len(start_master.outputs) != 1):
            return
        new_function = new_master.functions[new_driver[1]]
        start_function = start_master.functions[start_driver[1]]
        if new_function.key != start_function.key or new_function.transparent:
            return
        # a new gate that reads the start gate's own function keeps that gate as it is
        new_pins = self.new.cells[new_driver[0]][1]
        if any(self.value(new_pins.get(pin)) == self.start_signatures.net.get(start_root) for pin in new_master.inputs):
            return
        self.claims[self.value(net)] = gate
        self.claimed[gate] = self.value(net)
        start_pins = self.start.cells[gate][1]
        plan = []
        for group in start_function.groups:
            new_inputs = [new_pins.get(new_master.inputs[position]) for position in group]
            start_inputs = [start_master.inputs[position] for position in group]
            plan += self.pair(new_inputs, start_inputs, start_pins)
        self.plans[gate] = plan
        for pin, new_input in plan:
            self.claim(new_input, start_pins.get(pin))

    def pair(self, new_inputs, start_inputs, start_pins):
        """Inputs of a symmetric group paired so that as few start pins as possible have to move."""
        pairs = []
        left = list(start_inputs)
        pending = []
        for net in new_inputs:
            value = self.value(net)
            match = next((pin for pin in left if start_pins.get(pin) is not None
                          and self.start_signatures.net.get(start_pins[pin]) == value), None)
            if match is None:
                pending.append(net)
                continue
            left.remove(match)
            pairs.append((match, net))
        for net in pending:
            _, new_driver = self.root(self.new, net)
            key = None
            if new_driver and new_driver[0] is not PORT and self.new.kind(new_driver[0]) == "comb":
                key = self.new.master(new_driver[0]).functions[new_driver[1]].key
            match = None
            for pin in left:
                _, start_driver = self.root(self.start, start_pins.get(pin))
                if (key and start_driver and start_driver[0] is not PORT and self.start.kind(start_driver[0]) == "comb"
                        and self.start.master(start_driver[0]).functions[start_driver[1]].key == key):
                    match = pin
                    break
            match = match or left[0]
            left.remove(match)
            pairs.append((match, net))
        return pairs

    def settle(self, endpoint_pins, removed):
        """Drop claimed gates that something outside the change still needs with their old function: the fan-in of
        every other sink, of kept pins of claimed gates and of the start nets reused, until none is left."""
        removed = set(removed)
        start = self.start
        while True:
            plans = {gate: dict(plan) for gate, plan in self.plans.items()}
            sinks = []
            for net, loads in start.loads.items():
                root = self.root(start, net)[0]
                for name, pin in loads:
                    if (name, pin) in endpoint_pins or name in removed:
                        continue
                    if name in plans:
                        value = self.value(plans[name][pin])
                        if value in self.claims and self.root(start, self.claimed_net(value))[0] == root:
                            continue
                        if self.start_signatures.net.get(net) == value:
                            sinks.append(net)
                        continue
                    if name is not PORT and start.kind(name) == "comb":
                        continue
                    sinks.append(net)
            needed = set()
            stack = sinks
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen or net is None:
                    continue
                seen.add(net)
                driver = start.driver.get(net)
                if driver is None or driver[0] is PORT or start.kind(driver[0]) != "comb":
                    continue
                needed.add(driver[0])
                master_name, pins = start.cells[driver[0]]
                stack.extend(pins.get(pin) for pin in start.library[master_name].inputs)
            dropped = sorted(gate for gate in self.claimed if gate in needed)
            if not dropped:
                break
            for gate in dropped:
                del self.claims[self.claimed.pop(gate)]
                del self.plans[gate]
        stack = [start.cells[gate][1].get(start.master(gate).outputs[0]) for gate in self.claimed]
        while stack:
            net = stack.pop()
            if net is None or net in self.tainted:
                continue
            self.tainted.add(net)
            for name, pin in start.loads.get(net, []):
                if name is not PORT and start.kind(name) == "comb":
                    stack.extend(start.cells[name][1].get(output) for output in start.master(name).outputs)

    def claimed_net(self, value):
        gate = self.claims[value]
        return self.start.cells[gate][1].get(self.start.master(gate).outputs[0])

    def same(self, result, start_net):
        """Whether a start pin on start_net already carries result."""
        if result[0] != "net" or start_net is None:
            return False
        return result[1] == start_net or result[1] == self.root(self.start, start_net)[0]

    # realisation of nets of the new netlist

    def resolve(self, net):
        """What serves a net of the new netlist in the patched database: a start net, a new net or a constant."""
        value = self.value(net)
        if value in self.target:
            return self.target[value]
        found = None
        if self.reuse and value not in self.start_net and value not in self.claims:
            found = self.reuse.find(net)
            if found and found[1] in self.tainted:
                found = None
        if net in CONSTANTS:
            result = ("constant", "0" if CONSTANTS[net] == "x" else CONSTANTS[net])
            if CONSTANTS[net] == "x":
                self.undriven.append(net)
        elif value in CONSTANT_SIGNATURES:
            result = ("constant", CONSTANT_SIGNATURES[value])
        elif value == self.new_signatures.open or value == self.new_signatures.undriven:
            self.undriven.append(net)
            result = ("constant", "0")
        elif value in self.claims:
            result = ("net", self.claimed_net(value))
            self.reused["rewired"] += 1
        elif value in self.start_net and self.start_net[value] not in self.tainted:
            result = ("net", self.start_net[value])
            self.reused["structure"] += 1
        elif found and found[0] == "equal":
            result = ("net", found[1])
            self.reused["proof"] += 1
        elif found and self.inverter:
            cell = self.new_cell_name()
            output = self.new_net_name()
            self.cells.append((cell, self.inverter, None))
            self.pins.append((cell, self.new.library[self.inverter].inputs[0], found[1]))
            self.pins.append((cell, self.new.library[self.inverter].outputs[0], output))
            result = ("net", output)
            self.reused["proof, inverted"] += 1
        else:
            result = self.copy(net, value)
        self.target[value] = result
        return result

    def copy(self, net, value):
        define = self.new_signatures.define.get(value)
        if define is None:
            raise PatchError(f"net {net} of the new netlist has no defining driver")
        name, pin = define
        if name == "loop":
            raise PatchError(f"net {net} of the new netlist closes a combinational loop")
        if name is PORT:
            raise PatchError(f"port {pin} of the new netlist is not in the start database")
        master_name, pins = self.new.cells[name]
        master = self.new.library[master_name]
        if master.kind == "comb":
            cell = self.new_cell_name()
            output = self.new_net_name()
            result = ("net", output)
            self.target[value] = result
            self.cells.append((cell, master_name, name))
            for input_pin in master.inputs:
                self.connect(cell, input_pin, self.resolve(pins.get(input_pin)), "data")
            self.pins.append((cell, pin, output))
            return result
        if master.kind in REGISTER_KINDS:
            output = self.new_net_name()
            self.pins.append((name, pin, output))
            self.target[value] = ("net", output)
            self.add_register(name)
            return ("net", output)
        raise PatchError(f"{master.kind} {name} of the new netlist is not in the start database")

    def add_register(self, name):
        if name in self.created:
            return
        self.created.add(name)
        master_name, pins = self.new.cells[name]
        master = self.new.library[master_name]
        self.flops.append((name, master_name, master.kind))
        for pin in master.inputs:
            self.connect(name, pin, self.resolve(pins.get(pin)), master.roles.get(pin, "data"))

    def rewire(self):
        for gate in sorted(self.plans):
            for pin, net in self.plans[gate]:
                result = self.resolve(net)
                if not self.same(result, self.start.cells[gate][1].get(pin)):
                    self.connect(gate, pin, result, "data", move=True)

    def connect(self, name, pin, target, role, move=False):
        kind, value = target
        if role in ("clock", "reset", "scan_enable"):
            self.marked.append((name, pin, role, value if kind == "net" else f"1'b{value}"))
        elif kind == "constant":
            self.constants.append((name, pin, value))
        elif move:
            self.moves.append((name, pin, value))
        else:
            self.pins.append((name, pin, value))


def reached_registers(netlist, net, limit=20000):
    """Boundary cells and output ports that net reaches through combinational cells."""
    reached, seen, todo = set(), set(), [net]
    while todo:
        current = todo.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            raise PatchError(f"the fan-out of {net} passes more than {limit} nets")
        for load, _ in netlist.loads.get(current, []):
            if load is PORT:
                reached.add(("port", current))
                continue
            master_name, pins = netlist.cells[load]
            master = netlist.library[master_name]
            if master.kind in BOUNDARY_KINDS:
                reached.add(load)
                continue
            todo.extend(pins.get(pin) for pin in master.outputs)
    return reached


def split_merged(new, start, patch, pairs, log):
    """A register of the new netlist that the old netlist merged into its twin (equal next state from the same
    reset) gets a flop of its own, and the start loads of the twin's output whose fan-out reaches only registers
    that read the register in the new netlist move to it, so that each register of the new netlist has a partner
    of its own name. A start gate that serves both is copied onto the new flop's side, up to eight gates deep;
    deeper sharing stops the patch. Returns the number of load pins moved."""
    moved = 0
    for name, twin in sorted(pairs.items()):
        master = new.master(name)
        if len(master.outputs) != 1 or start.master(twin).kind != master.kind:
            raise PatchError(f"merged register {name} and its twin {twin} are not alike")
        output = master.outputs[0]
        own = reached_registers(new, new.cells[name][1].get(output))
        other = reached_registers(new, new.cells[twin][1].get(output))
        only_own = own - other
        patch.add_register(name)
        net = patch.new_net_name()
        patch.pins.append((name, output, net))

        def split(start_net, own_net, depth):
            count = 0
            for load, pin in list(start.loads.get(start_net, [])):
                if load is PORT:
                    raise PatchError(f"merged register {name}: port {pin} reads its twin's output")
                load_master = start.master(load)
                if load_master.kind in BOUNDARY_KINDS:
                    # a register or macro on the twin's output: it moves when its pin reads the register in
                    # the new netlist; scan inputs, which the new netlist lacks, stay on the twin
                    new_load = new.cells.get(load)
                    if new_load and new_load[1].get(pin) == new.cells[name][1].get(output):
                        patch.moves.append((load, pin, own_net))
                        count += 1
                    continue
                reach = set()
                for out in load_master.outputs:
                    reach |= reached_registers(start, start.cells[load][1].get(out))
                if not reach & own:
                    continue
                if reach <= only_own:
                    patch.moves.append((load, pin, own_net))
                    count += 1
                    continue
                if len(load_master.outputs) != 1 or depth >= 8:
                    raise PatchError(f"merged register {name}: start gate {load} serves it and its twin {twin}")
                # the shared gate is copied: the copy reads the new flop's side where the gate reads the
                # twin's, and the gate's other inputs as they are
                copy = patch.new_cell_name()
                copy_net = patch.new_net_name()
                load_pins = start.cells[load][1]
                patch.cells.append((copy, start.cells[load][0], None))
                for input_pin in load_master.inputs:
                    patch.pins.append((copy, input_pin, own_net if load_pins.get(input_pin) == start_net
                                       else load_pins.get(input_pin)))
                patch.pins.append((copy, load_master.outputs[0], copy_net))
                count += split(load_pins.get(load_master.outputs[0]), copy_net, depth + 1)
            return count

        count = split(start.cells[twin][1].get(output), net, 0)
        if count == 0:
            raise PatchError(f"merged register {name}: no start load of its twin {twin} moves to it")
        log(f"merged register {name} split from {twin}: {count} load pins move to it")
        moved += count
    return moved


def group_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name.replace("\\", ""))
    if len(parts) == 1:
        return "(top)"
    units = []
    found = 0
    for part in parts[:-1]:
        units.append(re.sub(r"\[\d+\]$", "[*]", part) if part.startswith("g_") else part)
        if part.startswith("u_"):
            found += 1
            if found == 2:
                break
    return ".".join(units)


def in_rtl_change(group):
    return any(group == unit or group.startswith(unit + ".") for unit in RTL_GROUPS)


def tcl_word(text):
    text = str(text)
    if text and re.fullmatch(r"[A-Za-z0-9_./:\-]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        raise PatchError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_list(name, rows, note=None):
    lines = [f"# {note}"] if note else []
    if not rows:
        return lines + [f"set {name} {{}}"]
    lines.append(f"set {name} {{")
    for row in rows:
        if isinstance(row, (tuple, list)):
            lines.append("    {" + " ".join(tcl_word(item) for item in row) + "}")
        else:
            lines.append("    " + tcl_word(row))
    lines.append("}")
    return lines


def clock_tree_cells(start):
    library = start.library
    cells = set()
    stack = []
    for name, (master_name, pins) in start.cells.items():
        master = library[master_name]
        for pin in master.inputs:
            if master.roles.get(pin) == "clock" and pins.get(pin) is not None:
                stack.append(pins[pin])
        if name.startswith(CLOCK_TREE_NAMES):
            cells.add(name)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = start.driver.get(net)
        if driver is None or driver[0] is PORT:
            continue
        master_name, pins = start.cells[driver[0]]
        master = library[master_name]
        if master.kind == "comb" and len(master.inputs) == 1:
            cells.add(driver[0])
            if pins.get(master.inputs[0]) is not None:
                stack.append(pins[master.inputs[0]])
    return cells


def dead_cells(start, patch, removed, protected):
    library = start.library
    loads = {net: set(pins) for net, pins in start.loads.items()}
    lost = []
    for name, pin, *_ in patch.moves + patch.marked + patch.constants:
        if name in start.cells:
            net = start.cells[name][1].get(pin)
            if net is not None and (name, pin) in loads.get(net, ()):
                loads[net].discard((name, pin))
                lost.append(net)
    for port, _ in patch.port_moves:
        loads[port].discard((PORT, port))
        lost.append(port)
    for name, pin, net in patch.pins + patch.moves:
        loads.setdefault(net, set()).add((name, pin))
    for name, pin, _, net in patch.marked:
        loads.setdefault(net, set()).add((name, pin))
    gone = set(removed)
    for name in removed:
        master_name, pins = start.cells[name]
        for pin in library[master_name].inputs:
            net = pins.get(pin)
            if net is not None:
                loads[net].discard((name, pin))
                lost.append(net)
    dead, idle_ties = [], []
    while lost:
        net = lost.pop()
        if loads.get(net):
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] is PORT or driver[0] in gone:
            continue
        name = driver[0]
        master_name, pins = start.cells[name]
        master = library[master_name]
        if master.kind == "tie":
            idle_ties.append(name)
            gone.add(name)
            continue
        if master.kind != "comb" or name in protected or name.startswith("<assign>"):
            continue
        if any(loads.get(pins.get(pin)) for pin in master.outputs if pins.get(pin) is not None):
            continue
        gone.add(name)
        dead.append(name)
        for pin in master.inputs:
            input_net = pins.get(pin)
            if input_net is not None:
                loads[input_net].discard((name, pin))
                lost.append(input_net)
    return sorted(dead), sorted(idle_ties)


def scan_bypass(start, removed, protected):
    """Scan pins that a removed register fed, rejoined to the register's own scan input."""
    rows = []
    for name in removed:
        master_name, pins = start.cells[name]
        master = start.library[master_name]
        scan_in = [pins.get(pin) for pin in master.inputs if master.roles.get(pin) == "scan_in"]
        for pin in master.outputs:
            net = pins.get(pin)
            stack = [net] if net else []
            while stack:
                current = stack.pop()
                for load, load_pin in start.loads.get(current, []):
                    if load is PORT:
                        rows.append(("port", load_pin, scan_in[0] if scan_in else ""))
                        continue
                    load_master = start.master(load)
                    if load_master.kind == "comb" and len(load_master.inputs) == 1 and load in protected:
                        continue
                    role = load_master.roles.get(load_pin)
                    if role == "scan_in" or (load_master.kind == "latch" and load not in start.origin):
                        rows.append((load, load_pin, scan_in[0] if scan_in and scan_in[0] else ""))
    return rows


def patched_netlist(start, patch, removed, dead):
    """The start netlist with the patch applied, for the check of the patch against the new netlist."""
    patched = Netlist.__new__(Netlist)
    patched.path = start.path + " (patched)"
    patched.library = start.library
    patched.name = start.name
    patched.ports = dict(start.ports)
    patched.ranges = dict(start.ranges)
    patched.assigns = start.assigns
    patched.origin = start.origin
    gone = set(removed) | set(dead)
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in start.cells.items() if name not in gone}
    for name, master, _ in patch.cells:
        patched.cells[name] = (master, {})
    for name, master, _ in patch.flops:
        patched.cells[name] = (master, {})
    for name, pin, net in patch.pins + patch.moves:
        patched.cells[name][1][pin] = net
    for name, pin, value in patch.constants:
        patched.cells[name][1][pin] = f"1'b{value}"
    for name, pin, _, net in patch.marked:
        patched.cells[name][1][pin] = net
    for port, net in patch.port_moves:
        for name, (master, pins) in list(patched.cells.items()):
            for pin, connected in pins.items():
                if connected == port and pin in start.library[master].outputs:
                    pins[pin] = f"<detached>{port}"
        patched.assigns += 1
        patched.cells[f"<assign>{patched.assigns}"] = ("<assign>", {"A": net, "Y": port})
    patched.index()
    return patched


def check_patch(start, new, patch, removed, dead, facts, arguments, log):
    """Every endpoint of the new netlist against the patched start netlist, by signature or by proof."""
    mark = time.time()
    patched = patched_netlist(start, patch, removed, dead)
    old_alias, new_alias = facts["old_alias"], facts["new_alias"]
    inversions = facts["inversions"]
    # a register split from its merged twin is its twin's equal, as the matching found
    patched_signatures = Signatures(patched, {**old_alias, **facts["splits"]}, inversions)
    new_signatures = facts["new_signatures"]
    sweep = None
    if arguments.passes > 0:
        patched_simulation, new_simulation = simulate(patched, new, patched_signatures, new_signatures, arguments,
                                                      complements=True)
        sweep = Sweep(patched, new, patched_signatures, new_signatures, patched_simulation, new_simulation,
                      arguments, lambda text: log("check " + text))
    patched_points = endpoints(patched)
    kept = set(facts["kept_in_start"])
    verdicts = collections.Counter()
    failures, undecided = [], []
    for (instance, pin), net in sorted(facts["new_points"].items(), key=lambda item: (str(item[0][0]), item[0][1])):
        target = instance if instance is PORT or instance in patched.cells else new_alias.get(instance, instance)
        key = (target, pin)
        if key in kept:
            verdicts["kept back-end change"] += 1
            continue
        if key not in patched_points:
            failures.append(key)
            verdicts["missing"] += 1
            continue
        other = patched_points[key]
        if (new_signatures.open if net is None else new_signatures.net[net]) == \
                (patched_signatures.open if other is None else patched_signatures.net[other]):
            verdicts["equal in structure"] += 1
            continue
        verdict = sweep.equal(net, other) if sweep else "unknown"
        verdicts[verdict] += 1
        if verdict == "disproven":
            failures.append(key)
        elif verdict == "unknown":
            undecided.append(key)
    log("check of the patched database: " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(verdicts.items()))
        + f" ({time.time() - mark:.1f} s)")
    return {"verdicts": dict(verdicts), "failures": [f"{name}/{pin}" for name, pin in failures],
            "undecided": [f"{name}/{pin}" for name, pin in undecided]}


def dangling_loads(start, patch, removed, dead, bypass):
    moved = {(name, pin) for name, pin, *_ in patch.moves + patch.marked + patch.constants}
    moved |= {(name, pin) for name, pin, _ in bypass}
    moved |= {(PORT, port) for port, _ in patch.port_moves}
    gone = set(removed) | set(dead)
    rows = []
    for name in removed:
        master_name, pins = start.cells[name]
        for pin in start.library[master_name].outputs:
            for load in start.loads.get(pins.get(pin), []):
                if load[0] not in gone and load not in moved:
                    rows.append(load)
    return sorted(rows, key=str)


def run(arguments, log):
    started = time.time()
    timings = {}
    library = read_library(library_files(arguments))
    log(f"liberty: {len(library)} cells")

    netlists = {}
    for role in ("old", "new", "start"):
        mark = time.time()
        netlists[role] = Netlist(getattr(arguments, role), library)
        timings[f"read {role}"] = time.time() - mark
        log(f"{role}: {len(netlists[role].cells)} instances, {len(netlists[role].ports)} port bits "
            f"({timings[f'read {role}']:.1f} s)")
    old, new, start = netlists["old"], netlists["new"], netlists["start"]
    start.origin = set(old.cells)
    for port, direction in new.ports.items():
        if start.ports.get(port) != direction:
            raise PatchError(f"port {port} ({direction}) of the new netlist is not an {direction} of the start database")

    # register matching and signatures
    mark = time.time()
    inversions = {}
    old_alias, new_alias, old_signatures, new_signatures = match_registers(old, new, inversions, arguments, log)
    start_signatures = Signatures(start, old_alias, inversions)
    timings["matching"] = time.time() - mark
    loops = {"old": len(old_signatures.loops), "new": len(new_signatures.loops), "start": len(start_signatures.loops)}

    new_points = endpoints(new)
    old_points = endpoints(old)
    start_points = endpoints(start)
    for name, twin in old_alias.items():
        for pin in new.master(twin).inputs:
            if (name, pin) in start_points:
                new_points[(name, pin)] = new.cells[twin][1].get(pin)

    def start_name(instance):
        if instance is PORT or instance in start.cells:
            return instance
        return new_alias.get(instance, instance)

    def old_name(instance):
        if instance is PORT or instance in old_alias:
            return instance
        return new_alias.get(instance, instance)

    old_registers, new_registers = set(old.registers()), set(new.registers())
    kept = new_registers | set(new_alias.values()) | set(old_alias)
    removed = sorted(name for name in old_registers - kept if name in start.cells)
    lost_in_start = sorted(name for name in old_registers if name not in start.cells)
    new_instances = sorted(name for name in new_registers if start_name(name) not in start.cells)
    for name in new.cells:
        if new.kind(name) in ("macro", "pad") and name not in start.cells:
            raise PatchError(f"{new.kind(name)} {name} of the new netlist is not in the start database")

    def value_of(signatures, net):
        return signatures.open if net is None else signatures.net[net]

    # endpoints against the old netlist
    changed, fresh, kept_in_start, conflicts = [], [], [], []
    unchanged = 0
    for (instance, pin), net in sorted(new_points.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        target = start_name(instance)
        if target is not PORT and target not in start.cells:
            fresh.append((instance, pin))
            continue
        key = (target, pin)
        if key not in start_points:
            raise PatchError(f"{target}/{pin} of the new netlist has no pin in the start database")
        value = value_of(new_signatures, net)
        start_value = value_of(start_signatures, start_points[key])
        old_key = (old_name(instance), pin)
        reference = value_of(old_signatures, old_points[old_key]) if old_key in old_points else start_value
        if value == reference:
            unchanged += 1
            if reference != start_value:
                kept_in_start.append(key)
            continue
        changed.append(((instance, pin), key, old_key))
        if reference != start_value:
            conflicts.append(key)
    log(f"endpoints: {len(new_points)} in the new netlist, {unchanged} unchanged ({len(kept_in_start)} of them "
        f"changed by the back end), {len(changed)} changed, {len(fresh)} on new registers")

    # functional comparison: simulation for candidates, then proof
    mark = time.time()
    quiet, unproven = [], []
    verdicts = collections.Counter()
    patterns = arguments.width * arguments.passes
    sweep = None
    if arguments.passes > 0:
        old_simulation, new_simulation = simulate(old, new, old_signatures, new_signatures, arguments, complements=True)
        timings["simulation"] = time.time() - mark
        mark = time.time()
        sweep = Sweep(old, new, old_signatures, new_signatures, old_simulation, new_simulation, arguments, log)
        functional, noise = [], []
        conflict_keys = set(conflicts)
        for item in changed:
            (instance, pin), key, old_key = item
            new_net = new_points[(instance, pin)]
            if old_key not in old_points or key in conflict_keys:
                functional.append(item)
                verdicts["no old counterpart or changed by the back end"] += 1
                continue
            old_net = old_points[old_key]
            simulated = new_simulation.fingerprint[new_net] == old_simulation.fingerprint[old_net]
            verdict = sweep.equal(new_net, old_net)
            verdicts[f"{verdict}, simulation {'equal' if simulated else 'different'}"] += 1
            if verdict == "proven" or (verdict == "unknown" and simulated and arguments.unproven == "keep"):
                noise.append(item)
                if verdict == "unknown":
                    unproven.append(key)
                if not new_simulation.toggles(new_net, 1):
                    quiet.append(key)
            else:
                functional.append(item)
        timings["proof"] = time.time() - mark
        to_patch = functional
    else:
        functional, noise, to_patch = list(changed), [], list(changed)
    log("endpoint verdicts: " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(verdicts.items())))

    # cones
    mark = time.time()
    reuse = Reuse(sweep, start, start_signatures, old_signatures) if sweep and arguments.reuse else None
    protected = clock_tree_cells(start)
    patch = Patch(new, start, new_signatures, start_signatures, reuse, protected)
    if arguments.rewire:
        for (instance, pin), (target, target_pin), _ in to_patch:
            if target is not PORT:
                patch.claim(new_points[(instance, pin)], start.cells[target][1].get(target_pin))
        claimed = len(patch.claimed)
        patch.settle({key for _, key, _ in to_patch}, removed)
        log(f"rewiring: {claimed} start gates claimed, {len(patch.claimed)} kept after their loads were checked")
    for name in new_instances:
        patch.add_register(name)
    for (instance, pin), (target, target_pin), _ in to_patch:
        result = patch.resolve(new_points[(instance, pin)])
        if target is PORT:
            if result[0] != "net":
                raise PatchError(f"port {target_pin} would be tied to a constant")
            patch.port_moves.append((target_pin, result[1]))
            continue
        if patch.same(result, start.cells[target][1].get(target_pin)):
            continue
        role = start.master(target).roles.get(target_pin, "data")
        patch.connect(target, target_pin, result, role, move=True)
    patch.rewire()
    splits = {} if arguments.keep_merged else \
        {name: twin for name, twin in new_alias.items() if twin in new_registers and twin in start.cells}
    split_merged(new, start, patch, splits, log)
    for rows in (patch.moves, patch.marked, patch.constants):
        rows[:] = list(dict.fromkeys(rows))
    dead, idle_ties = dead_cells(start, patch, removed, protected)
    bypass = scan_bypass(start, removed, protected)
    dangling = dangling_loads(start, patch, removed, dead, bypass)
    if dangling:
        raise PatchError(f"{len(dangling)} start pins would still read a removed register, "
                         f"first {dangling[0][0]}/{dangling[0][1]}")
    timings["patch"] = time.time() - mark

    # check
    mark = time.time()
    check = check_patch(start, new, patch, removed, dead,
                        {"old_alias": old_alias, "new_alias": new_alias, "inversions": inversions, "splits": splits,
                         "new_signatures": new_signatures, "new_points": new_points, "kept_in_start": kept_in_start},
                        arguments, log)
    timings["check"] = time.time() - mark
    timings["total"] = time.time() - started

    facts = {"changed": changed, "functional": functional, "noise": noise, "quiet": quiet, "fresh": fresh,
             "unproven": unproven, "verdicts": dict(verdicts), "sweep": dict(sweep.counts) if sweep else {},
             "removed": removed, "lost_in_start": lost_in_start, "dead": dead, "idle_ties": idle_ties,
             "kept_in_start": kept_in_start, "conflicts": conflicts, "old_alias": old_alias, "new_alias": new_alias,
             "loops": loops, "patterns": patterns, "timings": timings, "endpoints": len(new_points), "splits": splits}
    summary = summarise(netlists, patch, facts)
    summary["check"] = check
    write_outputs(arguments, patch, summary, removed, dead, idle_ties, bypass)
    if check["failures"]:
        raise PatchError(f"the patched database differs from the new netlist at {len(check['failures'])} endpoints, "
                         f"first {check['failures'][0]} (outputs written for inspection)")
    log(f"patch: {len(patch.cells)} cells and {len(patch.flops)} registers added, {len(patch.moves)} pins moved, "
        f"{len(removed)} registers removed, {len(dead)} dead cells ({timings['total']:.1f} s)")
    return summary


def summarise(netlists, patch, facts):
    def by_group(items):
        counts = collections.Counter(group_of(item[1][0]) if item[1][0] is not PORT else "(ports)" for item in items)
        return dict(sorted(counts.items()))

    def outside(items):
        return sum(1 for item in items if item[1][0] is PORT or not in_rtl_change(group_of(item[1][0])))

    start = netlists["start"]
    new_cells = netlists["new"].cells
    added = collections.Counter(master for _, master, _ in patch.cells)
    registers = collections.Counter(master for _, master, _ in patch.flops)
    dead_masters = collections.Counter(start.cells[name][0] for name in facts["dead"])
    return {
        "inputs": {role: netlists[role].path for role in ("old", "new", "start")},
        "instances": {role: len(netlists[role].cells) for role in ("old", "new", "start")},
        "endpoints": facts["endpoints"],
        "endpoints_on_new_registers": len(facts["fresh"]),
        "kept_back_end_changes": len(facts["kept_in_start"]),
        "kept_back_end_changes_list": [f"{name}/{pin}" for name, pin in facts["kept_in_start"]],
        "conflicts_with_back_end": [f"{name}/{pin}" for name, pin in facts["conflicts"]],
        "changed_structurally": len(facts["changed"]),
        "changed_structurally_by_group": by_group(facts["changed"]),
        "changed_structurally_outside_rtl_change": outside(facts["changed"]),
        "simulation_patterns": facts["patterns"],
        "changed_functionally": len(facts["functional"]),
        "changed_functionally_by_group": by_group(facts["functional"]),
        "changed_functionally_outside_rtl_change": outside(facts["functional"]),
        "changed_functionally_outside_rtl_change_list": [f"{item[1][0]}/{item[1][1]}" for item in facts["functional"]
                                                         if item[1][0] is PORT or not in_rtl_change(group_of(item[1][0]))],
        "synthesis_noise": len(facts["noise"]),
        "synthesis_noise_by_group": by_group(facts["noise"]),
        "synthesis_noise_never_toggled": len(facts["quiet"]),
        "synthesis_noise_unproven": [f"{name}/{pin}" for name, pin in facts["unproven"]],
        "endpoint_verdicts": facts["verdicts"],
        "sweep": facts["sweep"],
        "registers_renamed": {name: twin for name, twin in sorted(facts["new_alias"].items()) if twin not in new_cells},
        "registers_merged_in_new": dict(sorted(facts["old_alias"].items())),
        "registers_merged_in_old": {name: twin for name, twin in sorted(facts["new_alias"].items()) if twin in new_cells},
        "registers_split": dict(sorted(facts["splits"].items())),
        "registers_added": len(patch.flops),
        "registers_added_by_master": dict(sorted(registers.items())),
        "cells_added": len(patch.cells),
        "cells_added_by_master": dict(sorted(added.items())),
        "nets_added": len(patch.nets),
        "start_gates_rewired": len(patch.claimed),
        "start_nets_reused": dict(patch.reused),
        "pins_moved": len(patch.moves),
        "pins_marked": len(patch.marked),
        "pins_tied": len(patch.constants),
        "ports_moved": len(patch.port_moves),
        "registers_removed": facts["removed"],
        "registers_missing_in_start": facts["lost_in_start"],
        "cells_dead": len(facts["dead"]),
        "cells_dead_by_master": dict(sorted(dead_masters.items())),
        "ties_left_idle": len(facts["idle_ties"]),
        "undriven_nets_read": sorted(set(patch.undriven)),
        "combinational_loops": facts["loops"],
        "seconds": {step: round(value, 1) for step, value in facts["timings"].items()},
    }


def write_outputs(arguments, patch, summary, removed, dead, idle_ties, bypass):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [
        "# functional patch of revision 2 on the start database, written by scripts/eco_patch.py",
        "# names are database names (escaped brackets); registers keep the new netlist's names",
        "",
        f"set eco_start {tcl_word(summary['inputs']['start'])}",
        f"set eco_new {tcl_word(summary['inputs']['new'])}",
        "",
    ]
    lines += tcl_list("eco_cells", [(name, master) for name, master, _ in patch.cells],
                      "combinational cells to add: name master")
    lines.append("")
    lines += tcl_list("eco_flops", patch.flops, "registers to add: name master kind, to be mapped to scan flops")
    lines.append("")
    lines += tcl_list("eco_nets", patch.nets, "nets to add")
    lines.append("")
    lines += tcl_list("eco_pins", patch.pins, "connections of the added cells: instance pin net")
    lines.append("")
    lines += tcl_list("eco_moves", patch.moves, "start pins that move to another net: instance pin net")
    lines.append("")
    lines += tcl_list("eco_port_moves", patch.port_moves, "output ports that move to another net: port net")
    lines.append("")
    lines += tcl_list("eco_marked", patch.marked,
                      "clock, reset and scan enable pins for the stage to connect: instance pin role logical_net")
    lines.append("")
    lines += tcl_list("eco_constants", patch.constants, "pins to tie: instance pin value")
    lines.append("")
    lines += tcl_list("eco_removed", removed, "registers to remove")
    lines.append("")
    lines += tcl_list("eco_scan_bypass", bypass, "scan pins fed by a removed register: instance pin net")
    lines.append("")
    lines += tcl_list("eco_dead", dead, "start cells left without load")
    lines.append("")
    lines += tcl_list("eco_idle_ties", idle_ties, "tie cells left without load")
    lines.append("")
    (out / "eco_patch.tcl").write_text("\n".join(lines) + "\n")
    (out / "eco_patch.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "eco_patch.txt").write_text(report(summary))


def report(summary):
    def table(title, counts, total=None):
        rows = [title]
        width = max([len(key) for key in counts] + [10])
        for key, value in counts.items():
            rows.append(f"  {key:<{width}}  {value:>7}")
        if total is not None:
            rows.append(f"  {'total':<{width}}  {total:>7}")
        return rows + [""]

    lines = ["Functional patch of revision 2", ""]
    for role, path in summary["inputs"].items():
        lines.append(f"{role:<6} {path} ({summary['instances'][role]} instances)")
    lines += ["",
              f"endpoints of the new netlist: {summary['endpoints']}, on new registers {summary['endpoints_on_new_registers']}",
              f"kept changes of the back end: {summary['kept_back_end_changes']} endpoints, "
              f"conflicts with the back end: {len(summary['conflicts_with_back_end'])}",
              f"changed in structure: {summary['changed_structurally']}, outside the RTL change "
              f"{summary['changed_structurally_outside_rtl_change']}",
              f"changed in function: {summary['changed_functionally']}, outside the RTL change "
              f"{summary['changed_functionally_outside_rtl_change']}",
              f"synthesis noise (changed in structure, proven equal in function): {summary['synthesis_noise']}",
              "verdicts on the endpoints changed in structure ("
              f"{summary['simulation_patterns']} random patterns, then proof): "
              + ", ".join(f"{count} {verdict}" for verdict, count in sorted(summary["endpoint_verdicts"].items())),
              f"sweep of the new netlist: {summary['sweep'].get('proven', 0)} nets proven equal to old nets, "
              f"{summary['sweep'].get('disproven', 0)} disproven, {summary['sweep'].get('unknown', 0)} undecided", ""]
    groups = sorted(set(summary["changed_structurally_by_group"]) | set(summary["changed_functionally_by_group"]))
    width = max([len(group) for group in groups] + [10])
    lines.append("changed endpoints by group")
    lines.append(f"  {'group':<{width}}  structure  function  in RTL change")
    for group in groups:
        lines.append(f"  {group:<{width}}  {summary['changed_structurally_by_group'].get(group, 0):>9}  "
                     f"{summary['changed_functionally_by_group'].get(group, 0):>8}  "
                     f"{'yes' if group != '(ports)' and in_rtl_change(group) else 'no'}")
    lines.append("")
    lines += table("registers added by master", summary["registers_added_by_master"], summary["registers_added"])
    lines += table("cells added by master", summary["cells_added_by_master"], summary["cells_added"])
    lines += table("dead start cells by master", summary["cells_dead_by_master"], summary["cells_dead"])
    lines += [f"nets added: {summary['nets_added']}, start gates rewired: {summary['start_gates_rewired']}",
              "start nets reused: " + ", ".join(f"{count} by {way}" for way, count in sorted(summary["start_nets_reused"].items())),
              f"pins moved: {summary['pins_moved']}, marked for the stage: {summary['pins_marked']}, "
              f"tied: {summary['pins_tied']}, ports moved: {summary['ports_moved']}",
              f"registers removed: {len(summary['registers_removed'])}",
              f"ties left idle: {summary['ties_left_idle']}",
              f"undriven nets read by the patch: {len(summary['undriven_nets_read'])}",
              f"combinational loops cut: {summary['combinational_loops']}", ""]
    for title, key in (("registers renamed by synthesis (new: start)", "registers_renamed"),
                       ("registers merged in the new netlist (start: kept twin)", "registers_merged_in_new"),
                       ("registers merged in the old netlist (new: start twin)", "registers_merged_in_old"),
                       ("registers split from their twin, with the loads that read them", "registers_split")):
        lines.append(title)
        lines += [f"  {name}: {alias}" for name, alias in summary[key].items()] or ["  none"]
        lines.append("")
    check = summary.get("check", {})
    lines.append("check of the patched database against the new netlist: "
                 + ", ".join(f"{count} {verdict}" for verdict, count in sorted(check.get("verdicts", {}).items())))
    lines.append(f"  differ: {len(check.get('failures', []))}, undecided: {len(check.get('undecided', []))}")
    lines.append("")
    lines.append("seconds: " + ", ".join(f"{step} {value}" for step, value in summary["seconds"].items()))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist written from the routed start database")
    parser.add_argument("--out", required=True, help="folder for eco_patch.tcl, .json and .txt")
    parser.add_argument("--liberty", action="append", help="liberty file (repeat); the kit's typical views by default")
    parser.add_argument("--passes", type=int, default=16, help="simulation passes; 0 keeps the structural result")
    parser.add_argument("--width", type=int, default=4096, help="patterns per pass")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-reuse", dest="reuse", action="store_false",
                        help="copy every structurally new net instead of reusing start nets proven equal")
    parser.add_argument("--no-rewire", dest="rewire", action="store_false",
                        help="copy the changed cones instead of rewiring start gates of the same function")
    parser.add_argument("--keep-merged", action="store_true",
                        help="let a register that the old netlist merged into a twin stay merged in the patched "
                             "database, instead of splitting it off with the loads that read it")
    parser.add_argument("--conflicts", type=int, default=2000, help="conflict limit of one proof")
    parser.add_argument("--cone", type=int, default=4000, help="gate limit of one proof")
    parser.add_argument("--unproven", choices=("keep", "patch"), default="patch",
                        help="an endpoint that simulation finds equal but no proof decides: keep the start logic or patch it")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        run(arguments, lambda text: print(text, flush=True))
    except PatchError as error:
        print(f"eco_patch: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
