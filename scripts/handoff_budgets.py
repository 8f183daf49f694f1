#!/usr/bin/env python3
# ============================================================================
# handoff_budgets.py
# Slice port budgets from its constraints
# ============================================================================
"""usage: handoff_budgets.py HANDOFF_DIR [--level emp_slice] [--modes func,shift]

Reads constraints/LEVEL.MODE.sdc for the budgets and HANDOFF_DIR/LEVEL/LEVEL.MODE.sdc
with HANDOFF_DIR/checks/LEVEL.MODE.figures for the reference of each mode, and writes
HANDOFF_DIR/LEVEL/LEVEL_budgets.txt."""

import argparse
import re
import sys
from collections import defaultdict

DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(min|max)\s+(\S+)\s+(.+)$")
GROUP = re.compile(r"^set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
WRITTEN = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{([^}]+)\}\](.*)"
                     r"\[get_ports\s+\{([^}]+)\}\]\s*$")


def fail(message):
    print(f"budgets: FAIL {message}")
    sys.exit(1)


def commands(path):
    """Commands of a Tcl file, continuation lines joined and comments dropped."""
    text = ""
    for line in open(path):
        stripped = line.strip()
        if not text and (not stripped or stripped.startswith("#")):
            continue
        text = f"{text} {stripped}" if text else stripped
        if text.endswith("\\"):
            text = text[:-1].rstrip()
            continue
        if text.count("{") > text.count("}") or text.count("[") > text.count("]"):
            continue
        yield text
        text = ""
    if text:
        fail(f"{path}: unterminated command at the end: {text[:60]}")


def patterns(word):
    return word.strip("{}").split()


def matches(pattern, name):
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(regex, name) is not None


# ----------------------------------------------------------------------------
# Project SDC
# ----------------------------------------------------------------------------
def project_budgets(path):
    """{group: {direction, patterns, clock, min, max}} in the order of the file."""
    groups = {}
    references = {}
    budgets = {}
    for command in commands(path):
        if match := REFERENCE.match(command):
            references[match[1]] = match[2]
        elif match := GROUP.match(command):
            groups[match[1]] = patterns(match[2])
        elif command.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(command)
            if not match:
                fail(f"{path}: cannot read: {command[:80]}")
            direction, reference, side, value, target = match.groups()
            if reference not in references:
                fail(f"{path}: ${reference} is not an at_mean_arrival reference")
            if target.startswith("$") and target[1:] in groups:
                name, members = target[1:], groups[target[1:]]
            elif group := re.fullmatch(r"\[get_ports\s+(\{[^}]*\}|\S+)\]", target):
                members = patterns(group[1])
                name = re.sub(r"[][*?]", "", members[0])
            else:
                fail(f"{path}: cannot read the ports of: {command[:80]}")
            entry = budgets.setdefault(name, {"direction": direction, "patterns": members,
                                              "clock": references[reference]})
            if entry["direction"] != direction:
                fail(f"{path}: group {name} has both input and output delays")
            entry[side] = float(value)
    for name, entry in budgets.items():
        if "min" not in entry or "max" not in entry:
            fail(f"{path}: group {name} lacks a -min or -max delay")
    if not budgets:
        fail(f"{path}: no port delays")
    return budgets


# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------
def written_delays(path):
    """{(direction, port): {side: (value, clock, reference)}} as write_sdc gave them."""
    delays = defaultdict(dict)
    for command in commands(path):
        if not command.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = WRITTEN.match(command)
        if not match:
            fail(f"{path}: cannot read: {command[:80]}")
        direction, value, clock, options, port = match.groups()
        reference = re.search(r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]", options)
        if not reference:
            fail(f"{path}: {port} has no reference pin")
        sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
        for side in sides:
            entry = (float(value), clock, reference[1])
            if delays[direction, port].setdefault(side, entry) != entry:
                fail(f"{path}: {port} has more than one {side} delay")
    return delays


def mean_arrivals(path):
    found = {}
    for line in open(path):
        if match := re.match(r"^mean_arrival_ps\s+(\S+)\s+(\S+)$", line.strip()):
            found[match[1]] = float(match[2])
    return found


# ----------------------------------------------------------------------------
# Budgets of every mode
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--level", default="emp_slice")
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()

    rows = []
    clocks = []
    for mode in args.modes.split(","):
        project = f"constraints/{args.level}.{mode}.sdc"
        written = f"{args.handoff}/{args.level}/{args.level}.{mode}.sdc"
        figures = f"{args.handoff}/checks/{args.level}.{mode}.figures"
        budgets = project_budgets(project)
        delays = written_delays(written)
        arrivals = mean_arrivals(figures)

        # Each group's ports must carry its budget in the hand-off SDC, and no
        # port there may lack a group
        claimed = set()
        for name, entry in budgets.items():
            members = [key for key in delays
                       if key[0] == entry["direction"] and any(matches(pattern, key[1]) for pattern in entry["patterns"])]
            if not members:
                fail(f"{written}: no port of group {name}")
            references = set()
            for key in members:
                for side in ("min", "max"):
                    value, clock, reference = delays[key].get(side, (None, None, None))
                    if (value, clock) != (entry[side], entry["clock"]):
                        fail(f"{written}: {key[1]} {side} delay {value} on {clock}, "
                             f"{entry[side]} on {entry['clock']} in {project}")
                    references.add(reference)
            claimed.update(members)
            rows.append((mode, name, len(members), entry))
            for reference in sorted(references):
                if (mode, entry["clock"], reference) not in [row[:3] for row in clocks]:
                    if entry["clock"] not in arrivals:
                        fail(f"{figures}: no mean arrival of {entry['clock']}")
                    clocks.append((mode, entry["clock"], reference, arrivals[entry["clock"]]))
        unclaimed = sorted(port for _, port in set(delays) - claimed)
        if unclaimed:
            fail(f"{written}: ports without a group in {project}: {' '.join(unclaimed[:8])}")

    out = f"{args.handoff}/{args.level}/{args.level}_budgets.txt"
    with open(out, "w") as file:
        file.write(f"# {'=' * 76}\n# {args.level}_budgets.txt\n# Slice port budgets by mode (generated)\n# {'=' * 76}\n")
        file.write(f"# Generated by scripts/handoff_budgets.py from constraints/{args.level}.*.sdc and\n"
                   "# the reference pins of the hand-off SDC. Delays are in ps outside the slice,\n"
                   "# counted from the clock's arrival at the reference pin. An input must arrive\n"
                   "# between its min and max delay. An output leaves the top its max delay for\n"
                   "# wire, logic and setup, and its min delay as the hold requirement.\n\n")
        file.write(f"{'mode':<6} {'clock':<6} {'mean arrival SS (ps)':>20}  reference pin\n")
        for mode, clock, reference, arrival in clocks:
            file.write(f"{mode:<6} {clock:<6} {arrival:>20.1f}  {reference}\n")
        file.write(f"\n{'mode':<6} {'group':<14} {'direction':<9} {'ports':>5} {'min (ps)':>9} {'max (ps)':>9}  patterns\n")
        for mode, name, count, entry in rows:
            file.write(f"{mode:<6} {name:<14} {entry['direction']:<9} {count:>5} {entry['min']:>9.1f} "
                       f"{entry['max']:>9.1f}  {' '.join(entry['patterns'])}\n")
    for mode, name, count, entry in rows:
        print(f"budgets: {mode} {name}: {count} {entry['direction']}s, {entry['min']:.0f} to {entry['max']:.0f} ps")
    print(f"budgets: {len(rows)} groups written to {out}")


if __name__ == "__main__":
    main()
