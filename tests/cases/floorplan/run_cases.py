#!/usr/bin/env python3
"""Run scripts/check_floorplan.py on each case and compare the checks that fail."""

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--cases", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()

    passed = failed = 0
    with open(os.path.join(args.cases, "cases.txt")) as listing:
        entries = [line.rstrip("\n").split("\t") for line in listing if line.strip() and not line.startswith("#")]
    for file_name, expected in entries:
        expected = set(expected.split(","))
        result = subprocess.run(
            [sys.executable, "scripts/check_floorplan.py", "--settings", args.settings, "--pending", "",
             os.path.join(args.cases, file_name)],
            capture_output=True, text=True, timeout=120)
        failing = set(re.findall(r"^FAIL ([^:]+):", result.stdout, re.M))
        if result.returncode == 1 and failing == expected:
            passed += 1
            print(f"ok {file_name}: fails {', '.join(sorted(failing))}")
        else:
            failed += 1
            print(f"MISMATCH {file_name}: exit {result.returncode}, fails {sorted(failing)}, expected {sorted(expected)}")
            print(result.stdout + result.stderr)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
