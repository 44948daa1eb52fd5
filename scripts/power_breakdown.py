#!/usr/bin/env python3
# Power breakdown by unit

import argparse
import collections
import fnmatch
import gzip
import json
import math
import pathlib
import re
import sys
import textwrap

NAME = "power breakdown"
STANDARD = re.compile(r"_ASAP7_75t_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
KINDS = ["clock", "sequential", "combinational", "macro", "pad"]
PARTS = ["internal", "switching", "leakage"]
TOLERANCE = 0.01


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    print(f"{NAME}: FAIL, {text}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt").read()
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror or error}")


def read_figures(path, names):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    values = {}
    for name in names:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            fail(f"{path} has no figure {name}")
        values[name] = float(value)
    return report, values


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference) + 1e-9


def read_table(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}:1: not the header of an instance power table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} columns, expected 6")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a power column is not a number")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path}:{number}: a power column is not finite")
        if abs(internal + switching + leakage - total) > 1e-4 * abs(total) + 1e-15:
            fail(f"{path}:{number}: total_w is not the sum of the other three")
        if name in rows:
            fail(f"{path}:{number}: instance {name} is listed twice")
        rows[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3)
    return rows


def liberty_files(power_script):
    text = read_text(power_script)
    match = re.search(r"set ::so::libs \[list (.*?)\]\s*$", text, re.M)
    if match is None:
        fail(f"{power_script} names no Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


CELL = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'\b(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION = re.compile(r'direction\s*:\s*"?(\w+)')
CLOCK = re.compile(r'\bclock\s*:\s*"?true')
STORAGE = re.compile(r"\b(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(")
PAD = re.compile(r'pad_cell\s*:\s*"?true')


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [match for match in CELL.finditer(text) if text[match.start() - 1] in " \t\n"]
        for index, start in enumerate(starts):
            if start.group(1) not in wanted:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            cell = {"pins": {}, "clock_pins": set(), "storage": bool(STORAGE.search(body)),
                    "gate": "clock_gating_integrated_cell" in body, "pad": bool(PAD.search(body))}
            cells[start.group(1)] = cell

            # Read each pin up to the next one
            pins = list(PIN.finditer(body))
            for number, pin in enumerate(pins):
                part = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                direction = DIRECTION.search(part)
                if direction:
                    cell["pins"][pin.group(1)] = direction.group(1)
                if CLOCK.search(part):
                    cell["clock_pins"].add(pin.group(1))
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
        self.text = text
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = "name" if match.group(1) or match.group(2) else "number" if match.group(3) else "mark"
            self.tokens.append((kind, match.group(1) or match.group(0), match.start()))
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.aliases = {}
        self.instances = {}
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "", len(self.text))

    def take(self, expected=None):
        kind, value, offset = self.peek()
        if kind == "end" or (expected is not None and value != expected):
            line = self.text.count("\n", 0, offset) + 1
            fail(f"{self.path}:{line}: expected {repr(expected) if expected else 'more'}, found {repr(value)}")
        self.position += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            line = self.text.count("\n", 0, self.tokens[self.position - 1][2]) + 1
            fail(f"{self.path}:{line}: expected a bit index, found {repr(value)}")
        return int(value)

    def bits(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits()
                if self.take() == "}":
                    return result
        if kind == "number":
            self.take()
            width = value.split("'")[0] if "'" in value else "1"
            return [None] * int(width)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return [f"{name}[{index}]" for index in span(high, low)]
        if name in self.ranges:
            high, low = self.ranges[name]
            return [f"{name}[{index}]" for index in span(high, low)]
        return [name]

    def declaration(self, keyword):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                for bit in ([f"{name}[{index}]" for index in span(*bounds)] if bounds else [name]):
                    self.ports[bit] = keyword
            if self.take() == ";":
                return

    def parse(self):
        while self.peek()[0] != "end":
            word = self.take()
            if word == "module":
                while self.take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(word)
            elif word == "assign":
                left = self.bits()
                self.take("=")
                right = self.bits()
                self.take(";")
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        self.aliases[target] = source
            elif word == "endmodule":
                continue
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.bits() if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if name in self.instances:
                    fail(f"{self.path}: instance {name} appears twice")
                self.instances[name] = (word, pins)

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def parse_options():
    parser = argparse.ArgumentParser(description="Break a power sign-off run down by unit and kind")
    parser.add_argument("--run", required=True, type=pathlib.Path, help="folder of the power run")
    parser.add_argument("--netlist", type=pathlib.Path, help="netlist, by default RUN/layout/final.v")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="fixed power added to each instance of a macro")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="hardened block and the report of its own run")
    parser.add_argument("--units", type=pathlib.Path,
                        help="text file with a unit pattern (as u_linebuf[0-2]) and its display name on each line")
    parser.add_argument("--output", type=pathlib.Path, help="reStructuredText file for the tables")
    parser.add_argument("--title", help="title of the written file")
    return parser.parse_args()


