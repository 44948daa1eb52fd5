#!/usr/bin/env python3
"""Pin table of a hard block from its LEF, as a reStructuredText list table."""

import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_lef(path, macro_name):
    size = None
    pins = {}
    macro = pin = layer = None
    direction = use = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != macro_name:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, layer, direction, use = words[1], None, None, "SIGNAL"
                pins[pin] = {"rects": []}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x1, y1, x2, y2 = map(float, words[1:5])
                pins[pin]["rects"].append((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                break
    if size is None or not pins:
        fail(f"{path}: no macro {macro_name} with pins")
    return size, pins


def edge_of(rect, size):
    _, x1, y1, x2, y2 = rect
    gaps = {"west": x1, "east": size[0] - x2, "south": y1, "north": size[1] - y2}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    size, pins = read_lef(args.lef, args.macro)

    # Group bus bits and single pins
    groups = collections.OrderedDict()
    for name in sorted(pins, key=lambda n: (re.sub(r"\[\d+\]$", "", n), int((re.findall(r"\[(\d+)\]$", n) or ["0"])[0]))):
        data = pins[name]
        if data.get("use", "SIGNAL") in ("POWER", "GROUND"):
            continue
        if not data["rects"]:
            fail(f"pin {name} has no shape")
        base = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault(base, []).append((name, data))

    print(f".. list-table:: Signal pins of ``{args.macro}`` ({size[0]:.3f} x {size[1]:.3f} um)")
    print("   :header-rows: 1")
    print()
    print("   * - Pin\n     - Direction\n     - Edge\n     - Layer\n     - Position (um)")
    for base, members in groups.items():
        bits = [int(m) for m in (re.findall(r"\[(\d+)\]$", n) for n, _ in members) for m in m]
        label = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        edges = {edge_of(d["rects"][0], size) for _, d in members}
        layers = {d["rects"][0][0] for _, d in members}
        directions = {d.get("direction", "?") for _, d in members}
        if len(edges) != 1 or len(layers) != 1:
            fail(f"{label} spans edges {sorted(edges)} or layers {sorted(layers)}")
        edge = edges.pop()
        along = [((r[1] + r[3]) / 2) if edge in ("south", "north") else ((r[2] + r[4]) / 2)
                 for _, d in members for r in d["rects"][:1]]
        axis = "x" if edge in ("south", "north") else "y"
        place = f"{axis} = {min(along):.3f}" if len(along) == 1 else f"{axis} = {min(along):.3f} to {max(along):.3f}"
        print(f"   * - ``{label}``\n     - {'/'.join(sorted(directions)).lower()}\n     - {edge}\n"
              f"     - {layers.pop()}\n     - {place}")


if __name__ == "__main__":
    main()
