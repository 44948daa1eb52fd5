#!/usr/bin/env python3
"""GDS date cases"""

import argparse
import os
import struct
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "gds_dates.py")


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def library(stamp_year):
    dates = struct.pack(">12h", stamp_year, 5, 6, 7, 8, 9, stamp_year, 5, 6, 7, 8, 9)
    return (record(0x00, 0x02, struct.pack(">h", 600)) + record(0x01, 0x02, dates) + record(0x02, 0x06, b"LIB\0")
            + record(0x03, 0x05, bytes(16)) + record(0x05, 0x02, dates) + record(0x06, 0x06, b"TOP\0")
            + record(0x07, 0x00) + record(0x04, 0x00))


def run(path):
    result = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Run the GDS date script on good and broken files")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    failures = 0

    # Two libraries written at different times must come out equal
    print("gds dates cases: two dates")
    paths = []
    for year in (2025, 2026):
        path = os.path.join(args.folder, f"library_{year}.gds")
        open(path, "wb").write(library(year) + bytes(4))
        code, output = run(path)
        print(output.strip())
        if code != 0:
            print(f"gds dates cases: MISS, {path} failed")
            failures += 1
        paths.append(path)
    if open(paths[0], "rb").read() != open(paths[1], "rb").read():
        print("gds dates cases: MISS, the two libraries differ after the script")
        failures += 1

    # Each broken file must fail for its own reason
    good = library(2026)
    broken = {
        "cut_off": (good[:30], "runs past the end"),
        "cut_header": (good[:-6], "record header cut off"),
        "no_endlib": (good[:-4], "no ENDLIB record"),
        "short_date": (good[:6] + record(0x01, 0x02, bytes(20)) + good[34:], "date record of 24 bytes"),
        "no_dates": (record(0x00, 0x02, struct.pack(">h", 600)) + record(0x04, 0x00), "no library or structure date"),
        "trailing": (good + b"\x01", "not padding"),
    }
    for name, (data, reason) in broken.items():
        print(f"gds dates cases: {name}")
        path = os.path.join(args.folder, f"{name}.gds")
        open(path, "wb").write(data)
        code, output = run(path)
        print(output.strip())
        if code == 0 or reason not in output:
            print(f"gds dates cases: MISS, {name} did not fail with '{reason}'")
            failures += 1

    print(f"gds dates cases: {'PASS' if failures == 0 else 'FAIL'}, {failures} misses")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
