#!/usr/bin/env python3
# Threshold voltage by flow stage

import argparse
import collections
import re
import sys
from pathlib import Path

NAME = "vt by stage"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
VTS = ["SLVT", "LVT", "RVT"]
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")
PREFIX = re.compile(r"^([A-Za-z]+(?:_[A-Za-z]+)*)")
GENERATED = re.compile(r"^_\d+_$")
CLOCK_PREFIXES = ("clkbuf", "clkload", "clkinv")

# Map of the die in tiles
MAP_COLUMNS = 3
MAP_ROWS = 6


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    print(f"{NAME}: FAIL, {text}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


class Lef:
    def __init__(self, paths):
        self.kind = {}
        self.pins = {}
        for path in paths:
            self.read(path)
        if not self.kind:
            fail("the LEF files define no cells")

    def read(self, path):
        macro = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.pins[macro] = {}
            elif macro and words[0] == "CLASS" and pin is None:
                self.kind[macro] = " ".join(words[1:])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                self.pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    if macro not in self.kind:
                        fail(f"{path}:{number}: cell {macro} has no CLASS")
                    macro = pin = None


class Stage:
    """Cells of one stage: master, location and, for a DEF, connections."""

    def __init__(self, path):
        self.path = Path(path)
        self.name = "synthesis" if self.path.suffix == ".v" else self.path.stem
        self.cells = {}
        self.places = {}
        self.nets = {}
        self.die = None
        if self.path.suffix == ".v":
            self.read_netlist()
        elif self.path.suffix == ".def":
            self.read_def()
        else:
            fail(f"{path} is neither a netlist (.v) nor a DEF")
        if not self.cells:
            fail(f"{path} holds no cells")

    def read_netlist(self):
        text = read_text(self.path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, flags=re.M)
        if len(modules) != 1:
            fail(f"{self.path}: expected one flat module, found {len(modules)}")
        for master, name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+(\\\S+|\w+)\s*\(", text, flags=re.M):
            self.cells[name.lstrip("\\")] = master
        declared = len(re.findall(r"^\s*\w+\s+(?:\\\S+|\w+)\s*\(\s*$", text, flags=re.M))
        if declared != len(self.cells):
            fail(f"{self.path}: {declared} instances declared, {len(self.cells)} read with a kit cell")

    def read_def(self):
        text = read_text(self.path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
        if not units or not die:
            fail(f"{self.path}: no UNITS or DIEAREA line")
        scale = float(units.group(1))
        self.die = [int(value) / scale for value in die.groups()]

        # Read the components
        section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, flags=re.M | re.S)
        if not section:
            fail(f"{self.path}: no COMPONENTS section")
        for statement in section.group(2).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                fail(f"{self.path}: cannot parse component {' '.join(words[:6])}")
            name = words[1].replace("\\", "")
            self.cells[name] = words[2]
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    self.places[name] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
        if len(self.cells) != int(section.group(1)):
            fail(f"{self.path}: COMPONENTS gives {section.group(1)}, {len(self.cells)} read")

        # Read the connections of each net, ahead of its routing
        section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, flags=re.M | re.S)
        if not section:
            fail(f"{self.path}: no NETS section")
        statements = re.split(r"^\s*- ", section.group(2), flags=re.M)
        for statement in statements[1:]:
            name, _, rest = statement.partition(" ")
            head = rest.split(" + ")[0].split("\n+")[0]
            self.nets[name.replace("\\", "")] = [(cell.replace("\\", ""), pin) for cell, pin in
                                                 re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if len(self.nets) != int(section.group(1)):
            fail(f"{self.path}: NETS gives {section.group(1)}, {len(self.nets)} read")


def vt_of(master):
    match = VT_SUFFIX.search(master)
    return VT_NAMES[match.group(1)] if match else None


def name_group(name):
    unit = UNIT.match(name)
    if unit:
        return unit.group(1)
    if GENERATED.match(name):
        return "synthesis, no path"
    prefix = PREFIX.match(name)
    if not prefix:
        return "other"
    word = prefix.group(1)
    return "clock tree" if word.startswith(CLOCK_PREFIXES) else word


def logic_cells(stage, lef):
    cells = {}
    for name, master in stage.cells.items():
        if master not in lef.kind:
            fail(f"{stage.path}: cell {name} is a {master}, which no LEF defines")
        if lef.kind[master] not in LOGIC_CLASSES:
            continue
        vt = vt_of(master)
        if vt is None:
            fail(f"{stage.path}: cell {name} is a {master}, which has no Vt suffix")
        cells[name] = vt
    return cells


def forward_units(stage, lef, names):
    """The unit whose registers, clock gates and macros a cell's outputs reach most."""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    output_ports = set()
    for net, pins in stage.nets.items():
        for cell, pin in pins:
            if cell == "PIN":
                continue
            master = stage.cells.get(cell)
            if master is None:
                fail(f"{stage.path}: net {net} names a cell {cell} that the components lack")
            direction = lef.pins[master].get(pin)
            if direction is None:
                fail(f"{stage.path}: net {net} names pin {pin} of {master}, which its LEF lacks")
            if direction == "OUTPUT":
                drivers[cell].append(net)
            else:
                loads[net].append(cell)
        if any(cell == "PIN" for cell, _ in pins):
            output_ports.add(net)

    def endpoint(cell):
        master = stage.cells[cell]
        return bool(SEQUENTIAL.match(master)) or lef.kind[master].startswith("BLOCK")

    def owner(cell):
        unit = UNIT.match(cell)
        return unit.group(1) if unit else name_group(cell)

    cones = {}

    def cone(net):
        # Walk by an explicit stack, since cones of the read tree are deep
        if net in cones:
            return cones[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in cones and not expanded:
                continue
            following = [output for cell in loads[current] if not endpoint(cell) for output in drivers[cell]]
            if not expanded:
                cones[current] = (collections.Counter(), current in output_ports)
                stack.append((current, True))
                stack.extend((output, False) for output in following if output not in cones)
                continue
            votes = collections.Counter(owner(cell) for cell in set(loads[current]) if endpoint(cell))
            to_port = current in output_ports
            for output in following:
                behind, port = cones[output]
                votes.update(behind)
                to_port = to_port or port
            cones[current] = (votes, to_port)
        return cones[net]

    units = {}
    for name in names:
        votes = collections.Counter()
        to_port = False
        for net in drivers[name]:
            behind, port = cone(net)
            votes.update(behind)
            to_port = to_port or port
        if votes:
            best = max(votes.values())
            units[name] = min(unit for unit, count in votes.items() if count == best)
        else:
            units[name] = "ports" if to_port else "no load"
    return units


def table(headings, rows):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]

    def line(row):
        return "  ".join(str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                         for index, value in enumerate(row))

    rule = "  ".join("-" * width for width in widths)
    return "\n".join([line(headings), rule] + [line(row) for row in rows])


def share(count, total):
    return f"{100.0 * count / total:.1f}%" if total else "n/a"


class Build:
    def __init__(self, label, paths, lef):
        self.label = label
        self.stages = []
        for path in paths:
            say(f"{label}: reading {path}")
            self.stages.append(Stage(path))
        names = [stage.name for stage in self.stages]
        if len(set(names)) != len(names):
            fail(f"{label}: a stage is given twice")
        if not self.stages[-1].nets:
            fail(f"{label}: the last stage must be a DEF")
        self.logic = [logic_cells(stage, lef) for stage in self.stages]
        self.final = self.stages[-1]
        self.final_logic = self.logic[-1]

        # Find where each final SLVT cell became SLVT for good
        self.chosen = {}
        for name, vt in self.final_logic.items():
            if vt != "SLVT":
                continue
            index = len(self.stages) - 1
            while index > 0 and self.logic[index - 1].get(name) == "SLVT":
                index -= 1
            before = self.logic[index - 1].get(name) if index else None
            how = "synthesis" if index == 0 else f"swapped from {before}" if before else "inserted"
            self.chosen[name] = (self.stages[index].name, how)

        # Name each final cell's unit
        self.groups = {name: name_group(name) for name in self.final_logic}
        walked = [name for name, group in self.groups.items() if not group.startswith("u_") and group != "clock tree"]
        say(f"{label}: {len(walked)} cells without a unit path, placed by a forward walk to registers")
        self.walked = forward_units(self.final, lef, walked)
        self.units = {name: self.walked.get(name, group) for name, group in self.groups.items()}

    def counts(self, index):
        return collections.Counter(self.logic[index].values())

    def changes(self, index):
        """SLVT cells that a stage added, swapped in, swapped out and removed."""
        now = self.logic[index]
        before = self.logic[index - 1] if index else {}
        added = sum(1 for name, vt in now.items() if vt == "SLVT" and name not in before)
        swapped_in = sum(1 for name, vt in now.items() if vt == "SLVT" and before.get(name) not in (None, "SLVT"))
        swapped_out = sum(1 for name, vt in now.items() if vt != "SLVT" and before.get(name) == "SLVT")
        removed = sum(1 for name, vt in before.items() if vt == "SLVT" and name not in now)
        return added, swapped_in, swapped_out, removed


def stage_table(builds):
    order = []
    for build in builds:
        for stage in build.stages:
            if stage.name not in order:
                order.append(stage.name)
    headings = ["stage"]
    for build in builds:
        headings += [f"{build.label} {vt}" for vt in VTS] + [f"{build.label} cells", "SLVT share"]
    rows = []
    for name in order:
        row = [name]
        for build in builds:
            index = next((number for number, stage in enumerate(build.stages) if stage.name == name), None)
            if index is None:
                row += ["-"] * (len(VTS) + 2)
                continue
            counts = build.counts(index)
            total = sum(counts.values())
            row += [counts[vt] for vt in VTS] + [total, share(counts["SLVT"], total)]
        rows.append(row)
    return table(headings, rows)


def change_table(build):
    rows = []
    chosen = collections.Counter(stage for stage, _ in build.chosen.values())
    for index, stage in enumerate(build.stages):
        added, swapped_in, swapped_out, removed = build.changes(index)
        if index == 0:
            added, swapped_in = build.counts(0)["SLVT"], 0
        kept = sum(1 for name, vt in build.logic[index].items() if vt == "SLVT" and build.final_logic.get(name) == "SLVT")
        rows.append([stage.name, added, swapped_in, swapped_out, removed, kept, chosen[stage.name]])
    headings = ["stage", "SLVT added", "swapped to SLVT", "swapped away", "SLVT removed", "SLVT here and at the end",
                "final SLVT chosen here"]
    return table(headings, rows)


def unit_table(build, attribute, stages):
    units = getattr(build, attribute)
    totals = collections.Counter(units.values())
    slvt = collections.Counter(units[name] for name in build.chosen)
    by_stage = collections.defaultdict(collections.Counter)
    for name, (stage, _) in build.chosen.items():
        by_stage[units[name]][stage] += 1
    rows = []
    for unit in sorted(totals, key=lambda unit: (-slvt[unit], unit)):
        rows.append([unit, totals[unit], slvt[unit], share(slvt[unit], totals[unit])]
                    + [by_stage[unit][stage] for stage in stages])
    rows.append(["total", sum(totals.values()), len(build.chosen), share(len(build.chosen), sum(totals.values()))]
                + [sum(by_stage[unit][stage] for unit in by_stage) for stage in stages])
    return table(["unit", "cells", "SLVT", "share"] + stages, rows)


def region_text(build):
    x0, y0, x1, y1 = build.final.die
    width = (x1 - x0) / MAP_COLUMNS
    height = (y1 - y0) / MAP_ROWS
    tiles = collections.Counter()
    for name in build.chosen:
        if name not in build.final.places:
            fail(f"{build.final.path}: SLVT cell {name} is not placed")
        x, y = build.final.places[name]
        tiles[(min(int((x - x0) / width), MAP_COLUMNS - 1), min(int((y - y0) / height), MAP_ROWS - 1))] += 1
    headings = ["y (um) \\ x (um)"] + [f"{x0 + column * width:.0f}-{x0 + (column + 1) * width:.0f}"
                                       for column in range(MAP_COLUMNS)]
    rows = []
    for row in reversed(range(MAP_ROWS)):
        rows.append([f"{y0 + row * height:.0f}-{y0 + (row + 1) * height:.0f}"]
                    + [tiles[(column, row)] for column in range(MAP_COLUMNS)])
    return table(headings, rows)


def spread_table(build):
    groups = collections.defaultdict(list)
    for name in build.chosen:
        groups[build.units[name]].append(build.final.places[name])
    rows = []
    for unit, places in sorted(groups.items(), key=lambda item: -len(item[1])):
        xs = sorted(x for x, _ in places)
        ys = sorted(y for _, y in places)
        low = len(xs) // 10
        high = max(low, (len(xs) * 9) // 10 - 1) if len(xs) >= 10 else len(xs) - 1
        rows.append([unit, len(places), f"{sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}",
                     f"{xs[low]:.1f}-{xs[high]:.1f}", f"{ys[low]:.1f}-{ys[high]:.1f}"])
    return table(["unit", "SLVT", "mean x, y (um)", "x, middle 80%", "y, middle 80%"], rows)


def parse_options():
    parser = argparse.ArgumentParser(description="Count a slice build's cells by Vt, unit and stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--build", nargs="+", action="append", required=True, metavar=("LABEL", "FILE"),
                        help="a label, then the synthesis netlist and each stage's DEF in flow order")
    parser.add_argument("--out", type=Path, help="write the report here as well")
    parser.add_argument("--slvt-dir", type=Path, help="write each build's final SLVT cells to a list here")
    options = parser.parse_args()
    for build in options.build:
        if len(build) < 3:
            parser.error(f"build {build[0]} needs at least two stage files")
    return options


def main():
    options = parse_options()
    for path in options.lef + [path for build in options.build for path in build[1:]]:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    say(f"reading {len(options.lef)} LEF files")
    lef = Lef(options.lef)
    builds = [Build(build[0], build[1:], lef) for build in options.build]

    # Write the tables
    parts = ["Logic cells by Vt at each stage (cells of class CORE and tie cells; taps, fill and macros left out)",
             stage_table(builds)]
    for build in builds:
        stages = [stage.name for stage in build.stages
                  if any(chosen == stage.name for chosen, _ in build.chosen.values())]
        how = collections.Counter(how for _, how in build.chosen.values())
        parts += [f"{build.label}: SLVT cells that each stage added, swapped in or out, and where the final ones "
                  f"were chosen", change_table(build),
                  f"{build.label}: the final {len(build.chosen)} SLVT cells were chosen as: "
                  + ", ".join(f"{count} {kind}" for kind, count in how.most_common()),
                  f"{build.label}: cells and SLVT cells by name (unit path or the flow's prefix), by the stage that "
                  f"chose them", unit_table(build, "groups", stages),
                  f"{build.label}: cells and SLVT cells by unit, cells without a unit path given to the unit whose "
                  f"registers they feed most", unit_table(build, "units", stages),
                  f"{build.label}: final SLVT cells by tile of the die", region_text(build),
                  f"{build.label}: spread of the final SLVT cells by unit", spread_table(build)]
    report = "\n\n".join(parts) + "\n"
    print(report)
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(report)
        say(f"wrote {options.out}")

    # List each build's final SLVT cells
    for build in builds if options.slvt_dir else []:
        lines = ["cell\tmaster\tstage\thow\tname\tunit\tx_um\ty_um"]
        for name in sorted(build.chosen):
            stage, how = build.chosen[name]
            x, y = build.final.places[name]
            lines.append(f"{name}\t{build.final.cells[name]}\t{stage}\t{how}\t{build.groups[name]}\t"
                         f"{build.units[name]}\t{x:.3f}\t{y:.3f}")
        path = options.slvt_dir / f"slvt_{re.sub(r'[^A-Za-z0-9]+', '_', build.label)}.tsv"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines) + "\n")
        say(f"wrote {len(lines) - 1} SLVT cells to {path}")
    for build in builds:
        counts = build.counts(len(build.stages) - 1)
        total = sum(counts.values())
        say(f"{build.label}: {counts['SLVT']} of {total} logic cells SLVT ({share(counts['SLVT'], total)}) "
            f"at {build.final.name}")


if __name__ == "__main__":
    main()
