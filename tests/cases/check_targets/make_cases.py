#!/usr/bin/env python3
# Broken copy of the top layout for the targets check

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a top DEF with one slice moved")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--slice", default="u_slice2")
    parser.add_argument("--north", type=float, default=5.0, help="move in um")
    options = parser.parse_args()
    options.folder.mkdir(parents=True, exist_ok=True)
    text = options.def_file.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # Move one slice north
    # The channel between its row and the one below widens by the move, and nothing else that the check reads changes.
    pattern = re.compile(rf"^(\s*- {re.escape(options.slice)} csitx_slice \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)", re.M)
    moved, count = pattern.subn(lambda match: f"{match.group(1)}{match.group(2)} "
                                f"{int(match.group(3)) + round(options.north * units)}", text)
    if count != 1:
        raise SystemExit(f"make cases: {options.slice} not found in {options.def_file}")
    case = options.folder / "slice_moved.def"
    case.write_text(moved)
    print(f"make cases: {case}: {options.slice} moved {options.north} um north")

    # Turn the upper right slice back to R0
    # Its spine-facing edge still faces the central channel, but its segment port then faces the band.
    pattern = re.compile(r"^(\s*- u_slice3 csitx_slice \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FS ;", re.M)
    turned, count = pattern.subn(lambda match: f"{match.group(1)}N ;", text)
    if count != 1:
        raise SystemExit(f"make cases: u_slice3 is not placed FS in {options.def_file}")
    case = options.folder / "slice_turned.def"
    case.write_text(turned)
    print(f"make cases: {case}: u_slice3 turned from MX to R0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
