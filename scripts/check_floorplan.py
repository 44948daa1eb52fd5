#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDF|DFF|ASYNC)")

# Targets of the specification
SLICE_ASPECT = (1.8, 2.2)
TOP_ASPECT = (1.8, 2.2)
SLICE_UTILIZATION = (47.0, 59.0)
CHANNEL_MAX = 10.0
SCAN_EN_FANOUT = 64


def unescape(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.pins = defaultdict(dict)
        self.block = set()
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                self.block.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                self.pins[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


class Def:
    def __init__(self, path, lef):
        self.lef = lef
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.cells = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.stripes = defaultdict(list)
        self.read(Path(path))
        self.pin_net = {}
        for net, members in self.nets.items():
            for member in members:
                self.pin_net[member] = net

    def um(self, value):
        return int(value) / self.units

    def read(self, path):
        section = None
        text = re.sub(r"^(\s*END \w+)\s*$", r"\1 ;", path.read_text(), flags=re.M)
        for statement in re.split(r";\s*\n", text):
            words = statement.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                self.die = tuple(self.um(words[i]) for i in (2, 3, 6, 7))
            elif words[0] == "ROW":
                site = self.lef.size.get(words[2], (0.054, 0.27))
                count = int(words[7])
                x, y = self.um(words[3]), self.um(words[4])
                step = self.um(words[11]) if len(words) > 11 else site[0]
                self.rows.append((x, y, x + count * step, y + 0.27))
            if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
                words = words[2:]
                if not words:
                    continue
            if words[0] == "END":
                section = None
                continue
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "BLOCKAGES":
                self.blockage(words)
            elif section == "NETS":
                self.net(words)
            elif section == "SPECIALNETS":
                self.special(words)

    def component(self, words):
        name, master = unescape(words[1]), words[2]
        status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
        if status is None:
            self.cells[name] = (master, None, None, None)
            return
        x, y, orient = status
        width, height = self.lef.size.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.cells[name] = (master, (x, y, x + width, y + height), ORIENT[orient], status)

    def pin(self, words):
        name = unescape(words[1])
        layer = box = place = None
        direction = use = None
        for index, word in enumerate(words):
            if word == "LAYER" and layer is None:
                layer = words[index + 1]
                box = tuple(self.um(words[index + i]) for i in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED") and place is None:
                place = (self.um(words[index + 2]), self.um(words[index + 3]))
            elif word == "DIRECTION":
                direction = words[index + 1]
            elif word == "USE":
                use = words[index + 1]
        self.pins[name] = {"layer": layer, "place": place, "direction": direction, "use": use}

    def blockage(self, words):
        if words[1] != "PLACEMENT":
            return
        numbers = [self.um(word) for word in words if re.fullmatch(r"-?\d+", word)]
        self.blockages.append(("SOFT" in words, tuple(numbers[:4])))

    def net(self, words):
        name = unescape(words[1])
        members = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:])):
            cell, pin = unescape(match.group(1)), unescape(match.group(2))
            if cell == "*":
                continue
            members.append(("PIN", pin) if cell == "PIN" else (cell, pin))
        self.nets[name] = members

    def special(self, words):
        text = " ".join(words)
        pattern = r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for layer, width, x0, y0, x1, y1 in re.findall(pattern, text):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = self.um(width) / 2
            xs = sorted((self.um(x0), self.um(x1)))
            ys = sorted((self.um(y0), self.um(y1)))
            self.stripes[(unescape(words[1]), layer)].append((xs[0] - half, ys[0] - half, xs[1] + half, ys[1] + half))

    def direction(self, member):
        cell, pin = member
        if cell == "PIN":
            return "OUTPUT" if self.pins.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return self.lef.pins.get(self.cells[cell][0], {}).get(pin, "INPUT")

    def driver(self, net):
        for member in self.nets.get(net, []):
            if self.direction(member) == "OUTPUT":
                return member
        return None

    def loads(self, net):
        return [member for member in self.nets.get(net, []) if self.direction(member) != "OUTPUT"]

    def master(self, cell):
        return self.cells[cell][0]


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, text):
        print(("  ok    " if ok else "  MISS  ") + text)
        if not ok:
            self.misses += 1


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2).strip()
    return settings


def edge_of(design, place):
    x0, y0, x1, y1 = design.die
    x, y = place
    gaps = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    return min(gaps, key=gaps.get)


