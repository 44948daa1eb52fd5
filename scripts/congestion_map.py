#!/usr/bin/env python3
"""Draw a congestion map of a global route from its guide file."""

import argparse
import collections
import re
import struct
import sys
import zlib

VERTICAL = ("M3", "M5", "M7")
HORIZONTAL = ("M2", "M4", "M6")


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no units or die area")
    tracks = collections.defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        tracks[(layer, axis)].append((int(start), int(count), int(step)))
    blocks = []
    for name, x, y, orient in re.findall(r"-\s+(\S+)\s+csitx_slice\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        blocks.append((name, int(x), int(y)))
    stripes = []
    section = text[text.find("\nSPECIALNETS"):text.find("\nEND SPECIALNETS")]
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        stripes.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    if not tracks:
        fail(f"{path}: no tracks")
    return int(units.group(1)), [int(v) for v in die.groups()], tracks, blocks, stripes


def read_guides(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
            elif words and words[0] not in ("(", ")") and len(words) != 1:
                fail(f"{path}: unparsed line {line!r}")
    if not boxes:
        fail(f"{path}: no guides")
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 90, 200)), (0.6, (40, 180, 80)), (0.75, (240, 220, 40)),
             (0.9, (250, 140, 20)), (1.0, (230, 20, 20)), (1.5, (255, 255, 255))]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = max(0.0, (ratio - r0) / (r1 - r0))
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed or placed top")
    parser.add_argument("--guide", required=True, help="global router's guide file")
    parser.add_argument("--block-size", nargs=2, type=float, required=True, metavar=("W", "H"),
                        help="size of the hardened slice in um; it blocks M1 to M6")
    parser.add_argument("--gcell", type=int, default=0, help="gcell size in DEF units (taken from the guides if 0)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    units, die, tracks, blocks, stripes = read_def(args.def_path)
    boxes = read_guides(args.guide)
    if len(blocks) != 4:
        fail(f"{len(blocks)} slices in the DEF, not 4")
    gcell = args.gcell or min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes if x2 > x1 and y2 > y1)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    print(f"congestion map: gcell {gcell / units:.3f} um, {columns} x {rows} gcells, {len(boxes)} guides")

    # Blocked areas of the slices (any orientation keeps the outline)
    bw, bh = round(args.block_size[0] * units), round(args.block_size[1] * units)
    slice_boxes = [(x, y, x + bw, y + bh) for _, x, y in blocks]

    def blocked(layer, x, y):
        if layer in ("M2", "M3", "M4", "M5", "M6"):
            return any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in slice_boxes)
        return False

    # Capacity of each gcell edge: tracks less those under stripes or inside a slice
    def track_positions(layer, axis):
        positions = []
        for start, count, step in tracks.get((layer, axis), []):
            positions.extend(start + i * step for i in range(count))
        return sorted(set(positions))

    capacity = {}
    for layer in VERTICAL + HORIZONTAL:
        vertical = layer in VERTICAL
        positions = track_positions(layer, "X" if vertical else "Y")
        if len(positions) < 2:
            fail(f"no tracks on {layer}")
        pitch = positions[1] - positions[0]
        # Spans of each track under a stripe of this layer
        covered = collections.defaultdict(list)
        for l, w, x1, y1, x2, y2 in stripes:
            if l != layer or (vertical and x1 != x2) or (not vertical and y1 != y2):
                continue
            centre, low, high = (x1, min(y1, y2), max(y1, y2)) if vertical else (y1, min(x1, x2), max(x1, x2))
            for p in positions:
                if abs(p - centre) < w / 2 + pitch:
                    covered[p].append((low, high))
        lanes = collections.defaultdict(list)
        for p in positions:
            lanes[p // gcell].append(p)
        grid = [[0] * rows for _ in range(columns)]
        for i in range(columns):
            for j in range(rows):
                cx, cy = i * gcell + gcell // 2, j * gcell + gcell // 2
                free = 0
                for p in lanes[i if vertical else j]:
                    x, y = (p, cy) if vertical else (cx, p)
                    if blocked(layer, x, y):
                        continue
                    along = y if vertical else x
                    if any(low <= along <= high for low, high in covered.get(p, ())):
                        continue
                    free += 1
                grid[i][j] = free
        capacity[layer] = grid

    # Demand: a guide on a layer crosses the gcell edges inside it along the layer's direction
    demand = {layer: [[0] * rows for _ in range(columns)] for layer in VERTICAL + HORIZONTAL}
    for x1, y1, x2, y2, layer in boxes:
        if layer not in demand:
            continue
        i1, i2 = x1 // gcell, max(x1 // gcell, (x2 - 1) // gcell)
        j1, j2 = y1 // gcell, max(y1 // gcell, (y2 - 1) // gcell)
        grid = demand[layer]
        if layer in VERTICAL:
            for i in range(i1, i2 + 1):
                for j in range(j1, j2):
                    grid[i][j] += 1
        else:
            for j in range(j1, j2 + 1):
                for i in range(i1, i2):
                    grid[i][j] += 1

    # Usage by direction, and the worst edges
    usage = [[0.0] * rows for _ in range(columns)]
    over = collections.Counter()
    worst = []
    for i in range(columns):
        for j in range(rows):
            for direction in (VERTICAL, HORIZONTAL):
                d = sum(demand[layer][i][j] for layer in direction)
                c = sum(capacity[layer][i][j] for layer in direction)
                # No track of the direction here: the gcell lies over a slice, and its guides reach the pins
                if c == 0:
                    continue
                ratio = d / c
                usage[i][j] = max(usage[i][j], ratio)
                if d:
                    worst.append((ratio, i, j, "vertical" if direction is VERTICAL else "horizontal", d, c))
                for limit in (0.75, 1.0):
                    if ratio > limit:
                        over[limit] += 1
    worst.sort(reverse=True)
    print(f"congestion map: {over[0.75]} gcell edges above 75% of their tracks, {over[1.0]} above 100%")
    for ratio, i, j, direction, d, c in worst[:5]:
        print(f"congestion map: {direction} at ({i * gcell / units:.1f}, {j * gcell / units:.1f}) um: "
              f"{d} guides on {c} tracks, {100 * ratio:.0f}%")

    # Draw the map, north up, with the slice outlines
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = [[0] * (3 * width) for _ in range(height)]
    for i in range(columns):
        for j in range(rows):
            rgb = colour(usage[i][j])
            for dy in range(scale):
                row = pixels[height - 1 - (j * scale + dy)]
                for dx in range(scale):
                    row[3 * (i * scale + dx):3 * (i * scale + dx) + 3] = rgb
    for x1, y1, x2, y2 in slice_boxes:
        for x in range(x1 * scale // gcell, min(width, x2 * scale // gcell)):
            for y in (y1 * scale // gcell, min(height - 1, y2 * scale // gcell)):
                pixels[height - 1 - y][3 * x:3 * x + 3] = (200, 200, 200)
        for y in range(y1 * scale // gcell, min(height, y2 * scale // gcell)):
            for x in (x1 * scale // gcell, min(width - 1, x2 * scale // gcell)):
                pixels[height - 1 - y][3 * x:3 * x + 3] = (200, 200, 200)
    write_png(args.png, pixels, width, height)
    print(f"congestion map: wrote {args.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
