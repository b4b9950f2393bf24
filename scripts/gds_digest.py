#!/usr/bin/env python3
# ============================================================================
# gds_digest.py
# GDS checksum without the stream's time stamps
# ============================================================================

"""Print the sha256 of each GDS file with the dates of BGNLIB and BGNSTR set
to zero, so that two streams of one layout give one sum. A record that runs
past the end of the file, or a stream without ENDLIB, is an error."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} runs past the end")
        if kind in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data[:offset])).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--equal", action="store_true",
                        help="fail unless every file gives the same sum")
    args = parser.parse_args()

    sums = []
    for path in args.gds:
        try:
            value = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            return 2
        sums.append(value)
        print(f"{value}  {path}")

    if args.equal and len(set(sums)) != 1:
        print("gds_digest: the files differ", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