def clock_port(design, cell, pin="CLK"):
    net = design.pin_net.get((cell, pin))
    for _ in range(64):
        if net is None:
            return None
        driver = design.driver(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = design.master(driver[0])
        if master.startswith("ICG"):
            net = design.pin_net.get((driver[0], "CLK"))
        elif PASS_CELLS.match(master):
            net = design.pin_net.get((driver[0], "A"))
        else:
            return None
    return None


def through_buffers(design, net, wanted):
    """Pins that a net reaches through buffers and inverters."""
    found, seen, todo = [], set(), [net]
    while todo:
        net = todo.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for cell, pin in design.loads(net):
            if cell == "PIN":
                found.append((cell, pin))
            elif PASS_CELLS.match(design.master(cell)):
                todo.append(design.pin_net.get((cell, "Y")))
            elif wanted(cell, pin):
                found.append((cell, pin))
    return found


def source_through_buffers(design, net):
    for _ in range(64):
        driver = design.driver(net) if net else None
        if driver is None or driver[0] == "PIN" or not PASS_CELLS.match(design.master(driver[0])):
            return driver
        net = design.pin_net.get((driver[0], "A"))
    return None


def first_stage(design, cell, clocks):
    driver = source_through_buffers(design, design.pin_net.get((cell, "D")))
    if driver is None or driver[0] == "PIN" or not FLOP.match(design.master(driver[0])):
        return False
    return clocks.get(driver[0]) != clocks.get(cell)


def trace_chain(design, index, clocks, report):
    net = design.pin_net.get(("PIN", f"scan_in[{index}]"))
    chain = []
    for _ in range(1000000):
        hits = through_buffers(design, net, lambda cell, pin: pin == "SI" or design.master(cell) in design.lef.block)
        hits = [hit for hit in hits if hit[1] == "SI" or hit == ("PIN", f"scan_out[{index}]")
                or (hit[0] != "PIN" and hit[1].startswith("scan_in"))]
        if len(hits) != 1:
            report.check(False, f"chain {index}: {len(hits)} successors after {len(chain)} flops")
            return chain, None
        cell, pin = hits[0]
        if cell == "PIN":
            return chain, None
        if pin != "SI":
            block_out = pin.replace("scan_in", "scan_out")
            ends = through_buffers(design, design.pin_net.get((cell, block_out)), lambda c, p: False)
            ok = ("PIN", f"scan_out[{index}]") in ends
            report.check(ok, f"chain {index}: passes through {cell} {pin} to scan_out[{index}]")
            return chain, cell
        chain.append(cell)
        net = design.pin_net.get((cell, "QN"))
    return chain, None


def check_scan(design, settings, report, level):
    print("scan chains")
    flops = [cell for cell, data in design.cells.items() if SCAN_FLOP.match(data[0])]
    plain = [cell for cell, data in design.cells.items() if re.match(r"^DFFHQN", data[0])]
    report.check(not plain, f"every plain flop swapped for a scan flop ({len(plain)} left)")
    clocks = {cell: clock_port(design, cell) for cell, data in design.cells.items() if FLOP.match(data[0])}
    expected = [entry.split(":") for entry in settings.get("SCAN_CHAINS", "").split()]
    passing = [entry.split(":") for entry in settings.get("SCAN_BLOCKS", "").split()]
    seen = defaultdict(int)
    lengths = defaultdict(list)
    for index, clock in expected:
        chain, _ = trace_chain(design, int(index), clocks, report)
        for cell in chain:
            seen[cell] += 1
        domains = {clocks[cell] for cell in chain}
        report.check(domains == {clock}, f"chain {index}: {len(chain)} flops, all on {clock} (found {sorted(map(str, domains))})")
        if chain:
            report.check(not first_stage(design, chain[-1], clocks),
                         f"chain {index}: ends on {chain[-1]}, no synchronizer's first stage")
        lengths[clock].append(len(chain))
    for index, block, _ in passing:
        _, through = trace_chain(design, int(index), clocks, report)
        report.check(through == block, f"chain {index}: runs through {block}")
    missing = [cell for cell in flops if seen[cell] == 0]
    doubled = [cell for cell in flops if seen[cell] > 1]
    report.check(not missing and not doubled,
                 f"each of {len(flops)} scan flops in exactly one chain ({len(missing)} missing, {len(doubled)} twice)")
    for clock, counts in lengths.items():
        report.check(max(counts) - min(counts) <= 1, f"chains on {clock} balanced: {counts}")
    if level == "slice":
        report.check(len(expected) == 2, f"slice has two chains ({len(expected)})")

    enable = design.pin_net.get(("PIN", "scan_en"))
    se_pins = [(cell, "SE") for cell in flops]
    reached = set(through_buffers(design, enable, lambda cell, pin: pin == "SE"))
    report.check(all(pin in reached for pin in se_pins), f"scan_en reaches all {len(se_pins)} SE pins through buffers")
    fanout = max((sum(1 for member in design.loads(net) if member[1] == "SE" or PASS_CELLS.match(design.master(member[0])))
                  for net in {design.pin_net.get(pin) for pin in se_pins} | {enable} if net), default=0)
    report.check(fanout <= SCAN_EN_FANOUT, f"scan_en buffer tree: largest fanout {fanout} (at most {SCAN_EN_FANOUT})")


def macros_of(design, master):
    return {cell: data for cell, data in design.cells.items() if data[0] == master}


def utilization(design):
    # The core spans the rows and the macros, since a macro column can stand on a core edge for the whole height
    # that the rows reach there.
    boxes = [row[:4] for row in design.rows]
    boxes += [box for master, box, _, _ in design.cells.values() if box and master in design.lef.block]
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    core = (x0, y0, x1, y1)
    area = 0.0
    for master, box, _, _ in design.cells.values():
        if box and not master.startswith(("FILLER", "DECAP")):
            area += (box[2] - box[0]) * (box[3] - box[1])
    return core, 100.0 * area / ((x1 - x0) * (y1 - y0))


def keepouts(design, macros, halo, report):
    overlaps = []
    for cell, (master, box, _, _) in design.cells.items():
        if box is None or master in design.lef.block:
            continue
        for name, (_, mbox, _, _) in macros.items():
            if (box[0] < mbox[2] + halo[0] - 0.01 and box[2] > mbox[0] - halo[0] + 0.01
                    and box[1] < mbox[3] + halo[1] - 0.01 and box[3] > mbox[1] - halo[1] + 0.01):
                overlaps.append((cell, name))
    report.check(not overlaps, f"no cell within the {halo[0]} x {halo[1]} um keep-out of a macro ({len(overlaps)} found"
                 + (f", first {overlaps[0]})" if overlaps else ")"))


def check_layers(design, settings, top, report):
    print("routing layers")
    report.check(settings.get("MAX_ROUTING_LAYER") == top, f"MAX_ROUTING_LAYER is {top} ({settings.get('MAX_ROUTING_LAYER')})")
    high = [name for name, pin in design.pins.items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in LAYERS
            and LAYERS.index(pin["layer"]) > LAYERS.index(top)]
    report.check(not high, f"no signal pin above {top} ({len(high)} found)")


def check_slice(design, settings, report, bounds):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    print("slice outline")
    report.check(SLICE_ASPECT[0] <= height / width <= SLICE_ASPECT[1],
                 f"outline {width:.3f} x {height:.3f} um, height/width {height / width:.2f}")
    core, used = utilization(design)
    report.check(bounds[0] <= used <= bounds[1],
                 f"utilization of cells, taps and SRAMs over the core {used:.1f}% ({bounds[0]:.0f}% to {bounds[1]:.0f}%)")

    print("slice pins")
    signals = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    sides = {name: edge_of(design, pin["place"]) for name, pin in signals.items() if pin["place"]}
    report.check(len(sides) == len(signals), f"all {len(signals)} signal pins placed ({len(sides)})")
    others = sorted(name for name, side in sides.items() if side != ("north" if name.startswith("seg_") else "west"))
    report.check(not others, "segment port on the north edge, every other pin on the spine-facing (west) edge"
                 + (f", not {others[:3]}" if others else ""))
    spans = []
    for prefixes in (("scan_",), ("rc_",), ("pix_",), ("rst_", "clk_")):
        ys = [signals[name]["place"][1] for name in signals if name.startswith(prefixes) and signals[name]["place"]]
        if ys:
            spans.append((prefixes[0], min(ys), max(ys)))
    ordered = all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    report.check(ordered, "pins ordered south to north: " + ", ".join(f"{p} {a:.1f}-{b:.1f}" for p, a, b in spans))
    power = {pin["layer"] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")}
    report.check(power == {"M6"}, f"supply pins on M6 ({sorted(map(str, power))})")

    print("slice SRAMs")
    srams = macros_of(design, "fakeram_256x64")
    report.check(len(srams) == 4, f"four fakeram_256x64 ({len(srams)})")
    column = [srams.get(f"u_linebuf{k}.u_macro") for k in range(3)]
    fifo = srams.get("u_fifo.u_macro")
    if all(column):
        report.check(all(data[2] == "R0" for data in column), "line buffers R0, pins facing the logic: "
                     + " ".join(data[2] for data in column))
        report.check(all(abs(data[1][2] - core[2]) < 0.5 for data in column), "line buffers on the outer (east) core edge")
        lows = sorted(data[1][1] for data in column)
        report.check(len({round(data[1][0], 3) for data in column}) == 1
                     and all(lows[i + 1] - lows[i] >= 42.0 for i in range(2)), "line buffers stacked in one column")
    else:
        report.check(False, "line buffers u_linebuf0..2 found")
    if fifo:
        report.check(fifo[2] == "R0", f"FIFO orientation {fifo[2]}")
        report.check(fifo[1][0] - core[0] < width / 2 and abs(fifo[1][3] - core[3]) < 0.5,
                     f"FIFO beside the spine-facing edge at the north end, {fifo[1][0] - core[0]:.1f} um in")
    else:
        report.check(False, "FIFO u_fifo found")

    print("slice keep-outs")
    halo = (float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0)))
    keepouts(design, srams, halo, report)
    for name, (_, box, _, _) in sorted(srams.items()):
        channel = [b for soft, b in design.blockages if soft and b[2] <= box[0] + 0.01 and b[2] > box[0] - 5.0
                   and b[1] <= box[1] + 0.01 and b[3] >= box[3] - 0.01]
        report.check(len(channel) == 1, f"routing channel on the pin side of {name}")
    check_layers(design, settings, "M6", report)


