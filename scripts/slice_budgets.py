#!/usr/bin/env python3
# ============================================================================
# slice_budgets.py
# Slice port budgets from the flat boundary figures
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys


MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
HEADER = ["slice", "port", "direction", "delay", "figure_ps", "budget_ps", "slack_ps"]

# Port classes in table order: name, then (pattern, direction) pairs
CLASSES = [
    ("``laneP_req_*``", [("lane*_req_*", "input")]),
    ("``laneP_rsp_*``, ``laneP_credit``", [("lane*_rsp_*", "output"), ("lane*_credit", "output")]),
    ("``wr_*``", [("wr_*", "input")]),
    ("``rst_n``", [("rst_n", "input")]),
    ("``scan_in``, ``scan_out``", [("scan_in*", "input"), ("scan_out*", "output")]),
]
SIDES = [("input", "max"), ("input", "min"), ("output", "max"), ("output", "min")]


def fail(message):
    print(f"slice_budgets: {message}", file=sys.stderr)
    sys.exit(1)


def port_class(port, direction, where):
    for name, members in CLASSES:
        for pattern, expected in members:
            if fnmatch.fnmatchcase(port, pattern):
                if direction != expected:
                    fail(f"{where}: {port} is an {direction}, its class {name} holds {expected}s")
                return name
    fail(f"{where}: port {port} belongs to no class")


def read_boundary(path, mode, corner):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    rows = []
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path} line {number}"
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{where}: {len(fields)} fields, {len(HEADER)} expected")
        slice_name, port, direction, delay, figure, budget, slack = fields
        if slice_name not in SLICES:
            fail(f"{where}: unknown slice {slice_name}")
        if direction not in ("input", "output") or delay not in ("max", "min"):
            fail(f"{where}: direction {direction} or delay {delay} not understood")
        try:
            figure, budget, slack = float(figure), float(budget), float(slack)
        except ValueError:
            fail(f"{where}: figure, budget or slack is not a number")
        if not all(math.isfinite(value) for value in (figure, budget, slack)):
            fail(f"{where}: figure, budget or slack is not finite")
        rows.append({"slice": slice_name, "port": port, "direction": direction, "delay": delay,
                     "figure": figure, "budget": budget, "class": port_class(port, direction, where),
                     "mode": mode, "corner": corner})
    found = {row["slice"] for row in rows}
    if found != set(SLICES):
        fail(f"{path}: no rows for {', '.join(sorted(set(SLICES) - found))}")
    return rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def field_name(port):
    return re.sub(r"\[\d+\]$", "", re.sub(r"^lane\d_", "laneP_", port))


# Worst figure of each port field and side over the four positions, both
# corners and, where the budget is the same, both modes
def field_table(rows):
    fields = []
    for row in rows:
        key = (field_name(row["port"]), row["direction"], row["delay"])
        if key not in fields:
            fields.append(key)
    table = []
    for field, direction, delay in fields:
        side = [row for row in rows if field_name(row["port"]) == field and row["direction"] == direction
                and row["delay"] == delay]
        by_mode = {mode: {row["budget"] for row in side if row["mode"] == mode} for mode in MODES}
        if len({frozenset(budgets) for budgets in by_mode.values()}) == 1:
            groups = [("both", side)]
        else:
            groups = [(mode, [row for row in side if row["mode"] == mode]) for mode in MODES]
        for mode, group in groups:
            if not group:
                continue
            budgets = {row["budget"] for row in group}
            if len(budgets) != 1:
                fail(f"{field} {direction} {delay} {mode}: budgets {sorted(budgets)} differ within a field")
            budget = budgets.pop()
            pick = max if delay == "max" else min
            worst = pick(group, key=lambda row: row["figure"])
            room = budget - worst["figure"] if delay == "max" else worst["figure"] - budget
            table.append([f"``{field}``", mode, f"{direction} {delay}", f"{budget:g}", f"{worst['figure']:.1f}",
                          f"{worst['slice']} ``{worst['port']}``, {worst['mode']} {worst['corner']}",
                          f"{room:.1f}"])
    return rst_table(["Ports", "Mode", "Side", "Budget (ps)", "Worst (ps)", "Found at", "Room (ps)"], table)


def main():
    parser = argparse.ArgumentParser(description="Propose slice port budgets from a flat run.")
    parser.add_argument("run", help="flat run directory, for example build/flat_r13c")
    parser.add_argument("--margin", type=float, default=10.0,
                        help="margin between the extreme figure and the proposed budget, in ps")
    parser.add_argument("--fields", action="store_true",
                        help="the room of each port field to the budget in force instead of a proposal")
    args = parser.parse_args()

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            rows += read_boundary(os.path.join(args.run, f"{mode}_{corner}", "boundary.tsv"), mode, corner)

    if args.fields:
        print(field_table(rows))
        return

    # A class whose budget differs between modes, or that has paths in one
    # mode only, gets a row per mode
    table = []
    for name, members in CLASSES:
        directions = {direction for _, direction in members}
        for direction, delay in SIDES:
            if direction not in directions:
                continue
            side = [row for row in rows if row["class"] == name and row["direction"] == direction
                    and row["delay"] == delay]
            by_mode = {mode: {row["budget"] for row in side if row["mode"] == mode} for mode in MODES}
            if not side or len({frozenset(budgets) for budgets in by_mode.values()}) == 1:
                groups = [("both", side)]
            else:
                groups = [(mode, [row for row in side if row["mode"] == mode]) for mode in MODES]
            for mode, group in groups:
                if not group:
                    table.append([name, mode, f"{direction} {delay}", "no path", "", "", ""])
                    continue
                pick = max if delay == "max" else min
                worst = pick(group, key=lambda row: row["figure"])
                budgets = sorted({row["budget"] for row in group})
                if delay == "max":
                    proposed = math.ceil(worst["figure"] + args.margin)
                else:
                    proposed = math.floor(worst["figure"] - args.margin)
                table.append([name, mode, f"{direction} {delay}", f"{worst['figure']:.1f}",
                              f"{worst['slice']} ``{worst['port']}``, {worst['mode']} {worst['corner']}",
                              ", ".join(f"{budget:g}" for budget in budgets), str(proposed)])

    print(rst_table(["Ports", "Mode", "Side", "Extreme (ps)", "Found at", "Budget (ps)", "Proposed (ps)"], table))


if __name__ == "__main__":
    main()
