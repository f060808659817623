#!/usr/bin/env python3
"""Draw where the ECO touched cells: the die, the SRAMs, and a mark for each added, resized or moved
instance of the change report, placed from the ECO's final DEF. Writes ImageMagick drawing primitives
and lets convert render them."""

import argparse
import re
import subprocess
import sys

COLOURS = {"added": "#d62728", "resized": "#1f77b4", "moved": "#2ca02c"}


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_def(path, macro):
    """Return (dbu, die box, {instance: (master, x, y)})."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or components")
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^\n;]*? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                             section.group(1), re.M):
        name, master, x, y, _ = match.groups()
        places[name] = (master, int(x), int(y))
    if not any(master == macro for master, _, _ in places.values()):
        fail(f"{path} places no {macro}")
    return int(units.group(1)), [int(value) for value in die.groups()], places


def read_macro_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO " + re.escape(macro) + r"\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not match:
        fail(f"{path} gives no size for {macro}")
    return float(match.group(1)), float(match.group(2))


def read_changes(path):
    changes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in COLOURS:
                changes.append((words[0], words[1]))
    if not changes:
        fail(f"{path} lists no added, resized or moved instance")
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, (x0, y0, x1, y1), places = read_def(args.def_path, args.macro)
    macro_width, macro_height = read_macro_size(args.macro_lef, args.macro)
    changes = read_changes(args.changes)
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)

    def point(x, y):
        return (x - x0) * scale, height - (y - y0) * scale

    primitives = [f"viewbox 0 0 {args.width} {height}", "fill white", f"rectangle 0,0 {args.width - 1},{height - 1}",
                  "stroke black", "fill none", f"rectangle 0,0 {args.width - 1},{height - 1}",
                  "stroke none", "fill #bbbbbb"]
    for master, x, y in places.values():
        if master == args.macro:
            left, top = point(x, y + macro_height * dbu)
            right, bottom = point(x + macro_width * dbu, y)
            primitives.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    missing = [name for _, name in changes if name not in places]
    if missing:
        fail(f"{len(missing)} changed instances are not in {args.def_path}, the first {missing[0]}")
    counts = {}
    for kind, name in changes:
        _, x, y = places[name]
        px, py = point(x, y)
        primitives += [f"fill {COLOURS[kind]}", f"circle {px:.1f},{py:.1f} {px + 2.5:.1f},{py:.1f}"]
        counts[kind] = counts.get(kind, 0) + 1
    mvg = args.out + ".mvg"
    with open(mvg, "w") as handle:
        handle.write("\n".join(primitives) + "\n")
    subprocess.run(["convert", "-size", f"{args.width}x{height}", f"mvg:{mvg}", "-colors", "64", args.out],
                   check=True)
    print(f"{args.out}: {', '.join(f'{counts[kind]} {kind}' for kind in COLOURS if kind in counts)} "
          f"({', '.join(f'{kind} {colour}' for kind, colour in COLOURS.items())}), SRAMs grey")


if __name__ == "__main__":
    main()
