#!/usr/bin/env python3
"""Judges a layout of 1.2 by its timing runs (time_corner.tcl, one session a
corner, read as the sign-off reads them) against the goals of 1.2.

usage: stage_gate.py SLOW_LOG FAST_LOG [--setup-slow PS] [--setup-fast PS]
                     [--hold-slow PS] [--hold-fast PS] [--insertion-slow PS]
                     [--insertion-fast PS] [--insertion-tolerance PS]

Prints the figures, then STAGE PASS, or STAGE FAIL with each miss; a line
that it expects and does not find is a failure. Exit status 1 on a miss;
status 2 when the only misses are hold, so that another hold round may run.
"""
import argparse
import re
import sys


def figures(path, corner):
    try:
        text = open(path).read()
    except OSError as error:
        return None, [f"{path}: {error}"]
    found = {}
    missing = []
    patterns = {
        "setup": rf"^LP TIME {corner} setup: ([-+][0-9.]+) ps, (.*)$",
        "hold": rf"^LP TIME {corner} hold: ([-+][0-9.]+) ps, (.*)$",
        "insertion": rf"^LP TIME {corner} insertion: ([0-9.]+) ps",
        "slew": rf"^LP TIME {corner} slew: ([0-9]+) pins over their limit",
        "done": r"^LP TIME DONE$",
    }
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            missing.append(f"{path}: no '{key}' line")
            continue
        found[key] = match.groups()
    return found, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow_log")
    parser.add_argument("fast_log")
    parser.add_argument("--setup-slow", type=float, default=16.6)
    parser.add_argument("--setup-fast", type=float, default=177.7)
    parser.add_argument("--hold-slow", type=float, default=14.8)
    parser.add_argument("--hold-fast", type=float, default=7.2)
    parser.add_argument("--insertion-slow", type=float, default=394.8)
    parser.add_argument("--insertion-fast", type=float, default=258.2)
    parser.add_argument("--insertion-tolerance", type=float, default=10.0)
    args = parser.parse_args()

    failures = []
    hold_only = True
    for corner, path in (("slow", args.slow_log), ("fast", args.fast_log)):
        found, missing = figures(path, corner)
        failures += missing
        if missing:
            hold_only = False
            continue
        setup = float(found["setup"][0])
        hold = float(found["hold"][0])
        insertion = float(found["insertion"][0])
        slews = int(found["slew"][0])
        print(f"{corner}: setup {setup:+.1f} ps ({found['setup'][1]}), hold {hold:+.1f} ps ({found['hold'][1]}), "
              f"insertion {insertion:.1f} ps, {slews} pins over their slew limit")
        setup_goal = getattr(args, f"setup_{corner}")
        hold_goal = getattr(args, f"hold_{corner}")
        target = getattr(args, f"insertion_{corner}")
        if setup < setup_goal:
            failures.append(f"{corner} setup {setup:+.1f} ps below {setup_goal:+.1f} ps")
            hold_only = False
        if hold < hold_goal:
            failures.append(f"{corner} hold {hold:+.1f} ps below {hold_goal:+.1f} ps")
        if abs(insertion - target) > args.insertion_tolerance:
            failures.append(f"{corner} insertion {insertion:.1f} ps more than {args.insertion_tolerance} ps from {target} ps")
            hold_only = False
        if slews:
            failures.append(f"{corner}: {slews} pins over their slew limit")
            hold_only = False
    for failure in failures:
        print(f"STAGE FAIL: {failure}")
    if failures:
        sys.exit(2 if hold_only else 1)
    print("STAGE PASS")


if __name__ == "__main__":
    main()
