#!/usr/bin/env python3
"""Run check_frozen.py on damaged copies of a DEF, each of which must fail with its own message."""

import argparse
import importlib.util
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


def strap_moved(lines, args):
    start, end = section_lines(lines, "SPECIALNETS")
    for index in range(start, end):
        match = STRAP.match(lines[index])
        if match:
            head, width, middle, x1, mid, x2, tail = match.groups()
            lines[index] = f"{head}{width}{middle}{int(x1) + 460}{mid}{int(x2) + 460}{tail}"
            return lines, "wire(s) moved or changed"
    raise SystemExit("self-test: no met4 strap in the DEF")


def via_dropped(lines, args):
    start, end = section_lines(lines, "SPECIALNETS")
    for index in range(start, end):
        if VIA.match(lines[index]):
            del lines[index]
            return lines, "via(s) of the base missing"
    raise SystemExit("self-test: no met3 via in the DEF")


def macro_moved(lines, args):
    start, end = section_lines(lines, "COMPONENTS")
    pattern = re.compile(r"^(\s+- \S+ " + re.escape(args.macro) + r" \+ FIXED \( )(-?\d+)( .*)$", re.S)
    for index in range(start, end):
        match = pattern.match(lines[index])
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) + 460}{match.group(3)}"
            return lines, "moved: base"
    raise SystemExit(f"self-test: no fixed {args.macro} in the DEF")


