#!/usr/bin/env python3
# Reset-domain crossings of a gate netlist

import argparse
import gzip
import re
import sys
import time
import tomllib
from collections import deque

X = 2
PREFIX = "reset crossings:"


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def count(number, singular, plural=None):
    return f"{number} {singular if number == 1 else plural or singular + 's'}"


# Boolean functions of the Liberty files

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


class Function:
    def __init__(self, text, where):
        self.text = text
        self.variables = []
        self.where = where
        tokens = []
        for match in FUNCTION_TOKEN.finditer(text.strip()):
            name, constant, other = match.groups()
            if name is not None:
                tokens.append(("name", name))
                if name not in self.variables:
                    self.variables.append(name)
            elif constant is not None:
                tokens.append(("constant", int(constant)))
            elif other in "!'*&+|^()":
                tokens.append(("operator", other))
            else:
                fail(f"{where}: cannot read the function \"{text}\"")
        self.tokens = tokens
        self.position = 0
        tree = self.parse_or()
        if self.position != len(tokens):
            fail(f"{where}: cannot read the function \"{text}\"")
        self.variables = tuple(self.variables)
        if len(self.variables) > 12:
            fail(f"{where}: the function \"{text}\" has too many inputs")
        index = {name: position for position, name in enumerate(self.variables)}
        self.table = bytes(self.value(tree, index, row) for row in range(1 << len(self.variables)))
        self.cache = {}
        self.relevance_cache = {}
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in (("operator", "+"), ("operator", "|")):
            self.position += 1
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                self.position += 1
            elif not (kind in ("name", "constant") or (kind, value) in (("operator", "!"), ("operator", "("))):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == ("operator", "^"):
            self.position += 1
            node = ("xor", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == ("operator", "!"):
            self.position += 1
            return ("not", self.parse_not())
        node = self.parse_primary()
        while self.peek() == ("operator", "'"):
            self.position += 1
            node = ("not", node)
        return node

    def parse_primary(self):
        kind, value = self.peek()
        self.position += 1
        if kind == "name":
            return ("name", value)
        if kind == "constant":
            return ("constant", value)
        if (kind, value) == ("operator", "("):
            node = self.parse_or()
            if self.peek() != ("operator", ")"):
                fail(f"{self.where}: unbalanced parentheses in \"{self.text}\"")
            self.position += 1
            return node
        fail(f"{self.where}: cannot read the function \"{self.text}\"")

    def value(self, node, index, row):
        kind = node[0]
        if kind == "name":
            return (row >> index[node[1]]) & 1
        if kind == "constant":
            return node[1]
        if kind == "not":
            return 1 - self.value(node[1], index, row)
        left = self.value(node[1], index, row)
        right = self.value(node[2], index, row)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def evaluate(self, values, groups):
        # Exact three-valued result over the unknown inputs, each group of positions being one net
        key = (values, groups)
        result = self.cache.get(key)
        if result is not None:
            return result
        base = 0
        for position, value in enumerate(values):
            if value == 1:
                base |= 1 << position
        result = None
        for combination in range(1 << len(groups)):
            row = base
            for bit, mask in enumerate(groups):
                if (combination >> bit) & 1:
                    row |= mask
            if result is None:
                result = self.table[row]
            elif self.table[row] != result:
                result = X
                break
        self.cache[key] = result
        return result

    def relevant(self, values, groups, chosen):
        # True when some completion of the other unknowns lets the chosen group change the result
        key = (values, groups, chosen)
        result = self.relevance_cache.get(key)
        if result is not None:
            return result
        others = [mask for mask in groups if mask != chosen]
        base = 0
        for position, value in enumerate(values):
            if value == 1 and not (chosen >> position) & 1:
                base |= 1 << position
        result = False
        for combination in range(1 << len(others)):
            row = base
            for bit, mask in enumerate(others):
                if (combination >> bit) & 1:
                    row |= mask
            if self.table[row] != self.table[row | chosen]:
                result = True
                break
        self.relevance_cache[key] = result
        return result


# Liberty reader

LIBERTY_TOKEN = re.compile(r'(\s+|\\[ \t]*\r?\n|/\*.*?\*/)|("[^"\\]*+(?:\\.[^"\\]*+)*+"|[{}();:,]|[^\s{}();:,"\\]+|\\)', re.S)
SKIP_TOKEN = re.compile(r'(?:[^{}"/]++|"[^"\\]*+(?:\\.[^"\\]*+)*+"|/\*.*?\*/|/)*+([{}])', re.S)
PUNCTUATION = set("{}();:,")
KEPT_GROUPS = {
    None: {"library"},
    "library": {"cell", "type"},
    "cell": {"pin", "bus", "ff", "latch", "statetable", "memory", "bundle"},
    "bus": {"pin"},
}


class LibertyFile:
    def __init__(self, path):
        self.path = path
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                self.text = handle.read()
        except OSError as error:
            fail(f"cannot read the Liberty file {path}: {error}")
        self.position = 0
        self.pending = None
        self.counted = 0
        self.line = 1

    def where(self, position=None):
        # Count lines from the last place asked for, since the reader only moves forward
        position = self.position if position is None else position
        if position < self.counted:
            self.counted, self.line = 0, 1
        self.line += self.text.count("\n", self.counted, position)
        self.counted = position
        return f"{self.path}:{self.line}"

    def token(self):
        if self.pending is not None:
            token, self.pending = self.pending, None
            return token
        while self.position < len(self.text):
            match = LIBERTY_TOKEN.match(self.text, self.position)
            if match is None:
                fail(f"{self.where()}: cannot read the Liberty text")
            self.position = match.end()
            if match.group(2) is not None:
                return match.group(2)
        return None

    def push(self, token):
        self.pending = token

    def skip_group(self):
        depth = 1
        for match in SKIP_TOKEN.finditer(self.text, self.position):
            token = match.group(1)
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
                if depth == 0:
                    self.position = match.end()
                    return
        fail(f"{self.where()}: a group is not closed")

    def read(self):
        groups = self.read_body(None)
        libraries = [group for group in groups if group["kind"] == "library"]
        if not libraries:
            fail(f"{self.path}: no library group")
        return libraries

    def read_body(self, kind):
        groups = []
        attributes = {}
        while True:
            name = self.token()
            if name is None:
                if kind is not None:
                    fail(f"{self.where()}: the {kind} group is not closed")
                return groups if kind is None else (groups, attributes)
            if name == "}":
                if kind is None:
                    fail(f"{self.where()}: unexpected }}")
                return groups, attributes
            if name in PUNCTUATION:
                fail(f"{self.where()}: unexpected '{name}'")
            separator = self.token()
            if separator == ":":
                value = self.token()
                if value is None or value in PUNCTUATION:
                    fail(f"{self.where()}: attribute {name} has no value")
                attributes[name] = value.strip('"')
                following = self.token()
                if following != ";":
                    self.push(following)
            elif separator == "(":
                arguments = []
                while True:
                    token = self.token()
                    if token is None:
                        fail(f"{self.where()}: unclosed argument list of {name}")
                    if token == ")":
                        break
                    if token != ",":
                        arguments.append(token.strip('"'))
                following = self.token()
                if following == "{":
                    if name in KEPT_GROUPS.get(kind, ()):
                        place = self.where()
                        subgroups, subattributes = self.read_body(name)
                        groups.append({"kind": name, "arguments": arguments, "groups": subgroups,
                                       "attributes": subattributes, "where": place})
                    else:
                        self.skip_group()
                elif following != ";":
                    self.push(following)
            else:
                fail(f"{self.where()}: cannot read the statement beginning with {name}")


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = ()
        self.next_state = None
        self.clock = None
        self.clear = None
        self.preset = None
        self.clear_preset = (X, X)
        self.gate_clock = None
        self.gate_enables = []

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def bus_bits(group, types, where):
    type_name = group["attributes"].get("bus_type")
    if type_name not in types:
        fail(f"{where}: bus {group['arguments'][0]} has no known bus_type")
    attributes = types[type_name]
    try:
        first = int(attributes["bit_from"])
        last = int(attributes["bit_to"])
    except (KeyError, ValueError):
        fail(f"{where}: bus type {type_name} has no bit range")
    step = -1 if first > last else 1
    return [f"{group['arguments'][0]}[{index}]" for index in range(first, last + step, step)]


def read_cell(group, types):
    name = group["arguments"][0]
    where = f"cell {name} ({group['where']})"
    cell = Cell(name)
    attributes = group["attributes"]
    functions = {}
    gate_roles = {}
    box = attributes.get("is_macro_cell") == "true"
    sequential = []
    for subgroup in group["groups"]:
        kind = subgroup["kind"]
        if kind == "pin":
            pins = [(pin, subgroup) for pin in subgroup["arguments"]]
        elif kind == "bus":
            bits = bus_bits(subgroup, types, where)
            pins = [(bit, subgroup) for bit in bits]
            for member in subgroup["groups"]:
                if "direction" in member["attributes"] and member["attributes"]["direction"] != \
                        subgroup["attributes"].get("direction"):
                    fail(f"{where}: bus {subgroup['arguments'][0]} mixes directions")
        elif kind == "memory":
            box = True
            continue
        elif kind == "bundle":
            fail(f"{where}: bundles are not supported")
        else:
            sequential.append(subgroup)
            continue
        for pin, source in pins:
            direction = source["attributes"].get("direction")
            if direction is None:
                fail(f"{where}: pin {pin} has no direction")
            cell.directions[pin] = direction
            if source["attributes"].get("clock") == "true":
                cell.clock_pins.add(pin)
            if "function" in source["attributes"] and direction in ("output", "inout"):
                functions[pin] = source["attributes"]["function"]
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                         "clock_gate_out_pin"):
                if source["attributes"].get(role) == "true":
                    gate_roles[pin] = role

    # Sort out the kind of cell
    gating = attributes.get("clock_gating_integrated_cell")
    flops = [group for group in sequential if group["kind"] == "ff"]
    latches = [group for group in sequential if group["kind"] == "latch"]
    if gating is not None:
        if not gating.startswith("latch_") and not gating.startswith("none_"):
            fail(f"{where}: clock gate of kind {gating} is not supported")
        cell.kind = "gate"
        clocks = [pin for pin, role in gate_roles.items() if role == "clock_gate_clock_pin"]
        outputs = [pin for pin, role in gate_roles.items() if role == "clock_gate_out_pin"]
        cell.gate_enables = [pin for pin, role in gate_roles.items()
                             if role in ("clock_gate_enable_pin", "clock_gate_test_pin")]
        if len(clocks) != 1 or len(outputs) != 1 or not cell.gate_enables:
            fail(f"{where}: clock gate without one clock, one output and an enable pin")
        cell.gate_clock = clocks[0]
    elif box:
        cell.kind = "box"
    elif len(flops) + len(latches) > 1:
        fail(f"{where}: more than one ff or latch group")
    elif flops or latches:
        storage = (flops or latches)[0]
        cell.kind = "flop" if flops else "latch"
        cell.state = tuple(storage["arguments"])
        storage_attributes = storage["attributes"]
        if flops:
            clock_text = storage_attributes.get("clocked_on")
            data_text = storage_attributes.get("next_state")
        else:
            clock_text = storage_attributes.get("enable")
            data_text = storage_attributes.get("data_in")
        if clock_text is None or data_text is None:
            fail(f"{where}: the {storage['kind']} group has no clock or data")
        cell.clock = Function(clock_text, where)
        cell.next_state = Function(data_text, where)
        if "clear" in storage_attributes:
            cell.clear = Function(storage_attributes["clear"], where)
        if "preset" in storage_attributes:
            cell.preset = Function(storage_attributes["preset"], where)
        levels = {"L": 0, "H": 1}
        cell.clear_preset = (levels.get(storage_attributes.get("clear_preset_var1"), X),
                             levels.get(storage_attributes.get("clear_preset_var2"), X))
    elif sequential:
        fail(f"{where}: a {sequential[0]['kind']} group outside a clock gate is not supported")

    # Compile the output functions
    for pin in cell.outputs():
        if cell.kind in ("box", "gate"):
            continue
        if pin not in functions:
            fail(f"{where}: output {pin} has no function")
        cell.functions[pin] = Function(functions[pin], f"{where} pin {pin}")
        for variable in cell.functions[pin].variables:
            if variable not in cell.directions and variable not in cell.state:
                fail(f"{where}: function of {pin} reads {variable}, which is no pin of the cell")
    for function in (cell.next_state, cell.clock, cell.clear, cell.preset):
        if function is None:
            continue
        for variable in function.variables:
            if cell.directions.get(variable) != "input" and variable not in cell.state:
                fail(f"{where}: \"{function.text}\" reads {variable}, which is no input of the cell")
    for pin, direction in cell.directions.items():
        if direction == "inout" and cell.kind != "box":
            fail(f"{where}: inout pin {pin} is not supported")
    return cell


