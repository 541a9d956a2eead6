#!/usr/bin/env python3
import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
TIES = re.compile(r"sg13g2_tie(hi|lo)")
FLOPS = re.compile(r"sg13g2_s?df")
LATCHES = re.compile(r"sg13g2_dl[hl]")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp")
MACROS = re.compile(r"RM_IHPSG13_")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: cell_counts.py CELLS_REPORT")
    rows = []
    total = None
    for line in open(sys.argv[1]):
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            total = (int(fields[0]), float(fields[1]))
        elif len(fields) == 3 and re.fullmatch(r"\d+", fields[0]) and re.fullmatch(r"[\d.]+", fields[1]):
            rows.append((fields[2], int(fields[0]), float(fields[1])))
    if total is None or not rows:
        raise SystemExit(f"{sys.argv[1]}: no cell table found")
    if sum(count for _, count, _ in rows) != total[0]:
        raise SystemExit(f"{sys.argv[1]}: the rows do not add up to the total of {total[0]} cells")

    def count(pattern):
        return sum(number for name, number, _ in rows if pattern.match(name))

    macros = count(MACROS)
    standard = total[0] - macros
    buffers = count(BUFFERS)
    ties = count(TIES)
    macro_area = sum(area for name, _, area in rows if MACROS.match(name))
    figures = [
        ("logic cells (buffers and ties aside)", standard - buffers - ties),
        ("standard cells", standard),
        ("buffers", buffers),
        ("ties", ties),
        ("flops", count(FLOPS)),
        ("latches", count(LATCHES)),
        ("clock gates", count(CLOCK_GATES)),
        ("macros", macros),
    ]
    for label, value in figures:
        print(f"{label:38s} {value:10d}")
    print(f"{'standard-cell area (um2)':38s} {total[1] - macro_area:10.0f}")
    print(f"{'macro area (um2)':38s} {macro_area:10.0f}")
    print(f"{'total area (um2)':38s} {total[1]:10.0f}")


if __name__ == "__main__":
    main()
