#!/usr/bin/env python3
"""Report the top's north band, its channels and the nets through the mouth of the upper channel.

Reads the placed or routed top DEF, the cell and macro LEFs and, where given, the global router's guide
file. Prints, as reStructuredText tables:

* the band's utilization (cell area over the band's free area) by unit;
* the placement density of the band, of the central channel (lower and upper half) and of the channel
  between the rows;
* the nets whose guides cross the mouth (the line where the central channel meets the band), grouped by
  interface, and the number of guide crossings on each vertical layer;
* the vertical tracks that the channel offers at the mouth on M3, M5 and M7, less those under supply
  straps.

The geometry comes from the slice instances u_slice0 to u_slice3: the central channel lies between the
columns, the row channel between the rows, and the band above the upper row. A missing slice, section or
input stops the script with an error.
"""

import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"mouth_report: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        fail("no macro sizes in the LEFs")
    return sizes


def read_def(path):
    """Return units, die, tracks, components, nets with their pins, and special wire shapes."""
    units = None
    die = None
    tracks = collections.defaultdict(list)
    comps = {}
    nets = {}
    specials = []
    section = None
    with open(path) as handle:
        text = handle.read()
    for statement in re.split(r";\s*\n", text):
        s = statement.strip()
        # A section's END line carries no semicolon, so it heads the next statement
        while s.startswith("END"):
            section = None
            s = s.split("\n", 1)[1].strip() if "\n" in s else ""
        if not s:
            continue
        head = s.split()[0]
        if head == "UNITS":
            units = int(s.split()[3])
        elif head == "DIEAREA":
            numbers = [int(v) for v in re.findall(r"-?\d+", s)]
            die = numbers[:4]
        elif head == "TRACKS":
            w = s.split()
            tracks[w[-1]].append((w[1], int(w[2]), int(w[4]), int(w[6])))
        elif head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = head
            s = s.split("\n", 1)[1].strip() if "\n" in s else ""
            if not s:
                continue
        if section == "COMPONENTS" and s.startswith("-"):
            m = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", s, re.S)
            if m:
                comps[m.group(1)] = (m.group(2), int(m.group(3)), int(m.group(4)), m.group(5))
        elif section == "NETS" and s.startswith("-"):
            name = s.split()[1]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", s.split("+ ROUTED")[0])
            nets[name] = pins
        elif section == "SPECIALNETS" and s.startswith("-"):
            for m in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", s):
                layer, width, x1, y1, x2, y2 = m.groups()
                x2 = int(x1) if x2 == "*" else int(x2)
                y2 = int(y1) if y2 == "*" else int(y2)
                specials.append((layer, int(width), int(x1), int(y1), x2, y2))
    if units is None or die is None or not comps or not nets:
        fail(f"{path}: units, die area, components or nets missing")
    return units, die, tracks, comps, nets, specials


def read_guides(path):
    guides = {}
    name = None
    boxes = []
    with open(path) as handle:
        for line in handle:
            w = line.split()
            if not w:
                continue
            if w[0] == "(":
                boxes = []
            elif w[0] == ")":
                guides[name] = boxes
            elif len(w) == 5:
                boxes.append((int(w[0]), int(w[1]), int(w[2]), int(w[3]), w[4]))
            elif len(w) == 1:
                name = w[0]
            else:
                fail(f"{path}: unparsed guide line {line!r}")
    if not guides:
        fail(f"{path}: no guides")
    return guides


