#!/usr/bin/env python3
"""Fixed dates in a GDS file"""

import argparse
import os
import struct
import sys
import time

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def fail(message):
    print(f"gds dates: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Set every library and structure date of a GDS file to one fixed time")
    parser.add_argument("gds", help="file rewritten in place")
    parser.add_argument("--epoch", type=int, default=int(os.environ.get("SOURCE_DATE_EPOCH", "0")),
                        help="seconds since 1970 (default: SOURCE_DATE_EPOCH, else 0)")
    args = parser.parse_args()

    # Date fields as GDS stores them: modification then access time, six 16-bit words each
    moment = time.gmtime(args.epoch)
    stamp = (moment.tm_year, moment.tm_mon, moment.tm_mday, moment.tm_hour, moment.tm_min, moment.tm_sec)
    dates = struct.pack(">12h", *stamp, *stamp)

    # Walk the records and replace each date in place
    try:
        data = bytearray(open(args.gds, "rb").read())
    except OSError as error:
        fail(f"cannot read {args.gds}: {error}")
    offset = 0
    changed = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            fail(f"record of {length} bytes at byte {offset} runs past the end or is too short")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"date record of {length} bytes at byte {offset}, 28 expected")
            data[offset + 4:offset + 28] = dates
            changed += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        fail("no ENDLIB record")
    if any(data[offset:]):
        fail(f"{len(data) - offset} bytes after ENDLIB are not padding")
    if changed == 0:
        fail("no library or structure date found")

    with open(args.gds, "wb") as handle:
        handle.write(data)
    print(f"gds dates: {changed} dates set to {time.strftime('%Y-%m-%d %H:%M:%S', moment)} in {args.gds}")


if __name__ == "__main__":
    main()
