#!/usr/bin/env python3
"""Compares two GDS files record by record, leaving out the dates of the library and its cells."""
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            sys.exit(f"gds_compare: {path}: record header cut short at byte {at}")
        size = int.from_bytes(data[at:at + 2], "big")
        kind = int.from_bytes(data[at + 2:at + 4], "big")
        if size < 4 or at + size > len(data):
            sys.exit(f"gds_compare: {path}: bad record of {size} bytes at byte {at}")
        yield at, kind, b"" if kind in DATED else data[at + 4:at + size]
        at += size
        if kind == 0x0400:  # ENDLIB
            return
    sys.exit(f"gds_compare: {path}: no ENDLIB record")


def move_one(source, target):
    """Writes a copy of source whose first XY record after the middle of the file has its last x moved by one."""
    data = bytearray(open(source, "rb").read())
    for at, kind, body in records(source):
        if kind == 0x1003 and at > len(data) // 2 and len(body) >= 8:
            x = at + 4 + len(body) - 8
            value = int.from_bytes(data[x:x + 4], "big", signed=True) + 1
            data[x:x + 4] = value.to_bytes(4, "big", signed=True)
            open(target, "wb").write(data)
            print(f"moved the last x of the XY record at byte {at} to {value}")
            return
    sys.exit(f"gds_compare: {source}: no XY record in its second half")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--move-one":
        move_one(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py A.gds B.gds, or gds_compare.py --move-one SOURCE.gds TARGET.gds")
    first, second = sys.argv[1:]
    count = 0
    for (at_a, kind_a, body_a), (at_b, kind_b, body_b) in zip(records(first), records(second)):
        if (kind_a, body_a) != (kind_b, body_b):
            print(f"DIFFER at record {count} (bytes {at_a} and {at_b})")
            sys.exit(1)
        count += 1
    counts = [sum(1 for _ in records(path)) for path in (first, second)]
    if counts[0] != counts[1]:
        print(f"DIFFER in length: {counts[0]} and {counts[1]} records")
        sys.exit(1)
    print(f"SAME: {count} records, dates aside")


if __name__ == "__main__":
    main()