def truncated(lines, args):
    start, end = section_lines(lines, "SPECIALNETS")
    return lines[:(start + end) // 2], "has no END SPECIALNETS"


def unparsed_line(lines, args):
    start, end = section_lines(lines, "SPECIALNETS")
    wiring = next((index for index in range(start, end) if lines[index].split()[:1] == ["NEW"]), None)
    if wiring is None:
        raise SystemExit("self-test: no special wiring in the DEF")
    lines.insert(wiring, "      NEW met4 wide ( 0 0 ) ( 10 10 )\n")
    return lines, "unparsed wire width"


def spare_component(lines, prefix):
    """Index and fields of the first spare gate on a line of its own."""
    start, end = section_lines(lines, "COMPONENTS")
    pattern = re.compile(r"^(\s+- )(" + re.escape(prefix) + r"\S+) (\S+) (\+ FIXED \( )(-?\d+)( -?\d+ \) \S+ ;\s*)$")
    for index in range(start, end):
        match = pattern.match(lines[index])
        if match and not match.group(2).endswith("_tie"):
            return index, match
    raise SystemExit(f"self-test: no fixed spare named {prefix}* in the DEF")


def change_count(lines, name, change):
    start, _ = section_lines(lines, name)
    count = int(lines[start].split()[1])
    lines[start] = f"{name} {count + change} ;\n"


def spare_moved(lines, args):
    index, match = spare_component(lines, args.prefix)
    head, name, master, fixed, x, tail = match.groups()
    lines[index] = f"{head}{name} {master} {fixed}{int(x) + 460}{tail}"
    return lines, f"spare {name} moved"


def spare_resized(lines, args):
    index, match = spare_component(lines, args.prefix)
    head, name, master, fixed, x, tail = match.groups()
    size = re.match(r"^(.*_)(\d+)$", master)
    bigger = f"{size.group(1)}{int(size.group(2)) * 2}"
    lines[index] = f"{head}{name} {bigger} {fixed}{x}{tail}"
    return lines, f"spare {name} resized: base {master}, ECO {bigger}"


def spare_removed(lines, args):
    index, match = spare_component(lines, args.prefix)
    del lines[index]
    change_count(lines, "COMPONENTS", -1)
    return lines, f"spare {match.group(2)} ({match.group(3)}) is missing in the ECO"


def spare_reconnected(lines, args):
    """An inverter's input leaves its island's low tie net for the high one."""
    prefix = args.prefix
    start, end = section_lines(lines, "NETS")
    low = re.compile(r"^\s+- (" + re.escape(prefix) + r"\S+)_lo ")
    pin = re.compile(r"\( (" + re.escape(prefix) + r"\S+_inv_\d+) A \) ")
    for index in range(start, end):
        match = low.match(lines[index])
        if not match:
            continue
        island = match.group(1)
        for line in range(index, end):
            found = pin.search(lines[line])
            if found:
                lines[line] = lines[line][:found.start()] + lines[line][found.end():]
                break
            if "+" in lines[line].split() or lines[line].rstrip().endswith(";"):
                break
        if not found:
            continue
        high = next(line for line in range(start, end) if lines[line].startswith(f"    - {island}_hi "))
        head = f"    - {island}_hi "
        lines[high] = head + found.group(0) + lines[high][len(head):]
        return lines, f"spare {found.group(1)} pin A reconnected: base on net {island}_lo, ECO on net {island}_hi"
    raise SystemExit(f"self-test: no tie net {prefix}*_lo with an inverter's input in the DEF")


def no_spares(lines, args):
    """The base loses every spare, tie cell and tie net."""
    prefix = args.prefix
    start, end = section_lines(lines, "COMPONENTS")
    spares = [index for index in range(start + 1, end) if lines[index].split()[:1] == ["-"]
              and lines[index].split()[1].startswith(prefix)]
    if not spares or any(not lines[index].rstrip().endswith(";") for index in spares):
        raise SystemExit(f"self-test: no spare named {prefix}* on a line of its own in the DEF")
    for index in reversed(spares):
        del lines[index]
    change_count(lines, "COMPONENTS", -len(spares))
    start, end = section_lines(lines, "NETS")
    kept, removed, inside = lines[:start + 1], 0, False
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            inside = line.split()[1].startswith(prefix)
            removed += inside
        if not inside:
            kept.append(line)
    lines = kept + lines[end:]
    change_count(lines, "NETS", -removed)
    return lines, "the base has no spare cell"


CASES = [strap_moved, via_dropped, macro_moved, truncated, unparsed_line, spare_moved, spare_resized,
         spare_reconnected, spare_removed]
BASE_CASES = [no_spares]


def run_check(args, base, eco):
    command = [sys.executable, args.check, "--macro", args.macro, "--supply", "VDD", "--supply", "VSS",
               "--spare-prefix", args.prefix, base, eco]
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, help="check_frozen.py")
    parser.add_argument("--macro", required=True, help="master of the macros")
    parser.add_argument("--settings", help="flow settings whose spare_prefix names the spare cells")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, over --settings")
    parser.add_argument("--dir", required=True, help="folder for the damaged copies")
    parser.add_argument("base")
    args = parser.parse_args()
    if not args.settings and not args.spare_prefix:
        parser.error("the spare cells need --settings or --spare-prefix")

    spec = importlib.util.spec_from_file_location("check_frozen", args.check)
    check = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(check)
    try:
        args.prefix = args.spare_prefix or check.settings_value(args.settings, "spare_prefix")
    except check.DefError as error:
        raise SystemExit(f"self-test: {error}")

    os.makedirs(args.dir, exist_ok=True)
    with open(args.base) as handle:
        original = handle.readlines()

    failures = 0
    status, output = run_check(args, args.base, args.base)
    print(f"unchanged copy: exit {status}")
    print("  " + output.strip()[:300])
    if status != 0:
        print(output)
        failures += 1

    missing = os.path.join(args.dir, "missing.def")
    status, output = run_check(args, args.base, missing)
    expected = "cannot read"
    verdict = "ok" if status == 1 and expected in output else "NOT SEEN"
    print(f"missing file: exit {status}, '{expected}' {verdict}")
    failures += verdict != "ok"

    for case in CASES + BASE_CASES:
        lines, expected = case(list(original), args)
        path = os.path.join(args.dir, case.__name__ + ".def")
        with open(path, "w") as out:
            out.writelines(lines)
        status, output = run_check(args, path, path) if case in BASE_CASES else run_check(args, args.base, path)
        messages = [line for line in output.splitlines() if line.startswith("FROZEN FAIL")]
        verdict = "ok" if status == 1 and any(expected in line for line in messages) else "NOT SEEN"
        print(f"{case.__name__.replace('_', ' ')}: exit {status}, '{expected}' {verdict}")
        for line in messages[:3]:
            print("  " + line[:200])
        failures += verdict != "ok"
        os.remove(path)

    print(f"eco-frozen-check-selftest: {len(CASES) + len(BASE_CASES) + 2 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
