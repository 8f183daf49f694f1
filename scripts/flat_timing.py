#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat timing of both levels at every corner and mode
# ============================================================================
"""Run scripts/flat_timing.tcl for each corner and mode on the final netlists
and extracted parasitics that signoff wrote for the slice and the top, and
judge every slice boundary path against the slice's budgets.

usage: flat_timing.py [--slice build/signoff/emp_slice] [--top build/signoff/emp_top] [--out build/flat]
"""

import argparse
import fnmatch
import os
import subprocess
import sys
import time
import tomllib


# Sign-off names its parasitics by the corner's library tag
TAGS = {"slow": "SS", "fast": "FF", "typical": "TT"}


def fail(message):
    print(f"flat_timing: {message}")
    sys.exit(1)


def budgets(mode):
    """Slice port budgets of one mode, from the slice's sign-off configuration."""
    config = tomllib.load(open("signoff/emp_slice.toml", "rb"))
    found = {}
    for entry in config.get("timing", {}).get("port", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key in entry:
                low, high = entry[key]
                found[entry["name"]] = (direction, round(low * 1000, 1), round(high * 1000, 1))
    if not found:
        fail(f"no port budgets for mode {mode} in signoff/emp_slice.toml")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/emp_slice")
    parser.add_argument("--top", default="build/signoff/emp_top")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--threads", default="2")
    # One deadline for all sessions, counted from their start. The release
    # run of commit 3efefd5, on 15 cores at 2.0 GHz beside both levels'
    # sign-off, killed the functional SS session at the former 3,600 s
    # (runs/release_r25.rst); the four sessions took 2,112 s on the
    # faster machines of run r22.
    parser.add_argument("--timeout", type=float, default=7200.0)
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    corners = args.corners.split(",")
    for level in (args.slice, args.top):
        needed = [os.path.join(level, "layout", "final.v")]
        needed += [os.path.join(level, "parasitics", f"{TAGS[corner]}.spef") for corner in corners]
        for path in needed:
            if not os.path.isfile(path):
                fail(f"{path} not found: run signoff on both levels first")

    # Every corner and mode runs at once, each in a session of its own
    jobs = []
    for mode in args.modes.split(","):
        for corner in corners:
            out = os.path.join(args.out, f"{mode}_{corner}")
            os.makedirs(out, exist_ok=True)
            with open(os.path.join(out, "budgets.tcl"), "w") as table:
                for pattern, (direction, low, high) in budgets(mode).items():
                    table.write(f"set budget({pattern}) {{{direction} {low} {high}}}\n")
            environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_SLICE=args.slice,
                               FLAT_TOP=args.top, FLAT_OUT=out)
            command = ["sta", "-no_init", "-no_splash", "-threads", args.threads, "-exit", "scripts/flat_timing.tcl"]
            log = open(os.path.join(out, "sta.log"), "w")
            jobs.append((mode, corner, out, log,
                         subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)))

    results = []
    deadline = time.monotonic() + args.timeout
    for mode, corner, out, log, process in jobs:
        try:
            code = process.wait(timeout=max(1.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            process.kill()
            code = "time-out"
        log.close()
        lines = [line for line in open(os.path.join(out, "sta.log")) if line.startswith("FLAT ")]
        if code != 0 or len(lines) != 1:
            print(f"flat_timing: {mode} {corner}: no verdict (exit {code}), see {out}/sta.log")
            results.append(False)
            continue
        print(lines[0].strip())
        results.append(lines[0].startswith("FLAT PASS"))

    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
