#!/usr/bin/env python3
# ============================================================================
# slice_capacity.py
# Slice port capacity against the flat boundary figures, field by field
# ============================================================================
#
# Reads the capacity files of scripts/slice_capacity.tcl (func and shift at
# slow and fast: capacity_MODE_CORNER.tsv) and the boundary.tsv of each
# mode and corner of a flat run (scripts/flat_timing.py), and writes one row
# for each port field (lane index taken out), direction, side and mode: the
# worst flat figure over the four slices and both corners, the slice's
# capacity at its worst port and corner, and the room between them. A budget
# can lie between the two only where the room is not negative. Every file
# must be there and every line must parse, or the script stops.

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def fail(message):
    print(f"slice_capacity: {message}", file=sys.stderr)
    sys.exit(1)


def field(port):
    return re.sub(r"^lane\d_", "laneP_", re.sub(r"\[\d+\]$", "", port))


def read_tsv(path, header):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        cells = line.split("\t")
        if len(cells) != len(header):
            fail(f"{path}:{number}: {len(cells)} fields, {len(header)} expected")
        rows.append(dict(zip(header, cells)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--capacity", required=True, help="folder of capacity_MODE_CORNER.tsv")
    parser.add_argument("--flat", required=True, help="flat run folder with MODE_CORNER/boundary.tsv")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    # Capacity as the bound on the budget: the largest allowed max delay,
    # the smallest allowed min delay (stored negated, so that smaller is
    # worse on both sides)
    capacity = {}
    figure = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.capacity, f"capacity_{mode}_{corner}.tsv")
            for row in read_tsv(path, ["port", "direction", "delay", "slack_ps"]):
                slack = number(row["slack_ps"], path)
                key = (field(row["port"]), row["direction"], row["delay"], mode)
                bound = slack  # max: delay <= slack; min: delay >= -slack, negated: -delay <= slack
                if key not in capacity or bound < capacity[key][0]:
                    capacity[key] = (bound, f"{row['port']} {corner}")
            path = os.path.join(args.flat, f"{mode}_{corner}", "boundary.tsv")
            for row in read_tsv(path, ["slice", "port", "direction", "delay", "figure_ps", "budget_ps", "slack_ps"]):
                value = number(row["figure_ps"], path)
                value = value if row["delay"] == "max" else -value
                key = (field(row["port"]), row["direction"], row["delay"], mode)
                if key not in figure or value > figure[key][0]:
                    figure[key] = (value, f"{row['slice']}/{row['port']} {corner}")

    keys = sorted(set(capacity) & set(figure))
    if not keys:
        fail("no port field has both a capacity and a flat figure")
    rows = []
    for key in keys:
        name, direction, delay, mode = key
        sign = 1 if delay == "max" else -1
        room = capacity[key][0] - figure[key][0]
        rows.append([f"``{name}``", direction, delay, mode,
                     f"{sign * figure[key][0]:.1f}", figure[key][1],
                     f"{sign * capacity[key][0]:.1f}", capacity[key][1], f"{room:.1f}"])
    header = ["Field", "Dir", "Side", "Mode", "Flat", "Flat at", "Capacity", "Capacity at", "Room"]
    widths = [max(len(header[i]), *(len(r[i]) for r in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    with open(args.out, "w") as out:
        out.write(rule + "\n" + "  ".join(h.ljust(w) for h, w in zip(header, widths)) + "\n" + rule + "\n")
        for r in rows:
            out.write("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() + "\n")
        out.write(rule + "\n")
    short = sum(1 for r in rows if float(r[-1]) < 0)
    print(f"slice_capacity: {len(rows)} rows, {short} with negative room, in {args.out}")


if __name__ == "__main__":
    main()
