#!/usr/bin/env python3
# ============================================================================
# check_slvt.py
# SLVT share of standard cells at both levels
# ============================================================================
"""usage: check_slvt.py [SLICE_NETLIST [TOP_NETLIST]]
       check_slvt.py --self-test [--out build/slvt_bad]
"""

import argparse
import os
import re
import subprocess
import sys

LIMIT_PCT = 25
SLICES = 4
SLICE = "emp_slice"
TOP = "emp_top"
MACROS = {"fakeram_256x128", "fakeregfile_32x46"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)

# Tap, filler and decap cells are left out whether the netlist writer kept
# them or not, because they hold no logic and would dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def count_cells(path, module):
    """Standard cells, SLVT cells and the instances of every other kind in one module."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    header = re.search(r"^\s*module\s+" + module + r"\b[^;]*;", text, re.M)
    if not header:
        raise InputError(f"{path}: no module {module}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, header.end())
    if not end:
        raise InputError(f"{path}: module {module} has no endmodule")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text[header.end():end.start()], flags=re.S)

    counts = {"cells": 0, "slvt": 0, "physical": 0, "slices": 0}
    line = text.count("\n", 0, header.end()) + 1
    for statement in body.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue

        found = INSTANCE.match(statement)
        if not found:
            raise InputError(f"{path}:{start}: can't parse '{' '.join(statement.split())[:80]}'")
        cell = found.group(1)
        standard = STANDARD_CELL.match(cell)
        if cell in MACROS:
            counts[cell] = counts.get(cell, 0) + 1
        elif cell == SLICE and module == TOP:
            counts["slices"] += 1
        elif PHYSICAL.match(cell):
            counts["physical"] += 1
        elif standard:
            counts["cells"] += 1
            counts["slvt"] += standard.group(1) == "SL"
        else:
            raise InputError(f"{path}:{start}: unknown cell {cell}")

    if counts["cells"] == 0:
        raise InputError(f"{path}: no standard cells in {module}")
    return counts


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(slice_path, top_path):
    try:
        slice_counts = count_cells(slice_path, SLICE)
        top_counts = count_cells(top_path, TOP)
    except InputError as error:
        print(f"check_slvt: {error}")
        return 2
    if top_counts["slices"] != SLICES:
        print(f"check_slvt: {top_path}: {top_counts['slices']} {SLICE} instances, expected {SLICES}")
        return 2

    rows = [
        (SLICE, slice_counts["cells"], slice_counts["slvt"]),
        (f"{TOP} own", top_counts["cells"], top_counts["slvt"]),
        ("pool", top_counts["cells"] + SLICES * slice_counts["cells"],
         top_counts["slvt"] + SLICES * slice_counts["slvt"]),
    ]

    print(f"{'level':<12} {'cells':>8} {'SLVT':>8} {'share':>8}  verdict (limit {LIMIT_PCT}%)")
    failed = False
    for name, cells, slvt in rows:
        over = slvt * 100 > LIMIT_PCT * cells
        failed |= over
        print(f"{name:<12} {cells:>8} {slvt:>8} {100.0 * slvt / cells:>7.2f}%  {'FAIL' if over else 'pass'}")

    for name, counts in ((SLICE, slice_counts), (TOP, top_counts)):
        excluded = [f"{counts[key]} {key}" for key in sorted(counts) if key in MACROS]
        if name == TOP:
            excluded.append(f"{counts['slices']} {SLICE}")
        excluded.append(f"{counts['physical']} physical-only")
        print(f"{name}: not counted: {', '.join(excluded)}")

    print("SLVT FAIL" if failed else "SLVT PASS")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Self-test on generated netlists
# ----------------------------------------------------------------------------

def netlist(module, cells, extra=""):
    lines = [f"module {module} (a, y);", " input a;", " output y;", " wire n;", ""]
    for index, cell in enumerate(cells):
        lines.append(f" {cell} u{index} (.A(a),")
        lines.append("    .Y(n));")
    lines.append(extra)
    lines.append(" assign y = n;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def self_test(out):
    lvt = "INVx1_ASAP7_75t_L"
    slvt = "INVx1_ASAP7_75t_SL"
    ram = "fakeram_256x128"
    regfile = "fakeregfile_32x46"
    tap = "TAPCELL_ASAP7_75t_R"
    slices = [SLICE] * SLICES

    # 2 of 8 is exactly the limit and passes, 3 of 10 is over it
    good_slice = netlist(SLICE, [slvt] * 2 + [lvt] * 6 + [ram, tap])
    good_top = netlist(TOP, [lvt] * 8 + [regfile] + slices)
    cases = [
        ("good",         good_slice, good_top, 0),
        ("slvt_slice",   netlist(SLICE, [slvt] * 3 + [lvt] * 7 + [ram, tap]), good_top, 1),
        ("slvt_top",     good_slice, netlist(TOP, [slvt] * 3 + [lvt] * 7 + slices), 1),
        ("three_slices", good_slice, netlist(TOP, [lvt] * 8 + slices[1:]), 2),
        ("unknown_cell", netlist(SLICE, [lvt] * 8 + ["INVx1_OTHER"]), good_top, 2),
        ("unparsed",     netlist(SLICE, [lvt] * 8, " INVx1_ASAP7_75t_L u_bad [3:0] (.A(a));"), good_top, 2),
        ("no_cells",     netlist(SLICE, [ram]), good_top, 2),
        ("missing",      good_slice, None, 2),
    ]

    failed = 0
    for name, slice_text, top_text, expected in cases:
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        slice_path = os.path.join(folder, f"{SLICE}.v")
        top_path = os.path.join(folder, f"{TOP}.v")
        open(slice_path, "w").write(slice_text)
        if top_text is None:
            if os.path.exists(top_path):
                os.remove(top_path)
        else:
            open(top_path, "w").write(top_text)

        run = subprocess.run([sys.executable, __file__, slice_path, top_path], capture_output=True, text=True)
        ok = run.returncode == expected
        failed += not ok
        print(f"--- {name}: exit {run.returncode}, expected {expected}: {'ok' if ok else 'WRONG'}")
        print(run.stdout.rstrip())

    print(f"self-test: {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells")
    parser.add_argument("slice", nargs="?", default=f"build/{SLICE}/6_final.v")
    parser.add_argument("top", nargs="?", default=f"build/{TOP}/6_final.v")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--out", default="build/slvt_bad")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.out)
    return check(arguments.slice, arguments.top)


if __name__ == "__main__":
    sys.exit(main())
