#!/usr/bin/env python3
"""Bin a global router's congestion report into a map of overflow.

Usage: congestion_map.py REPORT [BIN_UM]

Reads the report that global_route writes with -congestion_report_file and
prints, for each direction, the total overflow, then a map of the summed
overflow in square bins (10 um by default), north at the top and west at
the left, each row labelled with its lower edge in um. An empty bin prints
as a dot. It fails on a report in which it finds no congestion entry, or on
an entry that it cannot read.
"""
import collections
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    bin_um = float(sys.argv[2]) if len(sys.argv) == 3 else 10.0
    with open(sys.argv[1]) as handle:
        text = handle.read()
    entries = text.split("violation type:")[1:]
    if not entries:
        sys.exit(f"congestion_map: no congestion entry in {sys.argv[1]}")
    pattern = re.compile(r"^\s*(\w+) congestion.*?overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)", re.S)
    bins = collections.Counter()
    totals = collections.Counter()
    for number, entry in enumerate(entries, 1):
        found = pattern.match(entry)
        if not found:
            sys.exit(f"congestion_map: entry {number} unreadable: {entry[:120]!r}")
        direction, overflow, x, y = found.group(1), int(found.group(2)), float(found.group(3)), float(found.group(4))
        totals[direction] += overflow
        bins[(int(y // bin_um), int(x // bin_um))] += overflow
    print("overflow: " + ", ".join(f"{d.lower()} {totals[d]}" for d in sorted(totals)))
    print(f"summed overflow per {bin_um:g} um bin, north at the top; columns from x = 0")
    rows = max(row for row, _ in bins)
    columns = max(column for _, column in bins)
    for row in range(rows, -1, -1):
        cells = "".join(f"{bins[(row, column)]:5d}" if bins[(row, column)] else "    ." for column in range(columns + 1))
        print(f"{row * bin_um:6.0f} {cells}")


if __name__ == "__main__":
    main()
