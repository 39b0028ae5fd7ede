#!/usr/bin/env python3
"""Copy a GDS with its library and structure dates set to zero, so that a rebuild gives the same bytes."""

import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_fixed_dates.py IN.gds OUT.gds")
    data = bytearray(open(sys.argv[1], "rb").read())
    position = 0
    dates = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_fixed_dates: bad record of {length} bytes at offset {position}")

        # Both records hold a modification and an access time, six 16-bit fields each
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_fixed_dates: date record of {length} bytes at offset {position}")
            data[position + 4:position + 28] = bytes(24)
            dates += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit("gds_fixed_dates: no end of library")
    if any(data[position:]):
        sys.exit("gds_fixed_dates: data after the end of library")
    with open(sys.argv[2], "wb") as output:
        output.write(data)
    print(f"{sys.argv[2]}: {dates} date records set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
