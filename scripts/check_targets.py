#!/usr/bin/env python3
"""Layout targets that sign-off does not measure."""

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

# Targets of the specification
SLVT_MAX = 35.0
SLICE_UTILIZATION = 53.0
CHANNEL_MAX = 10.0
ASPECT = 2.0

# Tolerances
# The slice outline was sized at RTL freeze for 53% of cells, taps and SRAMs over its core (--utilization gives a
# derivative's own figure). The clock tree and the repairs after placement add cells to an outline that no longer
# changes, about one point in the routed slice. Two points either way still hold the outline to within 1.4 um of
# width and 2.7 um of height of a 53% fit.
UTILIZATION_TOLERANCE = 2.0
# The top's outline follows from the slices, the channels and the north band. It is not sized on its own, so
# "about twice as tall as wide" is held to 10%, as in the floorplan check.
ASPECT_TOLERANCE = 0.1

SLICE_MASTER = "csitx_slice"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
VT_SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
# Where each edge of a block lands in the top, by orientation
EDGE_MAP = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
}


class Lef:
    def __init__(self, paths):
        self.kind = {}
        self.size = {}
        self.via_layers = {}
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        macro = via = None
        properties = False
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words or properties:
                properties = properties and words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[0] == "MACRO" or (words[0] == "SITE" and macro is None):
                macro = words[1]
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                self.via_layers[via] = set()
            elif macro and words[0] == "CLASS":
                self.kind[macro] = " ".join(words[1:])
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif via and words[0] == "LAYER" and words[1] in LAYERS:
                self.via_layers[via].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                macro = via = None


class Layout:
    """Outline, rows, cells, pins and wire layers of a DEF."""

    def __init__(self, path, lef):
        self.lef = lef
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.cells = {}
        self.pins = {}
        self.signal_layers = Counter()
        self.via_layers = dict(lef.via_layers)
        text = re.sub(r"^(\s*END \w+)\s*$", r"\1 ;", Path(path).read_text(), flags=re.M)
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS", "SPECIALNETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                words = words[2:]
            elif words[0] == "END":
                section = None
                continue
            elif words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                self.die = tuple(self.um(words[i]) for i in (2, 3, 6, 7))
            elif words[0] == "ROW":
                self.row(words)
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "VIAS":
                self.via_layers[words[1]] = {word for word in words if word in LAYERS}
            elif section == "NETS":
                self.net(words)

    def um(self, value):
        return int(value) / self.units

    def row(self, words):
        x, y = self.um(words[3]), self.um(words[4])
        count = int(words[7]) * int(words[9])
        width, height = self.lef.size[words[2]]
        step = self.um(words[11]) if len(words) > 11 else width
        self.rows.append((x, y, x + count * step, y + height))

    def component(self, words):
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
        box = None
        if place:
            width, height = self.lef.size.get(master, (0.0, 0.0))
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (place[0], place[1], place[0] + width, place[1] + height)
        self.cells[name] = (master, box, place[2] if place else None)

    def pin(self, words):
        name = words[1].replace("\\", "")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes, boxes = [], []
        for index, word in enumerate(words):
            if word == "LAYER":
                shapes.append((words[index + 1], [self.um(words[index + i]) for i in (3, 4, 7, 8)]))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5]
                for layer, (x0, y0, x1, y1) in shapes:
                    if orient == "S":
                        x0, y0, x1, y1 = -x1, -y1, -x0, -y0
                    elif orient == "FN":
                        x0, x1 = -x1, -x0
                    elif orient == "FS":
                        y0, y1 = -y1, -y0
                    elif orient != "N":
                        x0, y0, x1, y1 = -y1, -x1, -y0, -x0
                    boxes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
                shapes = []
        self.pins[name] = (use, boxes)

    def net(self, words):
        for before, word in zip(words, words[1:]):
            if before in ("ROUTED", "NEW", "FIXED", "COVER") and word in LAYERS:
                self.signal_layers[word] += 1
            elif word in self.via_layers:
                for layer in self.via_layers[word]:
                    self.signal_layers[layer] += 1

    def core(self, lef):
        # The core spans the rows and the macros, since a macro column can stand on a core edge for the whole
        # height that the rows reach there.
        boxes = [row[:4] for row in self.rows]
        boxes += [box for master, box, _ in self.cells.values() if box and lef.kind.get(master) == "BLOCK"]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def edge(self, box):
        x0, y0, x1, y1 = self.die
        gaps = {"west": box[0] - x0, "east": x1 - box[2], "south": box[1] - y0, "north": y1 - box[3]}
        side = min(gaps, key=gaps.get)
        return side if gaps[side] < 0.01 else None


