#!/usr/bin/env python3
"""Check that the ECO lost no setup slack at the slow corner, as the flow reads it before and after."""

import argparse
import re
import sys

MODES = ("func", "scan_shift")
ROW = re.compile(r"^(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)$")


def read_figures(path):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL: {path} cannot be read ({error.strerror})")
    if not lines or lines[0].split() != ["figure", "start", "eco"]:
        raise SystemExit(f"FAIL: {path} does not begin with the figure table")
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            return figures
        match = ROW.match(line.strip())
        if not match:
            raise SystemExit(f"FAIL: {path}:{number} does not parse: {line.strip()}")
        figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    raise SystemExit(f"FAIL: {path} has no end to its figure table")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="file for the compared figures")
    parser.add_argument("changes", help="eco_changes.txt of the ECO")
    args = parser.parse_args()

    figures = read_figures(args.changes)
    compared = {}
    problems = []
    for mode in MODES:
        names = [f"setup_{mode}_slow", f"setup_{mode}_ties_lifted"]
        guards = sorted(name for name in figures if name.startswith(f"guard_{mode}_"))
        if not guards:
            problems.append(f"no guarded path group of mode {mode} is reported")
        for name in names + guards:
            if name not in figures:
                problems.append(f"figure {name} is missing")
                continue
            start, end = figures[name]
            compared[name] = (start, end)
            if end < start:
                problems.append(f"{name} fell from {start:.4f} to {end:.4f} ns")

    lines = [f"{name:32s} {start:10.4f} {end:10.4f} {end - start:+.4f}" for name, (start, end) in compared.items()]
    lines += [f"FAIL: {problem}" for problem in problems] or ["PASS: no setup figure fell"]
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
