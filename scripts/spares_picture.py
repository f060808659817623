#!/usr/bin/env python3
"""Draw the spare cell islands of a DEF over the die: SRAMs grey, registers light blue, each spare red."""

import argparse
import re
import subprocess
import sys

FLOP = re.compile(r"__(e?df|se?df)[a-z]+_\d+$")


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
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
    return int(units.group(1)), [int(value) for value in die.groups()], places


def read_macro_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO " + re.escape(macro) + r"\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not match:
        fail(f"{path} gives no size for {macro}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, (x0, y0, x1, y1), places = read_def(args.def_path)
    macro_width, macro_height = read_macro_size(args.macro_lef, args.macro)
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)

    def point(x, y):
        return (x - x0) * scale, height - (y - y0) * scale

    primitives = [f"viewbox 0 0 {args.width} {height}", "fill white", f"rectangle 0,0 {args.width - 1},{height - 1}",
                  "stroke black", "fill none", f"rectangle 0,0 {args.width - 1},{height - 1}",
                  "stroke none", "fill #bbbbbb"]
    macros = 0
    for master, x, y in places.values():
        if master == args.macro:
            left, top = point(x, y + macro_height * dbu)
            right, bottom = point(x + macro_width * dbu, y)
            primitives.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
            macros += 1
    if not macros:
        fail(f"{args.def_path} places no {args.macro}")

    registers = 0
    primitives.append("fill #9ecae1")
    for name, (master, x, y) in places.items():
        if FLOP.search(master) and not name.startswith(args.prefix):
            px, py = point(x, y)
            primitives.append(f"point {px:.0f},{py:.0f}")
            registers += 1

    spares = 0
    primitives.append("fill #d62728")
    for name, (master, x, y) in places.items():
        if name.startswith(args.prefix):
            px, py = point(x, y)
            primitives.append(f"rectangle {px - 1.5:.1f},{py - 1.5:.1f} {px + 1.5:.1f},{py + 1.5:.1f}")
            spares += 1
    if not spares:
        fail(f"{args.def_path} holds no cell named {args.prefix}*")

    mvg = args.out + ".mvg"
    with open(mvg, "w") as handle:
        handle.write("\n".join(primitives) + "\n")
    subprocess.run(["convert", "-size", f"{args.width}x{height}", f"mvg:{mvg}", "-colors", "64", args.out],
                   check=True)
    print(f"{args.out}: {spares} spare and tie cells (red), {registers} registers (light blue), {macros} SRAMs (grey)")


if __name__ == "__main__":
    main()
