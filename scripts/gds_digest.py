#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the modification and access dates of the
library and every cell set to zero.

KLayout stamps each write with the time, so two streams of the same layout
never match byte for byte. With the dates cleared they do.

Usage: gds_digest.py GDS...
"""

import hashlib
import struct
import sys

DATED = {0x01, 0x05}


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if kind in DATED:
            data[offset + 4:offset + length] = bytes(length - 4)
            dated += 1
        offset += length
        if kind == 0x04:
            break
    else:
        raise ValueError(f"{path}: no end of library")
    return hashlib.sha256(data[:offset]).hexdigest(), dated


def main():
    status = 0
    for path in sys.argv[1:]:
        try:
            value, dated = digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({dated} dated records cleared)")
    if len(sys.argv) < 2:
        print("FAIL no GDS given")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