def pairs(items, option):
    result = {}
    for item in items:
        cell, equals, value = item.partition("=")
        if not equals or not cell or not value:
            fail(f"{option} {item} is not CELL=VALUE")
        result[cell] = value
    return result


def read_units(path):
    patterns = []
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            fail(f"{path}:{number}: expected a unit pattern and a display name")
        patterns.append((fields[0], fields[1].strip()))
    return patterns


def table(headings, rows, alignments):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[index]) if alignments[index] == "<" else text.rjust(widths[index]))
        return "  ".join(cells).rstrip()

    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule]


def connect(netlist, cells):
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        if cell not in cells:
            fail(f"cell {cell} of {name} is in no Liberty file")
        directions = cells[cell]["pins"]
        for pin, bits in pins.items():
            if pin not in directions:
                fail(f"cell {cell} of {name} has no pin {pin}")
            for bit in bits:
                if bit is None:
                    continue
                net = netlist.net(bit)
                if directions[pin] == "output":
                    if net in drivers:
                        fail(f"net {net} is driven by {drivers[net]} and {name}")
                    drivers[net] = name
                    outputs[name].append(net)
                else:
                    loads[net].append((name, pin))
    output_ports = {netlist.net(port) for port, direction in netlist.ports.items() if direction == "output"}
    return loads, outputs, output_ports


def trace_clocks(ports, netlist, cells, loads, outputs):
    # A clock gate passes the clock from its clock pin alone. A cell without a clock pin passes it from any
    # input, as the timer's clock network does, although only buffers and inverters are expected there.
    nets = set()
    members = set()
    pending = [netlist.net(port) for port in ports]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in loads[net]:
            cell = netlist.instances[name][0]
            library = cells[cell]
            if not STANDARD.search(cell) or name in members:
                continue
            if library["gate"]:
                passes = pin in library["clock_pins"]
            else:
                passes = not (library["storage"] or library["clock_pins"])
            if passes:
                members.add(name)
                pending += outputs[name]
    return nets, members


def classify(rows, physical, cells, clock_cells):
    kinds = {}
    for name, (cell, *_) in rows.items():
        library = cells.get(cell)
        if name in physical:
            kinds[name] = "physical"
        elif not STANDARD.search(cell):
            kinds[name] = "macro"
        elif library["pad"]:
            kinds[name] = "pad"
        elif name in clock_cells:
            kinds[name] = "clock"
        elif library["storage"] or library["clock_pins"]:
            kinds[name] = "sequential"
        else:
            kinds[name] = "combinational"
    return kinds


