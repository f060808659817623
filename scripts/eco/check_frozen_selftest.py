#!/usr/bin/env python3
"""Run check_frozen.py on damaged copies of a DEF, each of which must fail with its own message."""

import argparse
import os
import re
import subprocess
import sys

STRAP = re.compile(r"^(\s+NEW met4 )([1-9]\d*)( \+ SHAPE STRIPE \( )(-?\d+)( -?\d+ \) \( )(-?\d+)( -?\d+ \)\s*)$")
VIA = re.compile(r"^\s+NEW met3 0 \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \S+\s*$")


def section_lines(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END " + name)
    return start, end


def strap_moved(lines, macro):
    start, end = section_lines(lines, "SPECIALNETS")
    for index in range(start, end):
        match = STRAP.match(lines[index])
        if match:
            head, width, middle, x1, mid, x2, tail = match.groups()
            lines[index] = f"{head}{width}{middle}{int(x1) + 460}{mid}{int(x2) + 460}{tail}"
            return lines, "wire(s) moved or changed"
    raise SystemExit("self-test: no met4 strap in the DEF")


def via_dropped(lines, macro):
    start, end = section_lines(lines, "SPECIALNETS")
    for index in range(start, end):
        if VIA.match(lines[index]):
            del lines[index]
            return lines, "via(s) of the base missing"
    raise SystemExit("self-test: no met3 via in the DEF")


def macro_moved(lines, macro):
    start, end = section_lines(lines, "COMPONENTS")
    pattern = re.compile(r"^(\s+- \S+ " + re.escape(macro) + r" \+ FIXED \( )(-?\d+)( .*)$", re.S)
    for index in range(start, end):
        match = pattern.match(lines[index])
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) + 460}{match.group(3)}"
            return lines, "moved: base"
    raise SystemExit(f"self-test: no fixed {macro} in the DEF")


def truncated(lines, macro):
    start, end = section_lines(lines, "SPECIALNETS")
    return lines[:(start + end) // 2], "has no END SPECIALNETS"


def unparsed_line(lines, macro):
    start, end = section_lines(lines, "SPECIALNETS")
    wiring = next((index for index in range(start, end) if lines[index].split()[:1] == ["NEW"]), None)
    if wiring is None:
        raise SystemExit("self-test: no special wiring in the DEF")
    lines.insert(wiring, "      NEW met4 wide ( 0 0 ) ( 10 10 )\n")
    return lines, "unparsed wire width"


CASES = [strap_moved, via_dropped, macro_moved, truncated, unparsed_line]


def run_check(args, eco):
    command = [sys.executable, args.check, "--macro", args.macro, "--supply", "VDD", "--supply", "VSS",
               args.base, eco]
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, help="check_frozen.py")
    parser.add_argument("--macro", required=True, help="master of the macros")
    parser.add_argument("--dir", required=True, help="folder for the damaged copies")
    parser.add_argument("base")
    args = parser.parse_args()

    os.makedirs(args.dir, exist_ok=True)
    with open(args.base) as handle:
        original = handle.readlines()

    failures = 0
    status, output = run_check(args, args.base)
    print(f"unchanged copy: exit {status}")
    if status != 0:
        print(output)
        failures += 1

    missing = os.path.join(args.dir, "missing.def")
    status, output = run_check(args, missing)
    expected = "cannot read"
    verdict = "ok" if status == 1 and expected in output else "NOT SEEN"
    print(f"missing file: exit {status}, '{expected}' {verdict}")
    failures += verdict != "ok"

    for case in CASES:
        lines, expected = case(list(original), args.macro)
        path = os.path.join(args.dir, case.__name__ + ".def")
        with open(path, "w") as out:
            out.writelines(lines)
        status, output = run_check(args, path)
        messages = [line for line in output.splitlines() if line.startswith("FROZEN FAIL")]
        verdict = "ok" if status == 1 and any(expected in line for line in messages) else "NOT SEEN"
        print(f"{case.__name__.replace('_', ' ')}: exit {status}, '{expected}' {verdict}")
        for line in messages[:3]:
            print("  " + line[:200])
        failures += verdict != "ok"
        os.remove(path)

    print(f"eco-frozen-check-selftest: {len(CASES) + 2 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
