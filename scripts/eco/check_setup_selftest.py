#!/usr/bin/env python3
"""Run check_setup.py on damaged copies of the ECO's change report, each of which must fail with its own message."""

import argparse
import os
import re
import subprocess
import sys


def guard_fell(lines):
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0].startswith("guard_func_"):
            lines[index] = f"{fields[0]:24s} {float(fields[1]):10.4f} {float(fields[1]) - 0.0001:10.4f}\n"
            return lines, f"{fields[0]} fell from"
    raise SystemExit("self-test: the report has no guard line of mode func")


def guard_missing(lines):
    kept = [line for line in lines if not line.startswith("guard_scan_shift_")]
    if len(kept) == len(lines):
        raise SystemExit("self-test: the report has no guard line of mode scan_shift")
    return kept, "no guarded path group of mode scan_shift"


def figure_missing(lines):
    return [line for line in lines if not line.startswith("setup_func_ties_lifted ")], \
        "figure setup_func_ties_lifted is missing"


def garbled_line(lines):
    for index, line in enumerate(lines):
        if line.startswith("setup_scan_shift_slow "):
            lines[index] = line.replace(".", ",", 1)
            return lines, "does not parse"
    raise SystemExit("self-test: the report has no line setup_scan_shift_slow")


def cut_short(lines):
    end = next(index for index, line in enumerate(lines) if not line.strip())
    return lines[:end - 1], "has no end to its figure table"


def missing_file(lines):
    return None, "cannot be read"


CASES = [guard_fell, guard_missing, figure_missing, garbled_line, cut_short, missing_file]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, help="check_setup.py")
    parser.add_argument("--dir", required=True, help="folder for the damaged copies")
    parser.add_argument("changes", help="eco_changes.txt of the ECO")
    args = parser.parse_args()

    with open(args.changes) as report:
        lines = report.readlines()
    done = subprocess.run([sys.executable, args.check, args.changes], capture_output=True, text=True)
    if done.returncode != 0:
        sys.stdout.write(done.stdout + done.stderr)
        raise SystemExit("self-test: the check fails on the real report")
    print("real report: passes")

    os.makedirs(args.dir, exist_ok=True)
    failed = 0
    for case in CASES:
        damaged, message = case(list(lines))
        path = os.path.join(args.dir, case.__name__ + ".txt")
        if os.path.exists(path):
            os.remove(path)
        if damaged is not None:
            with open(path, "w") as copy:
                copy.writelines(damaged)
        done = subprocess.run([sys.executable, args.check, path], capture_output=True, text=True)
        output = done.stdout + done.stderr
        if done.returncode == 0:
            print(f"{case.__name__}: the check passed")
            failed += 1
        elif not re.search(re.escape(message), output):
            print(f"{case.__name__}: the check failed for another reason:\n{output}")
            failed += 1
        else:
            print(f"{case.__name__}: " + next(line for line in output.splitlines() if message in line))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