def forward_units(names, kinds, endpoints, owners, loads, outputs, output_ports):
    # Collect the registers, clock gates and macros behind each net through combinational cells
    cones = {}

    def cone(net):
        if net in cones:
            return cones[net]
        cones[net] = (frozenset(), False)
        reached = set()
        ports = net in output_ports
        for load, _ in loads[net]:
            if load in endpoints:
                reached.add(load)
            elif kinds[load] == "combinational":
                for output in outputs[load]:
                    behind, to_port = cone(output)
                    reached |= behind
                    ports = ports or to_port
        cones[net] = (frozenset(reached), ports)
        return cones[net]

    # Vote by count, ties to the first name
    units = {}
    for name in names:
        votes = collections.Counter()
        ports = False
        reached = set()
        for net in outputs[name]:
            behind, to_port = cone(net)
            reached |= behind
            ports = ports or to_port
        for load in reached:
            if load in owners:
                votes[owners[load]] += 1
        if votes:
            best = max(votes.values())
            units[name] = min(unit for unit, value in votes.items() if value == best)
        elif ports:
            units[name] = "ports"
    return units


def main():
    options = parse_options()
    run = options.run
    netlist_path = options.netlist or run / "layout" / "final.v"
    sys.setrecursionlimit(100000)

    # Read the options
    macro_power = {}
    for cell, value in pairs(options.macro_mw, "--macro-mw").items():
        try:
            macro_power[cell] = float(value)
        except ValueError:
            fail(f"--macro-mw {cell}={value} is not a number")
    blocks = {}
    for cell, path in pairs(options.block, "--block").items():
        _, block = read_figures(path, ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"])
        block["added_mw"] = block["power_mw"] - block["internal_power_mw"] - block["switching_power_mw"] \
            - block["leakage_power_mw"]
        blocks[cell] = (path, block)
        say(f"block {cell}: {block['power_mw']:.4f} mW from {path}")
    patterns = read_units(options.units) if options.units else []

    # Read the run
    report, figures = read_figures(run / "report.json", FIGURES)
    say(f"run {report.get('name', run.name)} of {report.get('top', '?')}: power_mw {figures['power_mw']:.4f}")
    rows = read_table(run / "power" / "instances.tsv")
    say(f"read {len(rows)} instances from power/instances.tsv")
    netlist = Netlist(netlist_path)
    say(f"read {len(netlist.instances)} instances and {len(netlist.ports)} port bits from {netlist_path}")
    libraries = liberty_files(run / "power" / "power.tcl")
    cells = read_liberty(libraries, {cell for cell, _ in netlist.instances.values()})
    say(f"read {len(cells)} cells of the netlist from {len(libraries)} Liberty files")

    # Match the table to the netlist
    for name, (cell, _) in netlist.instances.items():
        if name not in rows:
            fail(f"instance {name} of the netlist is not in instances.tsv")
        if rows[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist and {rows[name][0]} in instances.tsv")
    physical = set()
    for name, (cell, *power) in rows.items():
        if name in netlist.instances:
            continue
        if not PHYSICAL.match(cell):
            fail(f"instance {name} of instances.tsv is not in the netlist")
        if any(power):
            fail(f"physical cell {name} has power in instances.tsv")
        physical.add(name)
    say(f"every instance matched, and {len(physical)} fill, tap and decap cells without power are in the table alone")

    # Trace the clock network
    loads, outputs, output_ports = connect(netlist, cells)
    sdc = read_text(run / "power" / "mode.sdc")
    clock_ports = re.findall(r"^create_clock\b.*\[get_ports \{?([^}\]\s]+)\}?\]", sdc, re.M)
    if not clock_ports:
        fail("power/mode.sdc creates no clock on a port")
    clock_nets, clock_cells = trace_clocks(clock_ports, netlist, cells, loads, outputs)
    families = collections.Counter(re.sub(r"x\w*$", "", netlist.instances[name][0].split("_ASAP7")[0])
                                   for name in clock_cells)
    say(f"clock network from {', '.join(clock_ports)}: {len(clock_nets)} nets through "
        + ", ".join(f"{count} {family}" for family, count in sorted(families.items())))

    # Classify each instance
    kinds = classify(rows, physical, cells, clock_cells)
    count = collections.Counter(kinds.values())
    say("kinds: " + ", ".join(f"{count[kind]} {kind}" for kind in KINDS + ["physical"]))

    # Find the added power of each macro
    added = {}
    block_instances = collections.defaultdict(list)
    for name, kind in kinds.items():
        cell = rows[name][0]
        if kind != "macro":
            continue
        if cell in blocks:
            block_instances[cell].append(name)
            added[name] = blocks[cell][1]["power_mw"]
        else:
            added[name] = macro_power.get(cell, 0.0)
            if cell not in macro_power:
                say(f"macro {name} ({cell}) has no added power, so it counts with its table power alone")
    for cell in blocks:
        if not block_instances[cell]:
            fail(f"block {cell} has no instance in the netlist")
    for cell in macro_power:
        if not any(rows[name][0] == cell for name in added):
            say(f"macro {cell} has no instance here, so its added power is not used")

    # Name units by kind and by path
    units = {}
    owners = {}
    endpoints = set()
    for name, kind in kinds.items():
        cell = rows[name][0]
        if kind == "physical":
            continue
        gate = STANDARD.search(cell) and cells[cell]["gate"]
        if kind in ("sequential", "macro") or gate:
            endpoints.add(name)
        if kind == "clock" or gate:
            units[name] = "clock tree"
        elif kind == "macro" and cell in blocks:
            units[name] = name
        elif kind == "macro":
            units[name] = "SRAM macros" if cell in macro_power else "other macros"
        elif "." in name:
            units[name] = name.split(".")[0]
        if name in endpoints:
            if "." in name:
                owners[name] = name.split(".")[0]
            elif cell in blocks:
                owners[name] = name

    # Attribute generated names by a forward walk
    generated = [name for name in kinds if kinds[name] != "physical" and name not in units]
    registers = [name for name in generated if name in endpoints]
    owners.update(forward_units(registers, kinds, endpoints, owners, loads, outputs, output_ports))
    walked = forward_units(generated, kinds, endpoints, owners, loads, outputs, output_ports)
    for name in generated:
        units[name] = walked.get(name, "no load")
    say(f"units: {len(units) - len(generated)} instances by kind or name, {len(generated)} by forward walk")

    # Sum by kind and by component
    sums = dict.fromkeys(KINDS, 0.0)
    components = [0.0, 0.0, 0.0]
    for name, kind in kinds.items():
        power = rows[name][1:]
        for index in range(3):
            components[index] += power[index]
        if kind in sums:
            sums[kind] += sum(power)
    macro_added = sum(value for name, value in added.items() if rows[name][0] not in blocks)
    block_added = sum(value for name, value in added.items() if rows[name][0] in blocks)
    without_blocks = sum(components) + macro_added
    with_blocks = without_blocks + block_added
    sums["macro"] += macro_added

    # Decide whether the run holds the blocks
    problems = []
    alone = not blocks or close(without_blocks, figures["power_mw"])
    if not alone and close(with_blocks, figures["power_mw"]):
        sums["macro"] += block_added
        say("power_mw holds the blocks' own figures, as a full run does")
    elif not alone:
        problems.append(f"power_mw {figures['power_mw']:.4f} misses both {without_blocks:.4f} without blocks "
                        f"and {with_blocks:.4f} with blocks by more than 1%")
    elif blocks:
        say("note: the run counts the blocks as zero, as a run of the power check alone does, "
            "so they are added from their own reports")
    if not blocks and not close(without_blocks, figures["power_mw"]):
        problems.append(f"power_mw {figures['power_mw']:.4f} misses the sum {without_blocks:.4f} by more than 1%")

    # Check each figure
    checks = [(f"{part}_power_mw", components[index]) for index, part in enumerate(PARTS)]
    checks += [(f"{kind}_power_mw", sums[kind]) for kind in KINDS]
    for figure, value in checks:
        if not close(value, figures[figure]):
            problems.append(f"{figure} {figures[figure]:.4f} misses the sum {value:.4f} by more than 1%")
    for problem in problems:
        say(f"FAIL, {problem}")
    if problems:
        return 1
    say("every figure is within 1% of its sum")

    # Gather the unit rows
    display = {}
    for unit in set(units.values()):
        display[unit] = next((label for pattern, label in patterns if fnmatch.fnmatchcase(unit, pattern)), unit)
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, unit in units.items():
        entry = totals[display[unit]]
        entry[0] += 1
        power = rows[name][1:]
        cell = rows[name][0]
        if cell in blocks:
            block = blocks[cell][1]
            power = [power[index] + block[f"{part}_power_mw"] for index, part in enumerate(PARTS)]
            entry[4] += block["added_mw"]
        else:
            entry[4] += added.get(name, 0.0)
        for index in range(3):
            entry[index + 1] += power[index]
    grand = sum(sum(entry[1:]) for entry in totals.values())
    unit_rows = []
    for label, entry in sorted(totals.items(), key=lambda item: (-sum(item[1][1:]), item[0])):
        unit_rows.append([label, entry[0]] + [f"{value:.4f}" for value in entry[1:]]
                         + [f"{sum(entry[1:]):.4f}", f"{100 * sum(entry[1:]) / grand:.1f}"])
    columns = [sum(entry[index] for entry in totals.values()) for index in range(5)]
    unit_rows.append(["total", columns[0]] + [f"{value:.4f}" for value in columns[1:]] + [f"{grand:.4f}", "100.0"])

    # Gather the kind rows
    block_count = sum(len(names) for names in block_instances.values())
    kind_rows = []
    for kind in KINDS:
        kind_rows.append([kind, count[kind], f"{figures[kind + '_power_mw']:.4f}", f"{sums[kind]:.4f}"])
        if kind == "macro":
            kind_rows.append(["of which macro_mw", len(added) - block_count, "", f"{macro_added:.4f}"])
            if block_count and not alone:
                kind_rows.append(["of which blocks", block_count, "", f"{block_added:.4f}"])
    for index, part in enumerate(PARTS):
        kind_rows.append([part, "", f"{figures[part + '_power_mw']:.4f}", f"{components[index]:.4f}"])
    kind_rows.append(["power_mw", len(units), f"{figures['power_mw']:.4f}",
                      f"{without_blocks if alone else with_blocks:.4f}"])
    if block_count and alone:
        kind_rows.append(["with blocks", "", "", f"{with_blocks:.4f}"])

    # Print and write the tables
    title = options.title or f"Power of {report.get('top', run.name)}"
    lines = [title, "=" * len(title), ""]
    workload = report.get("figures", {}).get("workload_ns")
    text = f"The power check of {report.get('name', run.name)} gives {figures['power_mw']:.4f} mW"
    text += f" over a workload of {workload:.0f} ns. " if isinstance(workload, (int, float)) else ". "
    text += ("Powers are in mW. A cell named after an RTL unit belongs to it, and the clock tree holds the "
             "clock network and every clock gate. Any other cell belongs to the unit that owns most of the "
             "registers and macros that its outputs reach through logic, to ports if it reaches output ports "
             "alone, or to no load. A block's row holds its own run's figures and the cells that feed it. The "
             "added column holds the fixed power of each SRAM macro and the part of a block's figure that its "
             "own macros add.")
    lines += textwrap.wrap(text, 110)
    lines += ["", "By unit", "-------", ""]
    lines += table(["unit", "cells", "internal", "switching", "leakage", "added", "total", "share %"], unit_rows,
                   "<>>>>>>>")
    lines += ["", "By kind", "-------", ""]
    lines.append("The report column holds the power check's figures, and the sum column this breakdown's sums.")
    lines.append("")
    lines += table(["kind", "cells", "report", "sum"], kind_rows, "<>>>")
    if block_instances:
        lines += ["", "Blocks", "------", ""]
        if alone:
            lines += ["The run counts each block as zero, as a run of the power check alone does, so each block",
                      "instance is added here with its own run's figure.", ""]
        for cell, names in sorted(block_instances.items()):
            path, block = blocks[cell]
            for name in sorted(names):
                lines.append(f"* {name} ({cell}): {block['power_mw']:.4f} mW from {path}")
    print("\n".join(lines))
    if options.output:
        options.output.write_text("\n".join(lines) + "\n")
        say(f"wrote {options.output}")
    say("PASS, every instance read and every figure matched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