def netlist_cells(path, lef):
    text = Path(path).read_text()
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, flags=re.M)
    return Counter(master for master, _ in found if master in lef.kind)


def vt_of(master):
    for suffix, flavour in VT_SUFFIX.items():
        if master.endswith(suffix):
            return flavour
    return "other"


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, target, figure):
        print(f"check_targets: {'pass' if ok else 'FAIL'}  {target:<52} {figure}")
        if not ok:
            self.misses += 1


def count_logic(cells, lef):
    logic = Counter({master: count for master, count in cells.items() if lef.kind.get(master) in LOGIC_CLASSES})
    flavours = Counter()
    for master, count in logic.items():
        flavours[vt_of(master)] += count
    return sum(logic.values()), flavours


def top_layer(limits):
    return tomllib.loads(Path(limits).read_text())["routing"]["top_layer"]


def check_layers(layout, level, limit, report):
    used = [layer for layer in LAYERS if layout.signal_layers[layer]]
    pins = {layer for use, boxes in layout.pins.values() if use not in ("POWER", "GROUND") for layer, _ in boxes}
    highest = max(used + sorted(pins), key=LAYERS.index) if used or pins else "none"
    ok = highest != "none" and LAYERS.index(highest) <= LAYERS.index(limit)
    report.check(ok, f"{level} signal wires and pins up to {limit}",
                 f"highest {highest}; wires on {', '.join(used)}; pins on {', '.join(sorted(pins))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and slice views")
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--utilization", type=float, default=SLICE_UTILIZATION,
                        help="planned slice utilization in percent")
    args = parser.parse_args()

    for path in [args.slice_def, args.slice_netlist, args.top_def, args.top_netlist, args.slice_limits,
                 args.top_limits] + args.lef:
        if not Path(path).is_file():
            print(f"check_targets: FAIL, cannot read {path}")
            return 2
    print(f"check_targets: reading {len(args.lef)} LEF files")
    lef = Lef(args.lef)
    print(f"check_targets: reading {args.slice_def}")
    piece = Layout(args.slice_def, lef)
    print(f"check_targets: reading {args.top_def}")
    top = Layout(args.top_def, lef)
    report = Report()

    # Check that each netlist matches its layout
    logic = {}
    for level, layout, netlist in (("slice", piece, args.slice_netlist), ("top", top, args.top_netlist)):
        print(f"check_targets: reading {netlist}")
        logic[level] = count_logic(netlist_cells(netlist, lef), lef)
        placed, _ = count_logic(Counter(master for master, _, _ in layout.cells.values()), lef)
        report.check(logic[level][0] == placed and placed > 0, f"{level} netlist and layout hold the same cells",
                     f"{logic[level][0]} in the netlist, {placed} placed")

    # SLVT share at each level and over the assembled block
    slices = {name: data for name, data in top.cells.items() if data[0] == SLICE_MASTER}
    copies = len(slices)
    cells = {"slice": logic["slice"][0], "top": logic["top"][0],
             "assembled": copies * logic["slice"][0] + logic["top"][0]}
    slvt = {"slice": logic["slice"][1]["SLVT"], "top": logic["top"][1]["SLVT"],
            "assembled": copies * logic["slice"][1]["SLVT"] + logic["top"][1]["SLVT"]}
    for level in ("slice", "top", "assembled"):
        share = 100.0 * slvt[level] / cells[level] if cells[level] else 100.0
        scope = f"{copies} slices and the spine" if level == "assembled" else "own cells"
        report.check(share <= SLVT_MAX, f"SLVT share, {level} ({scope}), at most {SLVT_MAX:.0f}%",
                     f"{share:.1f}% ({slvt[level]} of {cells[level]})")

    # Slice utilization
    x0, y0, x1, y1 = piece.core(lef)
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for master, box, _ in piece.cells.values()
               if box and lef.kind.get(master) not in (None, "CORE SPACER"))
    used = 100.0 * area / ((x1 - x0) * (y1 - y0))
    report.check(abs(used - args.utilization) <= UTILIZATION_TOLERANCE,
                 f"slice utilization {args.utilization:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} points",
                 f"{used:.1f}% ({area:.0f} um2 of cells, taps and SRAMs in a {x1 - x0:.3f} x {y1 - y0:.3f} um core)")

    # Channels between the slices
    report.check(copies == 4, "four slices in the top", f"{copies}: {', '.join(sorted(slices))}")
    if copies == 4:
        middle_x = (top.die[0] + top.die[2]) / 2
        middle_y = sum((data[1][1] + data[1][3]) / 2 for data in slices.values()) / 4
        place = {}
        for name, (_, box, _) in slices.items():
            column = "left" if (box[0] + box[2]) / 2 < middle_x else "right"
            row = "lower" if (box[1] + box[3]) / 2 < middle_y else "upper"
            place[(column, row)] = name
        if len(place) == 4:
            for row in ("lower", "upper"):
                left, right = slices[place[("left", row)]][1], slices[place[("right", row)]][1]
                gap = right[0] - left[2]
                report.check(0 < gap <= CHANNEL_MAX, f"column channel, {row} row, at most {CHANNEL_MAX:.0f} um",
                             f"{gap:.3f} um between {place[('left', row)]} and {place[('right', row)]}")
            for column in ("left", "right"):
                lower, upper = slices[place[(column, "lower")]][1], slices[place[(column, "upper")]][1]
                gap = upper[1] - lower[3]
                report.check(0 < gap <= CHANNEL_MAX, f"row channel, {column} column, at most {CHANNEL_MAX:.0f} um",
                             f"{gap:.3f} um between {place[(column, 'lower')]} and {place[(column, 'upper')]}")
        else:
            report.check(False, "slices in two columns and two rows", str(sorted(place.items())))

    # Die aspect
    width, height = top.die[2] - top.die[0], top.die[3] - top.die[1]
    low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
    report.check(low <= height / width <= high, f"die height over width {low:.1f} to {high:.1f}",
                 f"{height / width:.3f} ({width:.3f} x {height:.3f} um)")

    # Slice pins on the spine-facing edge, the segment port facing the channel between the rows
    # The edges are the slice's own. In the top, the spine-facing edge must face the central channel and the
    # segment port's edge the channel between the rows, in every placement.
    signals = {name: boxes for name, (use, boxes) in piece.pins.items() if use not in ("POWER", "GROUND")}
    sides = {}
    for group, members in (("segment port", [n for n in signals if n.startswith("seg_")]),
                           ("other signal pins", [n for n in signals if not n.startswith("seg_")])):
        edges = Counter(piece.edge(box) for name in members for _, box in signals[name][:1])
        side = edges.most_common(1)[0][0] if edges else None
        report.check(len(edges) == 1 and side is not None, f"slice {group} on one edge",
                     ", ".join(f"{count} on {edge or 'no edge'}" for edge, count in edges.items()) or "no pins")
        sides[group] = side
    middle_y = (min(box[1] for _, box, _ in slices.values()) + max(box[3] for _, box, _ in slices.values())) / 2
    for name, (_, box, orient) in sorted(slices.items()):
        spine = "east" if (box[0] + box[2]) / 2 < (top.die[0] + top.die[2]) / 2 else "west"
        rows = "north" if (box[1] + box[3]) / 2 < middle_y else "south"
        facing = EDGE_MAP.get(orient, {}).get(sides["other signal pins"])
        report.check(facing == spine, f"{name} pins face the spine",
                     f"{ORIENT.get(orient, orient)}, pins on its {facing or 'unknown'} edge, spine to the {spine}")
        facing = EDGE_MAP.get(orient, {}).get(sides["segment port"])
        report.check(facing == rows, f"{name} segment port faces the channel between the rows",
                     f"{ORIENT.get(orient, orient)}, port on its {facing or 'unknown'} edge, channel to the {rows}")

    # Routing layers
    check_layers(piece, "slice", top_layer(args.slice_limits), report)
    check_layers(top, "top", top_layer(args.top_limits), report)

    print(f"check_targets: {report.misses} targets missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