def check_top(design, settings, report):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    print("top outline")
    report.check(TOP_ASPECT[0] <= height / width <= TOP_ASPECT[1],
                 f"die {width:.3f} x {height:.3f} um, height/width {height / width:.2f}")
    report.check(float(settings.get("CSITX_CHANNEL", 99)) <= CHANNEL_MAX, f"channel setting {settings.get('CSITX_CHANNEL')} um")

    print("top slices")
    slices = macros_of(design, "csitx_slice")
    want = {"u_slice0": ("MY", "left", "bottom"), "u_slice1": ("R0", "right", "bottom"),
            "u_slice2": ("R180", "left", "top"), "u_slice3": ("MX", "right", "top")}
    for name, (orient, side, level) in want.items():
        data = slices.get(name)
        if not data:
            report.check(False, f"{name} found")
            continue
        box = data[1]
        column = "left" if (box[0] + box[2]) / 2 < (x0 + x1) / 2 else "right"
        row = "bottom" if (box[1] + box[3]) / 2 < (y0 + y1) / 2 else "top"
        report.check((data[2], column, row) == (orient, side, level), f"{name} {data[2]} {row} {column}")
    if len(slices) == 4 and all(name in slices for name in want):
        box = {name: slices[name][1] for name in want}
        central = box["u_slice1"][0] - box["u_slice0"][2]
        between = box["u_slice2"][1] - box["u_slice0"][3]
        report.check(0 < central <= CHANNEL_MAX, f"central channel {central:.3f} um")
        report.check(0 < between <= CHANNEL_MAX, f"channel between rows {between:.3f} um")
        report.check(y1 - box["u_slice2"][3] > 5.0, f"north band {y1 - box['u_slice2'][3]:.1f} um")
        keepouts(design, slices, (float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0))), report)

    print("top pins")
    south = ("pix_", "clk_core", "rst_core_n")
    misplaced = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["place"]
                 and edge_of(design, pin["place"]) != ("south" if name.startswith(south) else "north")]
    report.check(not misplaced, "pixel pins on the south edge, PPI, register and scan pins on the north edge"
                 + (f", not {sorted(misplaced)[:3]}" if misplaced else ""))
    check_layers(design, settings, "M7", report)