def read_box(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = re.search(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if header is None:
        fail(f"{path}: no module header")
    cell = Cell(header.group(1))
    cell.kind = "box"
    ports = re.sub(r"//[^\n]*", "", header.group(2))
    for declaration in re.finditer(r"\b(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)",
                                   ports):
        direction, first, last, name = declaration.groups()
        if first is None:
            cell.directions[name] = direction
            continue
        first, last = int(first), int(last)
        step = -1 if first > last else 1
        for index in range(first, last + step, step):
            cell.directions[f"{name}[{index}]"] = direction
    if not cell.directions:
        fail(f"{path}: module {cell.name} declares no ports")
    say(f"{path}: black box {cell.name} with {count(len(cell.directions), 'pin')}")
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        start = time.monotonic()
        found = 0
        for library in LibertyFile(path).read():
            types = {group["arguments"][0]: group["attributes"]
                     for group in library["groups"] if group["kind"] == "type"}
            for group in library["groups"]:
                if group["kind"] != "cell":
                    continue
                name = group["arguments"][0]
                if name not in cells:
                    cells[name] = (group, types)
                    found += 1
        say(f"{path}: {count(found, 'cell')} in {time.monotonic() - start:.1f} s")
    return cells


# Verilog netlist reader

VERILOG_TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|"
                           r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#])", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
CONSTANTS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bx"}


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.instances = []
        self.assigns = []


class VerilogFile:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read the netlist {path}: {error}")
        self.tokens = []
        self.offsets = []
        self.text = text
        self.counted = 0
        self.line = 1
        position = 0
        while position < len(text):
            match = VERILOG_TOKEN.match(text, position)
            if match is None:
                self.fail_at(position, f"cannot read '{text[position:position + 20].splitlines()[0]}'")
            if match.group(2) is not None:
                self.tokens.append(match.group(2))
                self.offsets.append(position)
            position = match.end()
        self.position = 0

    def line_of(self, offset):
        # Count lines from the last place asked for, since the reader only moves forward
        if offset < self.counted:
            self.counted, self.line = 0, 1
        self.line += self.text.count("\n", self.counted, offset)
        self.counted = offset
        return self.line

    def fail_at(self, offset, text):
        fail(f"{self.path}:{self.line_of(offset)}: {text}")

    def error(self, text):
        offset = self.offsets[min(self.position, len(self.offsets) - 1)] if self.offsets else 0
        self.fail_at(offset, text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.error("the netlist ends early")
        self.position += 1
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            self.position -= 1
            self.error(f"expected '{token}' but found '{found}'")

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if re.match(r"[A-Za-z_]", token) and token not in KEYWORDS:
            return token
        self.position -= 1
        self.error(f"expected a name but found '{token}'")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.error(f"expected a number but found '{token}'")
        return int(token)

    def read(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.error(f"expected 'module' but found '{self.peek()}'")
            module = self.read_module()
            if module.name in modules:
                self.error(f"module {module.name} is defined twice")
            modules[module.name] = module
        if not modules:
            fail(f"{self.path}: no module")
        return modules

    def read_range(self):
        self.expect("[")
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    def declare(self, module, kind, names, bus):
        for name in names:
            if bus is not None:
                module.buses[name] = bus
            if kind != "wire":
                if name in module.ports:
                    self.error(f"port {name} is declared twice")
                module.ports[name] = kind

    def read_module(self):
        self.expect("module")
        module = Module(self.identifier())
        if self.peek() == "#":
            self.error("parameters are not supported in a gate netlist")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    kind = self.take()
                    if self.peek() == "wire":
                        self.take()
                    bus = self.read_range() if self.peek() == "[" else None
                    name = self.identifier()
                    self.declare(module, kind, [name], bus)
                    module.port_order.append(name)
                else:
                    module.port_order.append(self.identifier())
                if self.peek() == ",":
                    self.take()
                elif self.peek() != ")":
                    self.error(f"expected ',' or ')' in the port list of {module.name}")
            self.take()
        self.expect(";")
        while True:
            token = self.peek()
            if token is None:
                self.error(f"module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                kind = self.take()
                if kind != "wire" and self.peek() == "wire":
                    self.take()
                bus = self.read_range() if self.peek() == "[" else None
                names = [self.identifier()]
                while self.peek() == ",":
                    self.take()
                    names.append(self.identifier())
                if self.peek() == "=":
                    self.error("a wire declaration with a value is not supported")
                self.expect(";")
                self.declare(module, kind, names, bus)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.expect("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        self.error(f"assign of {len(right)} bits to {len(left)} bits")
                    module.assigns.extend(zip(left, right))
                    if self.peek() != ",":
                        break
                    self.take()
                self.expect(";")
            elif token.startswith("\\") or re.match(r"[A-Za-z_]", token) and token not in KEYWORDS:
                self.read_instance(module)
            else:
                self.error(f"unexpected '{token}' in module {module.name}")
        for name in module.port_order:
            if name not in module.ports:
                self.error(f"port {name} of {module.name} has no direction")
        return module

    def read_instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.error(f"parameters of {cell} are not supported in a gate netlist")
        name = self.identifier()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"connections by position are not supported ({name})")
            self.take()
            pin = self.identifier()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.expect(")")
            if pin in pins:
                self.error(f"pin {pin} of {name} is connected twice")
            pins[pin] = bits
            if self.peek() == ",":
                self.take()
            elif self.peek() != ")":
                self.error(f"expected ',' or ')' in the connections of {name}")
        self.take()
        self.expect(";")
        module.instances.append((name, cell, pins, f"{self.path}:{self.line_of(self.offsets[self.position - 1])}"))

    def expression(self, module):
        # Bits of an expression, most significant first
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                if self.peek() and self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                    self.error("replication is not supported")
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take()
                    continue
                self.expect("}")
                return bits
        if token is not None and "'" in token:
            self.take()
            return self.constant(token)
        if token is not None and token.isdigit():
            self.error(f"unsized number {token} in a connection")
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.expect("]")
            if name not in module.buses:
                self.error(f"{name} is not declared as a bus")
            step = -1 if high > low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.buses:
            high, low = module.buses[name]
            step = -1 if high > low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def constant(self, token):
        match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "d":
            if not digits.isdigit():
                self.error(f"cannot read the constant {token}")
            binary = bin(int(digits))[2:]
        else:
            size = {"b": 1, "o": 3, "h": 4}[base]
            binary = ""
            for digit in digits:
                if digit in "xz?":
                    binary += "x" * size
                elif int(digit, 16) >= 1 << size:
                    self.error(f"cannot read the constant {token}")
                else:
                    binary += bin(int(digit, 16))[2:].zfill(size)
        binary = binary[-width:].rjust(width, "x" if binary[:1] == "x" else "0")
        return [CONSTANTS[bit] for bit in binary]


# Connected design

class Design:
    def __init__(self, module, library, held):
        parent = {}

        def find(net):
            root = parent.get(net, net)
            if root != net:
                root = find(root)
                parent[net] = root
            return root

        def rank(net):
            if net in ("1'b0", "1'b1", "1'bx"):
                return 0
            return 1 if net in self.port_bits else 2

        # Expand the ports
        self.port_bits = {}
        for name, direction in module.ports.items():
            if name in module.buses:
                high, low = module.buses[name]
                step = -1 if high > low else 1
                for index in range(high, low + step, step):
                    self.port_bits[f"{name}[{index}]"] = direction
            else:
                self.port_bits[name] = direction

        # Join the nets of each assign
        for left, right in module.assigns:
            left_root = find(left)
            right_root = find(right)
            if left_root == right_root:
                continue
            if rank(left_root) == 0 and rank(right_root) == 0:
                fail(f"an assign joins the constants {left_root} and {right_root}")
            if rank(right_root) <= rank(left_root):
                parent[left_root] = right_root
            else:
                parent[right_root] = left_root

        # Bind each instance to its cell
        self.instances = []
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        for name, cell_name, connections, place in module.instances:
            cell = self.cell(cell_name, library, place)
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin in cell.directions:
                    if len(bits) != 1:
                        fail(f"{place}: {name}: pin {pin} of {cell_name} takes one bit, not {len(bits)}")
                    pins[pin] = find(bits[0])
                    continue
                members = [known for known in cell.directions if known.startswith(pin + "[")]
                if not members:
                    fail(f"{place}: {name}: {cell_name} has no pin {pin} in the Liberty files")
                if len(members) != len(bits):
                    fail(f"{place}: {name}: bus {pin} of {cell_name} has {len(members)} bits, "
                         f"the netlist gives {len(bits)}")
                for member, bit in zip(members, bits):
                    pins[member] = find(bit)
            instance = Instance(name, cell, pins)
            index = len(self.instances)
            self.instances.append(instance)
            for pin, net in pins.items():
                direction = cell.directions[pin]
                if direction == "output":
                    self.drive(net, (index, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((index, pin))
                elif direction == "inout":
                    self.drive(net, (index, pin))
                    self.loads.setdefault(net, []).append((index, pin))

        # Bind the ports
        self.port_nets = {}
        for bit, direction in self.port_bits.items():
            net = find(bit)
            self.port_nets[bit] = net
            if direction == "input":
                self.drive(net, (None, bit))
            elif direction == "output":
                self.loads.setdefault(net, []).append((None, bit))
            else:
                fail(f"inout port {bit} is not supported")
        for net in ("1'b0", "1'b1"):
            if net in self.drivers:
                fail(f"the constant {net} is driven by {self.describe_driver(net)}")

        # Apply the held values and the constants
        self.base = {"1'b0": 0, "1'b1": 1}
        for name, value in held.items():
            net = self.port_nets.get(name)
            if net is None:
                fail(f"--hold {name}: no such port")
            self.base[net] = value
        starts = list(self.base)
        for index, instance in enumerate(self.instances):
            if instance.cell.kind == "logic":
                for pin, function in instance.cell.functions.items():
                    if not function.variables and pin in instance.pins:
                        self.base[instance.pins[pin]] = function.table[0]
                        starts.append(instance.pins[pin])
        self.propagate(self.base, starts)
        self.clocks = {}

    def drive(self, net, driver):
        if net in self.drivers:
            fail(f"net {net} has two drivers: {self.describe_driver(net)} and {self.describe(driver)}")
        self.drivers[net] = driver

    def cell(self, name, library, place):
        cell = self.cells.get(name)
        if cell is None and name in library.boxes:
            cell = library.boxes[name]
            self.cells[name] = cell
        if cell is None:
            if name in library.modules:
                fail(f"{place}: {name} is a module of the netlist, and the netlist must be flat")
            if name not in library.groups:
                fail(f"{place}: cell {name} is in no Liberty file")
            group, types = library.groups[name]
            cell = read_cell(group, types)
            self.cells[name] = cell
        return cell

    def describe(self, driver):
        index, pin = driver
        if index is None:
            return f"port {pin}"
        return f"{self.instances[index].name}/{pin}"

    def describe_driver(self, net):
        return self.describe(self.drivers[net])

    def inputs(self, instance, function, values, state=None, forced=None):
        # Known inputs, and the positions of each unknown net as one group
        known = []
        groups = {}
        for position, variable in enumerate(function.variables):
            if state is not None and variable in state:
                net = ("state", variable)
                value = state[variable]
            else:
                net = instance.pins.get(variable)
                if net is None:
                    net = ("open", variable)
                value = forced[1] if forced is not None and net == forced[0] else values.get(net, X)
            known.append(value)
            if value == X:
                groups[net] = groups.get(net, 0) | (1 << position)
        return tuple(known), tuple(groups.values()), groups

    def result(self, instance, function, values, state=None):
        known, groups, _ = self.inputs(instance, function, values, state)
        return function.evaluate(known, groups)

    def propagate(self, values, starts):
        queue = deque(starts)
        while queue:
            net = queue.popleft()
            for index, pin in self.loads.get(net, ()):
                if index is None:
                    continue
                instance = self.instances[index]
                if instance.cell.kind != "logic":
                    continue
                for output, function in instance.cell.functions.items():
                    target = instance.pins.get(output)
                    if target is None or target in values:
                        continue
                    result = self.result(instance, function, values)
                    if result != X:
                        values[target] = result
                        queue.append(target)

    def live_pins(self, instance, function):
        # Inputs whose net can still change the function under the held values
        state = {name: X for name in instance.cell.state}
        known, groups, nets = self.inputs(instance, function, self.base, state)
        live = set()
        for net, mask in nets.items():
            if isinstance(net, tuple):
                continue
            if function.relevant(known, groups, mask):
                live.add(net)
        return [variable for variable in function.variables if instance.pins.get(variable) in live]

    def follower(self, instance, pin):
        # Output nets that copy or invert this input's net under the held values, with the inversion
        found = []
        net = instance.pins[pin]
        for output, function in instance.cell.functions.items():
            if pin not in function.variables or output not in instance.pins:
                continue
            low = function.evaluate(*self.inputs(instance, function, self.base, forced=(net, 0))[:2])
            high = function.evaluate(*self.inputs(instance, function, self.base, forced=(net, 1))[:2])
            if low != X and high != X and low != high:
                found.append((instance.pins[output], low))
        return found

    def clock_of(self, instance, pin):
        # Root of a clock pin through buffers, inverters and clock gates, and the gates on the way
        net = instance.pins.get(pin)
        if net is None:
            fail(f"clock pin {pin} of {instance.name} is not connected")
        what = f"{instance.name}/{pin}"
        chain = []
        while net not in self.clocks:
            chain.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"the clock of {what} reaches net {net}, which has no driver")
            index, pin = driver
            if index is None:
                self.clocks[net] = (pin, ())
                break
            instance = self.instances[index]
            cell = instance.cell
            if cell.kind == "gate":
                chain.append(index)
                net = instance.pins.get(cell.gate_clock)
                if net is None:
                    fail(f"clock gate {instance.name} has no clock")
            elif cell.kind == "logic":
                live = self.live_pins(instance, cell.functions[pin])
                if len({instance.pins[name] for name in live}) != 1 \
                        or not any(copy[0] == net for copy in self.follower(instance, live[0])):
                    fail(f"the clock of {what} passes through {instance.name} ({cell.name}), "
                         "which is no buffer, inverter or clock gate")
                net = instance.pins[live[0]]
            else:
                self.clocks[net] = (f"{instance.name}/{pin}", ())
                break
            if len(chain) > 100000:
                fail(f"the clock of {what} runs in a loop")

        # Remember the answer for every net on the way
        root, gates = self.clocks[net]
        for item in reversed(chain):
            if isinstance(item, int):
                gates = gates + (item,)
            else:
                self.clocks[item] = (root, gates)
        return self.clocks[chain[0]] if chain else self.clocks[net]


class Library:
    def __init__(self, groups, modules, boxes):
        self.groups = groups
        self.modules = modules
        self.boxes = boxes


# Reset synchronizers

class Reset:
    def __init__(self, port, stage, clock, members):
        self.port = port
        self.stage = stage
        self.clock = clock
        self.members = members
        self.name = port
        self.level = X
        self.nets = {}
        self.previous = {}


def trace_back(design, net):
    # Source of a net through buffers and inverters: (port, inversion), constant or None
    inversion = 0
    seen = set()
    while True:
        if net in design.base:
            return ("constant", design.base[net])
        if net in seen:
            return None
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            return None
        index, pin = driver
        if index is None:
            return ("port", pin, inversion)
        instance = design.instances[index]
        if instance.cell.kind != "logic":
            return None
        live = design.live_pins(instance, instance.cell.functions[pin])
        if len({instance.pins[name] for name in live}) != 1:
            return None
        copies = [copy for copy in design.follower(instance, live[0]) if copy[0] == net]
        if not copies:
            return None
        inversion ^= copies[0][1]
        net = instance.pins[live[0]]


def levels(function, pins):
    known = tuple(pins[name] for name in function.variables)
    groups = tuple(1 << position for position, value in enumerate(known) if value == X)
    return known, groups


def asserted_state(design, instance, port):
    # Level of the port that asserts the flop's asynchronous pins, and the state it forces
    cell = instance.cell
    found = []
    for value in (0, 1):
        pins = {}
        for function in (cell.clear, cell.preset):
            if function is None:
                continue
            for variable in function.variables:
                net = instance.pins.get(variable)
                source = trace_back(design, net) if net is not None else None
                if source is None:
                    pins[variable] = X
                elif source[0] == "constant":
                    pins[variable] = source[1]
                else:
                    pins[variable] = value ^ source[2]
        clear = preset = 0
        if cell.clear is not None:
            clear = cell.clear.evaluate(*levels(cell.clear, pins))
        if cell.preset is not None:
            preset = cell.preset.evaluate(*levels(cell.preset, pins))
        if X in (clear, preset):
            fail(f"{instance.name}: cannot tell whether {port} asserts its asynchronous pins")
        if clear and preset:
            found.append((value, cell.clear_preset))
        elif clear:
            found.append((value, (0, 1)))
        elif preset:
            found.append((value, (1, 0)))
    if len(found) != 1:
        fail(f"{instance.name}: {port} asserts its asynchronous pins at no level or at both")
    value, state = found[0]
    return value, dict(zip(cell.state, state))


def find_resets(design):
    groups = {}
    for index, instance in enumerate(design.instances):
        cell = instance.cell
        if cell.kind != "flop" or (cell.clear is None and cell.preset is None):
            continue
        pins = set()
        for function in (cell.clear, cell.preset):
            if function is not None:
                pins.update(function.variables)
        sources = []
        for pin in sorted(pins):
            net = instance.pins.get(pin)
            sources.append(trace_back(design, net) if net is not None else None)
        if any(source is None for source in sources):
            continue
        ports = {source[1] for source in sources if source[0] == "port"}
        if not ports:
            continue
        if len(ports) > 1:
            fail(f"{instance.name}: asynchronous pins come from several ports ({', '.join(sorted(ports))})")
        port = ports.pop()
        clock_pin = instance.cell.clock.variables[0]
        clock = design.clock_of(instance, clock_pin)[0]
        groups.setdefault((port, clock), []).append(index)

    resets = []
    for (port, clock), members in sorted(groups.items()):
        member_set = set(members)
        for index in members:
            instance = design.instances[index]

            # Follow the outputs through buffers, inverters and the test bypass
            value, state = asserted_state(design, instance, port)
            nets = {}
            previous = {}
            queue = deque()
            for output, function in instance.cell.functions.items():
                net = instance.pins.get(output)
                if net is None:
                    continue
                level = design.result(instance, function, design.base, state)
                if level == X:
                    fail(f"{instance.name}/{output} has no known level while {port} is asserted")
                nets[net] = level
                previous[net] = (index, None)
                queue.append(net)
            feeds_member = False
            while queue:
                net = queue.popleft()
                for load, pin in design.loads.get(net, ()):
                    if load is None:
                        continue
                    if load in member_set and pin in design.instances[load].cell.next_state.variables:
                        feeds_member = True
                        continue
                    target = design.instances[load]
                    if target.cell.kind != "logic":
                        continue
                    for copy, inversion in design.follower(target, pin):
                        if copy not in nets:
                            nets[copy] = nets[net] ^ inversion
                            previous[copy] = (load, net)
                            queue.append(copy)
            if feeds_member:
                continue
            reset = Reset(port, index, clock, member_set)
            reset.level = value
            reset.nets = nets
            reset.previous = previous
            resets.append(reset)

    # Name each reset after its port, and its clock where a port has several
    ports = [reset.port for reset in resets]
    for reset in resets:
        if ports.count(reset.port) > 1:
            reset.name = f"{reset.port}@{reset.clock}"
    names = [reset.name for reset in resets]
    for reset in resets:
        if names.count(reset.name) > 1:
            reset.name = f"{reset.port}@{design.instances[reset.stage].name}"
    return resets


# Crossings

class Finding:
    def __init__(self, target, reset, clock, path, cause):
        self.target = target
        self.reset = reset
        self.clock = clock
        self.path = path
        self.cause = cause
        self.entry = None


def compile_pattern(pattern):
    parts = []
    for character in pattern:
        if character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        else:
            parts.append(re.escape(character))
    return re.compile("".join(parts) + r"\Z")


def read_list(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read the list {path}: {error}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    unknown = set(data) - {"crossing"}
    if unknown:
        fail(f"{path}: unknown table {', '.join(sorted(unknown))}")
    entries = data.get("crossing", [])
    if not isinstance(entries, list):
        fail(f"{path}: crossing must be an array of tables")
    for number, entry in enumerate(entries, 1):
        if not isinstance(entry, dict):
            fail(f"{path}: crossing {number} is not a table")
        keys = set(entry)
        if keys != {"flop", "reset", "reason"}:
            fail(f"{path}: crossing {number} needs exactly flop, reset and reason, and has {', '.join(sorted(keys))}")
        for key in ("flop", "reset", "reason"):
            if not isinstance(entry[key], str) or not entry[key].strip():
                fail(f"{path}: crossing {number} has an empty {key}")
        entry["number"] = number
        entry["matcher"] = compile_pattern(entry["flop"])
        entry["matches"] = 0
    return entries


def check(design, resets, checked):
    findings = []
    for reset in resets:
        say(f"reset {reset.name}: following {count(len(reset.nets), 'net')} into their fan-out")

        # Spread the reset forward through logic that it can still change
        reached = dict.fromkeys(reset.nets)
        queue = deque(reset.nets)
        endpoints = {}
        while queue:
            net = queue.popleft()
            for index, pin in design.loads.get(net, ()):
                if index is None:
                    continue
                instance = design.instances[index]
                if instance.cell.kind != "logic":
                    endpoints.setdefault((index, pin), net)
                    continue
                for output, function in instance.cell.functions.items():
                    target = instance.pins.get(output)
                    if target is None or target in reached or target in design.base:
                        continue
                    if pin in design.live_pins(instance, function):
                        reached[target] = (index, net)
                        queue.append(target)

        # Evaluate the design with the reset asserted
        asserted = dict(design.base)
        asserted.update(reset.nets)
        design.propagate(asserted, list(reset.nets))

        def path(index, pin):
            steps = [f"{design.instances[index].name}/{pin}"]
            net = endpoints[(index, pin)]
            while reached.get(net) is not None:
                cell_index, net = reached[net]
                instance = design.instances[cell_index]
                steps.append(f"{instance.name} ({instance.cell.name})")
            while True:
                cell_index, previous = reset.previous[net]
                instance = design.instances[cell_index]
                if previous is None:
                    outputs = [pin for pin, output in instance.pins.items() if output == net]
                    steps.append(f"{instance.name}/{outputs[0]}")
                    break
                steps.append(f"{instance.name} ({instance.cell.name})")
                net = previous
            return " < ".join(steps)

        def always_enabled(gate):
            instance = design.instances[gate]
            return any(design.base.get(instance.pins.get(pin)) == 1 for pin in instance.cell.gate_enables)

        # Judge every sequential cell that the reset reaches
        reaches = 0
        found = len(findings)
        judged = set()
        for index in checked:
            instance = design.instances[index]
            cell = instance.cell
            data_pins = design.live_pins(instance, cell.next_state)
            judged.update((index, pin) for pin in data_pins)
            data_hits = [pin for pin in data_pins if (index, pin) in endpoints]
            clock, gates = design.clock_of(instance, cell.clock.variables[0])
            judged.update((gate, pin) for gate in gates for pin in design.instances[gate].cell.gate_enables)
            gate_hits = [(gate, pin) for gate in gates for pin in design.instances[gate].cell.gate_enables
                         if (gate, pin) in endpoints and not always_enabled(gate)]
            if not data_hits and not gate_hits:
                continue
            reaches += 1
            causes = []
            if clock != reset.clock:
                causes.append(f"clock {clock} is not the reset's {reset.clock}")
            state = {name: X for name in cell.state}
            if design.result(instance, cell.next_state, asserted, state) == X:
                causes.append("data is not constant with the reset asserted")
            for gate in gates:
                enables = [asserted.get(design.instances[gate].pins.get(pin), X)
                           for pin in design.instances[gate].cell.gate_enables]
                if 1 not in enables:
                    causes.append(f"clock gate {design.instances[gate].name} is not enabled with the reset asserted")
            if not causes:
                continue
            if data_hits:
                route = path(index, data_hits[0])
            else:
                gate, pin = gate_hits[0]
                route = f"{instance.name}/{cell.clock.variables[0]} < clock < {path(gate, pin)}"
            findings.append(Finding(instance.name, reset.name, clock, route, "; ".join(causes)))
        cleared = reaches - (len(findings) - found)
        say(f"reset {reset.name}: reaches {count(reaches, 'flop')}, {cleared} of them cleared by it")

        # Report a black box input, a clock or asynchronous pin, or a clock gate that clocks no checked flop
        checked_set = set(checked)
        for index, pin in sorted(endpoints):
            instance = design.instances[index]
            kind = instance.cell.kind
            if (index, pin) in judged or (kind in ("flop", "latch") and index not in checked_set):
                continue
            if kind == "gate" and always_enabled(index):
                continue
            if kind == "box":
                clocks = sorted({design.clock_of(instance, clock_pin)[0] for clock_pin in instance.cell.clock_pins
                                 if clock_pin in instance.pins})
                cause = "input of a black box"
            elif kind == "gate":
                clocks = [design.clock_of(instance, instance.cell.gate_clock)[0]]
                cause = "enable of a clock gate that clocks no checked flop"
            else:
                clocks = [design.clock_of(instance, instance.cell.clock.variables[0])[0]]
                cause = f"reaches pin {pin}, which is no data pin"
            findings.append(Finding(f"{instance.name}/{pin}", reset.name, ", ".join(clocks) or "none",
                                    path(index, pin), cause))
    return findings


def main():
    parser = argparse.ArgumentParser(description="Find reset-domain crossings in a flat gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", help="module to check, where the netlist holds several")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, gzip or plain (repeatable)")
    parser.add_argument("--hold", action="append", default=[], metavar="NAME=VALUE",
                        help="port held at a constant, such as scan_mode=0 (repeatable)")
    parser.add_argument("--box", action="append", default=[],
                        help="Verilog file whose module header gives a black box's pins, where no Liberty has it")
    parser.add_argument("--list", required=True, help="TOML list of accepted crossings")
    options = parser.parse_args()
    start = time.monotonic()

    # Read the inputs
    held = {}
    for text in options.hold:
        match = re.fullmatch(r"([^=\s]+)=([01])", text)
        if match is None:
            fail(f"--hold {text}: give NAME=0 or NAME=1")
        held[match.group(1)] = int(match.group(2))
    entries = read_list(options.list)
    say(f"{options.list}: {count(len(entries), 'listed crossing')}")
    modules = VerilogFile(options.netlist).read()
    if options.top:
        if options.top not in modules:
            fail(f"{options.netlist}: no module {options.top}")
        module = modules[options.top]
    elif len(modules) == 1:
        module = next(iter(modules.values()))
    else:
        fail(f"{options.netlist} holds {len(modules)} modules: give --top")
    say(f"{options.netlist}: module {module.name}, {count(len(module.instances), 'cell')}, "
        f"{count(len(module.ports), 'port')}")
    boxes = {}
    for path in options.box:
        box = read_box(path)
        boxes[box.name] = box
    library = Library(read_liberty(options.lib), modules, boxes)
    design = Design(module, library, held)
    kinds = {}
    for instance in design.instances:
        kinds[instance.cell.kind] = kinds.get(instance.cell.kind, 0) + 1
    names = {"logic": ("logic cell",), "flop": ("flop",), "latch": ("latch", "latches"), "gate": ("clock gate",),
             "box": ("black box", "black boxes")}
    say("netlist read: " + ", ".join(count(number, *names[kind]) for kind, number in sorted(kinds.items())))
    undriven = [net for net in design.loads if net not in design.drivers and net not in design.base]
    holds = ", ".join(f"{name}={value}" for name, value in held.items()) or "nothing"
    say(f"constants: {count(len(design.base), 'net')} with {holds} held, "
        f"{count(len(undriven), 'net')} without a driver")

    # Find the reset synchronizers
    for instance in design.instances:
        if instance.cell.kind in ("flop", "latch") and len(instance.cell.clock.variables) != 1:
            fail(f"{instance.name}: clock \"{instance.cell.clock.text}\" of {instance.cell.name} is not a single pin")
    resets = find_resets(design)
    if not resets:
        fail("no reset synchronizer found: no flop has its asynchronous pins driven from an input port")
    members = set()
    for reset in resets:
        members |= reset.members
        say(f"reset {reset.name}: asserted with {reset.port} at {reset.level}, synchronizer "
            f"{design.instances[reset.stage].name} on {reset.clock}, {count(len(reset.members), 'stage')}, "
            f"{count(len(reset.nets), 'net')}")
        for net, value in sorted(reset.nets.items()):
            say(f"    net {net} at {value}")

    # Check the other sequential cells
    checked = []
    roots = {}
    for index, instance in enumerate(design.instances):
        if instance.cell.kind in ("flop", "latch") and index not in members:
            checked.append(index)
            root = design.clock_of(instance, instance.cell.clock.variables[0])[0]
            roots[root] = roots.get(root, 0) + 1
    say(f"flops checked: {len(checked)} (" + ", ".join(f"{number} on {root}" for root, number in sorted(roots.items()))
        + ")")
    findings = check(design, resets, checked)

    # Match the findings with the list
    for finding in findings:
        for entry in entries:
            if entry["reset"] == finding.reset and entry["matcher"].match(finding.target):
                finding.entry = entry
                entry["matches"] += 1
                break
    unlisted = [finding for finding in findings if finding.entry is None]
    stale = [entry for entry in entries if entry["matches"] == 0]
    say(f"findings: {len(findings)}, {len(findings) - len(unlisted)} listed, {len(unlisted)} not listed")
    for reset in resets:
        mine = sorted((finding for finding in findings if finding.reset == reset.name),
                      key=lambda finding: finding.target)
        if not mine:
            continue
        say(f"reset {reset.name} (clock {reset.clock}): {count(len(mine), 'crossing')}")
        for finding in mine:
            mark = f"listed as {finding.entry['flop']}" if finding.entry else "NOT LISTED"
            say(f"  {finding.target} (clock {finding.clock}): {mark}")
            say(f"      cause: {finding.cause}")
            say(f"      path: {finding.path}")
    for entry in stale:
        say(f"stale list entry {entry['number']}: {entry['flop']} on {entry['reset']} matches no crossing")

    # Close with the verdict
    elapsed = time.monotonic() - start
    scope = f"{count(len(checked), 'flop')} checked against {count(len(resets), 'reset')} in {elapsed:.1f} s"
    if unlisted or stale:
        say(f"FAIL, {count(len(unlisted), 'crossing')} not listed, "
            f"{count(len(stale), 'stale entry', 'stale entries')}, {scope}")
        return 1
    say(f"PASS, {count(len(findings), 'listed crossing')}, {scope}")
    return 0

if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        import traceback
        traceback.print_exc()
        say(f"FAIL, the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)