def unit_of(inst):
    if inst.startswith("u_slice"):
        return inst.split(".")[0].split("/")[0]
    m = re.match(r"(?:g_rate\\?\[\d\\?\]\.)?(u_[A-Za-z0-9_]+?)[./]", inst)
    if m:
        return m.group(1)
    if inst.startswith(("TAP", "PHY", "FILLER", "clkbuf", "clkload", "hold", "rebuffer", "split", "input", "output",
                        "wire", "place", "max_cap", "max_length", "fanout")):
        return "flow cells"
    return "top glue"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guide", help="global router's guide file")
    parser.add_argument("--line", type=float, help="height in um of the line to count crossings at (the mouth by default)")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, die, tracks, comps, nets, specials = read_def(args.def_path)
    um = float(units)

    slices = {}
    for k in range(4):
        name = f"u_slice{k}"
        if name not in comps:
            fail(f"no {name} in the DEF")
        master, x, y, _ = comps[name]
        if master not in sizes:
            fail(f"no size for {master}")
        w, h = sizes[master]
        slices[k] = (x / um, y / um, x / um + w, y / um + h)
    left_col = max(slices[0][2], slices[2][2])
    right_col = min(slices[1][0], slices[3][0])
    low_row_top = max(slices[0][3], slices[1][3])
    up_row_bottom = min(slices[2][1], slices[3][1])
    band_bottom = max(slices[2][3], slices[3][3])
    core_margin = slices[0][0]
    die_w, die_h = die[2] / um, die[3] / um
    band = (core_margin, band_bottom, die_w - core_margin, die_h - core_margin)
    regions = collections.OrderedDict([
        ("north band", band),
        ("central channel, upper row", (left_col, up_row_bottom, right_col, band_bottom)),
        ("channel between the rows", (core_margin, low_row_top, die_w - core_margin, up_row_bottom)),
        ("central channel, lower row", (left_col, core_margin, right_col, low_row_top)),
    ])

    # Units of cells without a unit in their name
    # Synthesis flattens the spine, so only registers keep their unit's name. Every other cell takes the unit
    # that most of its named neighbours (cells on its nets) have, over a few rounds.
    named = {}
    for inst in comps:
        u = unit_of(inst)
        if u not in ("top glue", "flow cells"):
            named[inst] = u
    neighbours = collections.defaultdict(list)
    for net, pins in nets.items():
        insts = [i for i, _ in pins if i != "PIN" and not (i.startswith("u_slice") and "." not in i)]
        if 2 <= len(insts) <= 64:
            for i in insts:
                neighbours[i].extend(j for j in insts if j != i)
    for _ in range(6):
        guessed = {}
        for inst in comps:
            if inst in named or inst not in neighbours:
                continue
            votes = collections.Counter(named[j] for j in neighbours[inst] if j in named)
            if votes:
                guessed[inst] = votes.most_common(1)[0][0]
        if not guessed:
            break
        named.update(guessed)

    def unit_by_net(inst):
        return named.get(inst, unit_of(inst))

    # Cell area by region and unit, by cell centre
    area = collections.defaultdict(float)
    unit_area = collections.defaultdict(lambda: collections.defaultdict(float))
    counted = 0
    for inst, (master, x, y, orient) in comps.items():
        if inst.startswith("u_slice") and "." not in inst:
            continue
        if master not in sizes:
            fail(f"no size for {master} ({inst})")
        w, h = sizes[master]
        cx, cy = x / um + w / 2, y / um + h / 2
        for name, (x1, y1, x2, y2) in regions.items():
            if x1 <= cx < x2 and y1 <= cy < y2:
                area[name] += w * h
                unit_area[name][unit_by_net(inst)] += w * h
                counted += 1
                break

    print(f"Geometry from {args.def_path}: die {die_w:.3f} x {die_h:.3f} um, central channel "
          f"{left_col:.3f} to {right_col:.3f} um ({right_col - left_col:.3f} um), row channel {low_row_top:.3f} "
          f"to {up_row_bottom:.3f} um, band from {band_bottom:.3f} um to the core's top at {band[3]:.3f} um.")
    print()
    print(".. list-table:: Placement density by region (standard-cell area over the region's area)")
    print("   :header-rows: 1")
    print()
    print("   * - Region\n     - Area (um2)\n     - Cell area (um2)\n     - Density")
    for name, (x1, y1, x2, y2) in regions.items():
        a = (x2 - x1) * (y2 - y1)
        if name == "channel between the rows":
            a -= (right_col - left_col) * (y2 - y1)
        print(f"   * - {name}\n     - {a:.0f}\n     - {area[name]:.0f}\n     - {100 * area[name] / a:.1f}%")
    print()
    print(".. list-table:: Cell area in the north band by unit")
    print("   :header-rows: 1")
    print()
    print("   * - Unit\n     - Cell area in the band (um2)\n     - Share of the band")
    bx1, by1, bx2, by2 = band
    band_area = (bx2 - bx1) * (by2 - by1)
    for unit, a in sorted(unit_area["north band"].items(), key=lambda item: -item[1]):
        print(f"   * - {unit}\n     - {a:.0f}\n     - {100 * a / band_area:.1f}%")
    print()

    # Where each unit's cells lie
    print(".. list-table:: Where the spine's units lie (cell area by region, um2)")
    print("   :header-rows: 1")
    print()
    names = list(regions)
    print("   * - Unit\n" + "".join(f"     - {n}\n" for n in names), end="")
    units_all = sorted({u for r in unit_area.values() for u in r})
    for unit in units_all:
        print(f"   * - {unit}\n" + "".join(f"     - {unit_area[n].get(unit, 0):.0f}\n" for n in names), end="")
    print()

    # Capacity at the mouth
    print(".. list-table:: Vertical tracks in the central channel at the mouth")
    print("   :header-rows: 1")
    print()
    print("   * - Layer\n     - Tracks in the channel\n     - Under supply straps\n     - Free")
    capacity = {}
    mouth_y = (args.line if args.line is not None else band_bottom) * um
    for layer in ("M3", "M5", "M7"):
        xs = []
        for axis, start, count, step in tracks.get(layer, []):
            if axis == "X":
                xs.extend(start + i * step for i in range(count))
        if not xs:
            fail(f"no vertical tracks on {layer}")
        inside = [x for x in xs if left_col * um < x < right_col * um]
        blocked = set()
        for slayer, width, x1, y1, x2, y2 in specials:
            if slayer != layer or x1 != x2:
                continue
            if not (min(y1, y2) - width <= mouth_y <= max(y1, y2) + width):
                continue
            for x in inside:
                if abs(x - x1) < width / 2 + 0.75 * (xs[1] - xs[0]):
                    blocked.add(x)
        capacity[layer] = len(inside) - len(blocked)
        print(f"   * - {layer}\n     - {len(inside)}\n     - {len(blocked)}\n     - {capacity[layer]}")
    print(f"   * - all three\n     - \n     - \n     - {sum(capacity.values())}")
    print()

    if not args.guide:
        print("No guide file given: the nets through the mouth were not counted.")
        return
    guides = read_guides(args.guide)

    # Nets whose vertical guides cross the mouth inside the channel
    def group(net):
        pins = nets.get(net)
        if pins is None:
            return "not in the DEF"
        for inst, pin in pins:
            m = re.match(r"u_slice(\d)$", inst)
            if m and pin.startswith("seg_"):
                return f"segment port, u_slice{m.group(1)}"
        for inst, pin in pins:
            m = re.match(r"u_slice(\d)$", inst)
            if m and pin.startswith(("pix_", "rc_")):
                return f"pixel and rate-control ports, u_slice{m.group(1)}"
            if m and pin.startswith("scan_"):
                return "scan"
        insts = [inst for inst, _ in pins if inst != "PIN"]
        owners = {unit_by_net(i) for i in insts}
        if any(i.startswith(("u_regs", "u_config_cdc")) for i in insts):
            return "configuration fan-out (u_regs, u_config_cdc)"
        if owners == {"u_merge"}:
            return "merge, internal"
        if owners <= {"u_merge", "flow cells"} and "u_merge" in owners:
            return "merge, internal (through repair buffers)"
        return "other: " + ", ".join(sorted(owners))

    crossing = collections.Counter()
    per_layer = collections.defaultdict(collections.Counter)
    x_lo, x_hi = left_col * um, right_col * um
    for net, boxes in guides.items():
        layers = set()
        for x1, y1, x2, y2, layer in boxes:
            if layer not in ("M3", "M5", "M7"):
                continue
            if y1 < mouth_y < y2 and x2 > x_lo and x1 < x_hi:
                layers.add(layer)
        if layers:
            g = group(net)
            crossing[g] += 1
            for layer in layers:
                per_layer[g][layer] += 1
    total = sum(crossing.values())
    print(f".. list-table:: Nets whose global route crosses the central channel at y = {mouth_y / um:.3f} um")
    print("   :header-rows: 1")
    print()
    print("   * - Group\n     - Nets\n     - on M3\n     - on M5\n     - on M7")
    for g, n in sorted(crossing.items(), key=lambda item: (-item[1], item[0])):
        print(f"   * - {g}\n     - {n}\n     - {per_layer[g]['M3']}\n     - {per_layer[g]['M5']}\n"
              f"     - {per_layer[g]['M7']}")
    used = {layer: sum(per_layer[g][layer] for g in per_layer) for layer in ("M3", "M5", "M7")}
    print(f"   * - all\n     - {total}\n     - {used['M3']}\n     - {used['M5']}\n     - {used['M7']}")
    print()
    print("Guide crossings per free track: " + ", ".join(
        f"{layer} {used[layer]}/{capacity[layer]} = {used[layer] / capacity[layer]:.2f}" for layer in ("M3", "M5", "M7")))


if __name__ == "__main__":
    main()
