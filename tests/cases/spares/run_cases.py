#!/usr/bin/env python3
"""Run scripts/spare_report.py on each case and compare the faults that it finds."""

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cases", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", required=True, help="folder for the reports of the cases")
    args = parser.parse_args()

    passed = failed = 0
    with open(os.path.join(args.cases, "cases.txt")) as listing:
        entries = [line.rstrip("\n").split("\t") for line in listing if line.strip() and not line.startswith("#")]
    for file_name, expected, message in entries:
        expected = set(expected.split(",")) - {""}
        result = subprocess.run(
            [sys.executable, "scripts/spare_report.py", "--settings", args.settings, "--lef", args.lef,
             "--report", os.path.join(args.out, file_name.replace(".def", ".txt")), os.path.join(args.cases, file_name)],
            capture_output=True, text=True, timeout=120)
        found = set(re.findall(r"^FAIL ([^:]+):", result.stdout, re.M))
        if result.returncode == (1 if expected else 0) and found == expected and message in result.stdout:
            passed += 1
            print(f"ok {file_name}: " + (f"fails {', '.join(sorted(found))}" if found else "passes") + f", {message!r}")
        else:
            failed += 1
            print(f"MISMATCH {file_name}: exit {result.returncode}, fails {sorted(found)}, expected {sorted(expected)} "
                  f"with {message!r}")
            print(result.stdout + result.stderr)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