def check_bumps(design, configuration, report):
    print("top bumps")
    power = tomllib.loads(Path(configuration).read_text()).get("power", {})
    for net in ("VDD", "VSS"):
        points = power.get("sources", {}).get(net, [])
        off = [point for point in points
               if not any(box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]
                          for box in design.stripes.get((net, point[0]), []))]
        report.check(points and not off, f"{len(points)} {net} bumps of the sign-off configuration on {net} straps"
                     + (f", not {off[:2]}" if off else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["slice", "csitx"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro views")
    parser.add_argument("--settings", nargs="+", required=True, help="the level's flow settings")
    parser.add_argument("--signoff", help="the level's sign-off configuration, whose bumps are checked")
    parser.add_argument("--utilization", type=float, nargs=2, default=SLICE_UTILIZATION, metavar=("LOW", "HIGH"),
                        help="bounds of the placed slice's utilization in percent")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} from {args.def_file}")
    design = Def(args.def_file, Lef(args.lef))
    settings = read_settings(args.settings)
    report = Report()
    if args.level == "slice":
        check_slice(design, settings, report, args.utilization)
    else:
        check_top(design, settings, report)
        if args.signoff:
            check_bumps(design, args.signoff, report)
    check_scan(design, settings, report, args.level)
    print(f"check_floorplan: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
