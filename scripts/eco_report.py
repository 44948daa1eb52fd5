#!/usr/bin/env python3
# Layout changes of an ECO against its base

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|FILLERxp5|DECAP)")


def fail(text):
    print(f"eco report: FAIL, {text}")
    sys.exit(1)


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if match is None:
        fail(f"no {section} section")
    body = match.group(1)
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    design = {}
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if die is None:
        fail(f"no DIEAREA in {path}")
    design["die"] = " ".join(die.group(1).split())
    design["pins"] = sorted(statements(text, "PINS"))
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = def_name(words[0]), words[1]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[name] = (master, place.groups()[1:] if place else None, place.group(1) if place else None)
    design["cells"] = cells
    nets = {}
    for statement in statements(text, "NETS"):
        head, _, wiring = statement.partition("+")
        words = head.split()
        name = def_name(words[0])
        pins = tuple(sorted((def_name(cell), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)))
        nets[name] = (pins, "+" + wiring if wiring else "")
    design["nets"] = nets
    return design


def read_changes(paths):
    changes = {"cell": set(), "removed": set(), "stitch": set(), "drive": set(), "net": set()}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            kind, _, name = line.partition(" ")
            if kind not in changes or not name:
                fail(f"{path}:{number}: unparsed line '{line}'")
            changes[kind].add(def_name(name))
    return changes


def def_name(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--changes", nargs="+", required=True, help="change lists of the ECO's stages")
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="um from a changed cell within which the router may move nets")
    arguments = parser.parse_args()

    base = read_def(arguments.base)
    eco = read_def(arguments.eco)
    changes = read_changes(arguments.changes)
    misses = []
    lines = []

    def section(title, rows):
        lines.append("")
        lines.append(f"{title}: {len(rows)}")
        lines.extend(f"  {row}" for row in rows)

    # Outline and pins
    if base["die"] != eco["die"]:
        misses.append(f"die area changed from {base['die']} to {eco['die']}")
    if base["pins"] != eco["pins"]:
        moved = sorted(set(base["pins"]) ^ set(eco["pins"]))
        misses.append(f"{len(moved)} pin statements differ, such as {moved[0][:80]}")

    # Cells, fill apart
    base_cells = {name: cell for name, cell in base["cells"].items() if not FILL.match(cell[0])}
    eco_cells = {name: cell for name, cell in eco["cells"].items() if not FILL.match(cell[0])}
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][1:] != eco_cells[name][1:])
    allowed_cells = changes["cell"]
    for name in added:
        if name not in allowed_cells:
            misses.append(f"cell {name} ({eco_cells[name][0]}) was added outside the patch and its repair")
    for name in removed:
        if name not in changes["removed"]:
            misses.append(f"cell {name} ({base_cells[name][0]}) was removed outside the patch and its repair")
    for name in resized:
        if name not in allowed_cells:
            misses.append(f"cell {name} changed from {base_cells[name][0]} to {eco_cells[name][0]} outside the repair")
    for name in moved:
        if name not in allowed_cells:
            misses.append(f"cell {name} moved from {base_cells[name][1]} to {eco_cells[name][1]} outside the repair")
    section("cells added", [f"{name} {eco_cells[name][0]} at {' '.join(eco_cells[name][1] or ('unplaced',))}"
                            for name in added])
    section("cells removed", [f"{name} {base_cells[name][0]}" for name in removed])
    section("cells resized", [f"{name} {base_cells[name][0]} -> {eco_cells[name][0]}" for name in resized])
    section("cells moved or turned", [f"{name} {' '.join(base_cells[name][1] or ())} -> {' '.join(eco_cells[name][1] or ())}"
                                      for name in moved])

    # Nets: connections and wiring
    reconnected = []
    rerouted = []
    for name in sorted(set(base["nets"]) | set(eco["nets"])):
        before = base["nets"].get(name)
        after = eco["nets"].get(name)
        if before is None or after is None or before[0] != after[0]:
            reconnected.append(name)
        elif before[1] != after[1]:
            rerouted.append(name)
    allowed_nets = changes["net"]
    stitched = changes["stitch"] | changes["drive"]
    for name in reconnected:
        if name in allowed_nets:
            continue
        pins = set(base["nets"].get(name, ((), ""))[0]) ^ set(eco["nets"].get(name, ((), ""))[0])
        cells = {pin[0] for pin in pins}
        if cells <= allowed_cells | changes["removed"] | stitched:
            continue
        misses.append(f"net {name} changed its connections outside the patch and its repair")

    # Nets that the router moved to make way must lie beside the patch
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(arguments.eco).read(), re.M).group(1))
    reach = arguments.reach * units
    spots = [eco_cells[name][1] for name in added if eco_cells[name][1]] + \
            [base_cells[name][1] for name in removed if base_cells[name][1]]
    spots = [(int(x), int(y)) for x, y, _ in spots]

    def beside(name):
        for cell, _ in eco["nets"][name][0]:
            place = eco["cells"].get(cell, (None, None))[1]
            if place is None:
                continue
            x, y = int(place[0]), int(place[1])
            if any(abs(x - spot_x) + abs(y - spot_y) <= reach for spot_x, spot_y in spots):
                return True
        return False

    neighbours = [name for name in rerouted if name not in allowed_nets]
    for name in neighbours:
        if not beside(name):
            misses.append(f"net {name} was routed again, and none of its cells lies within {arguments.reach} um of the patch")
    section("nets with new connections", reconnected)
    section("nets routed again", [name for name in rerouted if name in allowed_nets])
    section("nets the router moved to make way", neighbours)

    # Summary
    summary = (f"{len(added)} cells added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved, "
               f"{len(reconnected)} nets reconnected, {len(rerouted) - len(neighbours)} routed again, "
               f"{len(neighbours)} neighbours moved by the router; outline and pins "
               f"{'unchanged' if base['die'] == eco['die'] and base['pins'] == eco['pins'] else 'CHANGED'}")
    with open(arguments.report, "w") as handle:
        handle.write(f"ECO changes of {arguments.eco} against {arguments.base}\n\n{summary}\n")
        handle.write("\n".join(lines) + "\n")
        if misses:
            handle.write("\nchanges outside the patch and its repair:\n")
            handle.write("\n".join(f"  {miss}" for miss in misses) + "\n")
    print(f"eco report: {summary}")
    print(f"eco report: the lists are in {arguments.report}")
    for miss in misses[:20]:
        print(f"eco report: MISS  {miss}")
    if misses:
        fail(f"{len(misses)} changes outside the patch and its repair")
    print("eco report: pass, every change belongs to the patch or its repair")


if __name__ == "__main__":
    main()
