#!/usr/bin/env python3
"""Report the spare cell islands of a layout and hold them to their mix, ties and reach."""

import argparse
import bisect
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import FLOP, CheckError, number, read_lef, read_settings, scalar, spare_pattern  # noqa: E402

REGIONS = {
    "cs": "center, south row",
    "cn": "center, north row",
    "sb": "south band",
    "nb": "north band",
    "w": "west zone",
    "e": "east zone",
}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path, prefix):
    """Cells of a DEF with their places, and the nets on the pins of cells named with the prefix."""
    components = {}
    pin_net = {}
    net_size = {}
    counts = {}
    ended = set()
    dbu = None
    section = None
    statement = ""
    net = None
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"DEF {path}: {error}")

    with source:
        for line_number, line in enumerate(source, 1):
            text = line.strip()
            where = f"DEF {path} line {line_number}"

            # nets, whose routing is skipped
            if section == "NETS" and text != "END NETS":
                if net is None:
                    head = re.match(r"-\s+(\S+)\s*(.*)$", text)
                    if not head:
                        raise CheckError(f"{where}: unparsed net {text[:60]!r}")
                    net = {"name": unescape(head.group(1)), "pins": [], "routing": False}
                    text = head.group(2)
                if not net["routing"]:
                    pins, plus, _ = text.partition("+")
                    found = CONNECTION.findall(pins)
                    if CONNECTION.sub("", pins).strip() not in ("", ";"):
                        raise CheckError(f"{where}: unparsed net line {text[:60]!r}")
                    net["pins"] += [(unescape(inst), pin) for inst, pin in found]
                    net["routing"] = bool(plus)
                if text.endswith(";"):
                    counts["NETS"] = counts.get("NETS", 0) + 1
                    for inst, pin in net["pins"]:
                        if inst.startswith(prefix):
                            pin_net[(inst, pin)] = net["name"]
                            net_size[net["name"]] = len(net["pins"])
                    net = None
                continue

            # components, one statement over one or more lines
            if section == "COMPONENTS" and text != "END COMPONENTS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                head = COMPONENT.match(statement.strip())
                if not head:
                    raise CheckError(f"{where}: unparsed component {statement.strip()[:60]!r}")
                place = PLACEMENT.search(statement)
                components[unescape(head.group(1))] = {
                    "master": head.group(2),
                    "x": int(place.group(2)) / dbu if place else None,
                    "y": int(place.group(3)) / dbu if place else None,
                    "orient": place.group(4) if place else None,
                }
                statement = ""
                continue

            # sections and the header
            opening = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;$", text)
            if opening:
                if dbu is None:
                    raise CheckError(f"{where}: {opening.group(1)} before UNITS DISTANCE MICRONS")
                section = opening.group(1)
                counts[section + " declared"] = int(opening.group(2))
            elif text in ("END COMPONENTS", "END NETS"):
                if statement.strip() or net is not None:
                    raise CheckError(f"{where}: {text} inside a statement")
                ended.add(section)
                section = None
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", text)
                if not units:
                    raise CheckError(f"{where}: unparsed units {text!r}")
                dbu = float(units.group(1))
            elif text == "END DESIGN":
                ended.add("DESIGN")

    for name in ("COMPONENTS", "NETS", "DESIGN"):
        if name not in ended:
            raise CheckError(f"DEF {path}: no END {name}, the file is cut short")
    if len(components) != counts["COMPONENTS declared"]:
        raise CheckError(f"DEF {path}: {len(components)} components, {counts['COMPONENTS declared']} declared")
    if counts.get("NETS", 0) != counts["NETS declared"]:
        raise CheckError(f"DEF {path}: {counts.get('NETS', 0)} nets, {counts['NETS declared']} declared")
    return {"components": components, "pin_net": pin_net, "net_size": net_size}


class Report:
    def __init__(self, design, settings, masters):
        self.components = design["components"]
        self.pin_net = design["pin_net"]
        self.net_size = design["net_size"]
        self.settings = settings
        self.masters = masters
        self.faults = []
        self.summary = []

        mix = settings["spare_mix"]
        self.mix = {kind: (master, int(count)) for kind, master, count in zip(mix[0::3], mix[1::3], mix[2::3])}
        self.prefix = scalar(settings, "spare_prefix")
        self.tie_cell = scalar(settings, "tie_cell")
        self.sram = scalar(settings, "sram_master")
        self.reach = number(settings, "spare_reach")
        for name, component in self.components.items():
            if component["master"] != self.sram and component["master"] not in masters:
                raise CheckError(f"LEF: no cell {component['master']} (of {name})")

    def fault(self, group, text):
        self.faults.append(f"FAIL {group}: {text}")

    def size(self, name):
        return self.masters[self.components[name]["master"]]["size"]

    def center(self, name):
        component = self.components[name]
        if component["x"] is None:
            raise CheckError(f"DEF: {name} is not placed")
        width, height = self.size(name)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] + width / 2, component["y"] + height / 2

    # islands and their cells

    def gather(self):
        pattern = spare_pattern(self.settings)
        self.islands = defaultdict(lambda: {"spares": defaultdict(list), "tie": None})
        for name in sorted(self.components):
            if not name.startswith(self.prefix):
                continue
            match = pattern.match(name)
            if not match:
                self.fault("names", f"{name} begins with {self.prefix} but names no island and kind")
                continue
            island, kind = match.groups()
            if kind is None:
                self.islands[island]["tie"] = name
            else:
                self.islands[island]["spares"][kind].append(name)
        if not self.islands:
            self.fault("islands", f"the DEF holds no island (no cell named {self.prefix}ISLAND_KIND_N)")

    def check_island(self, island, cells):
        for kind, (master, count) in self.mix.items():
            names = cells["spares"].get(kind, [])
            right = [name for name in names if self.components[name]["master"] == master]
            for name in sorted(set(names) - set(right)):
                self.fault("mix", f"{name} is a {self.components[name]['master']}, not a {master}")
            if len(right) < count:
                self.fault("mix", f"island {island} holds {len(right)} {kind} ({master}) of {count}")
        for kind in sorted(set(cells["spares"]) - set(self.mix)):
            self.fault("mix", f"island {island} holds {kind}, which is not in spare_mix")

        lo, hi = f"{self.prefix}{island}_lo", f"{self.prefix}{island}_hi"
        tie = cells["tie"]
        if tie is None:
            self.fault("tie cell", f"island {island} has no tie cell {self.prefix}{island}_tie")
        elif self.components[tie]["master"] != self.tie_cell:
            self.fault("tie cell", f"{tie} is a {self.components[tie]['master']}, not a {self.tie_cell}")
        else:
            for pin, want in (("LO", lo), ("HI", hi)):
                have = self.pin_net.get((tie, pin))
                if have != want:
                    self.fault("tie cell", f"{tie} {pin} is on {have or 'no net'}, not on {want}")

        for kind, names in cells["spares"].items():
            for name in names:
                for pin, direction in self.masters[self.components[name]["master"]]["pins"].items():
                    have = self.pin_net.get((name, pin))
                    if direction == "INPUT":
                        want = hi if pin == "RESET_B" else lo
                        if have != want:
                            self.fault("inputs", f"{name} {pin} is on {have or 'no net'}, not on {want}")
                    elif direction == "OUTPUT" and have is not None and self.net_size.get(have, 0) > 1:
                        self.fault("outputs", f"{name} {pin} drives {have}")

    def island_rows(self):
        self.table = []
        order = list(REGIONS)
        for island, cells in sorted(self.islands.items(), key=lambda item: (
                order.index(item[0].rstrip("0123456789")) if item[0].rstrip("0123456789") in order else len(order), item[0])):
            self.check_island(island, cells)
            names = [name for kind in cells["spares"].values() for name in kind]
            members = names + ([cells["tie"]] if cells["tie"] else [])
            centers = [self.center(name) for name in members]
            area = sum(self.size(name)[0] * self.size(name)[1] for name in names)
            tie_area = self.size(cells["tie"])[0] * self.size(cells["tie"])[1] if cells["tie"] else 0.0
            region = re.match(r"[a-z]+", island).group(0)
            self.table.append({
                "island": island,
                "region": region,
                "x": sum(x for x, _ in centers) / len(centers),
                "y": sum(y for _, y in centers) / len(centers),
                "kinds": {kind: len(cells["spares"].get(kind, [])) for kind in self.mix},
                "spares": len(names),
                "area": area,
                "tie_area": tie_area,
                "ties": 1 if cells["tie"] else 0,
            })

    # area

    def cell_area(self):
        area = 0.0
        count = 0
        for name, component in self.components.items():
            master = self.masters.get(component["master"])
            if master is None or master["class"][:1] != ["CORE"]:
                continue
            if master["class"][1:2] in (["SPACER"], ["WELLTAP"]) or "__decap_" in component["master"]:
                continue
            area += master["size"][0] * master["size"][1]
            count += 1
        return area, count

    # reach

    def channels(self):
        s = self.settings
        west, pitch = number(s, "macro_west_x"), number(s, "macro_pitch_x")
        width, height = number(s, "macro_width"), number(s, "macro_height")
        boxes = []
        for row in ("south", "north"):
            y = number(s, f"{row}_row_y")
            for slot in range(len(s[f"{row}_row"]) - 1):
                boxes.append((west + slot * pitch + width, y, west + (slot + 1) * pitch, y + height))
        return boxes

    def measure_reach(self):
        spares = defaultdict(list)
        for cells in self.islands.values():
            for kind, names in cells["spares"].items():
                master = self.mix.get(kind, (None,))[0]
                for name in names:
                    if self.components[name]["master"] == master:
                        spares[kind].append((*self.center(name), name))
        for points in spares.values():
            points.sort()

        channels = self.channels()
        registers = {"outside": [], "channel": []}
        for name, component in self.components.items():
            if name.startswith(self.prefix) or not FLOP.search(component["master"]):
                continue
            x, y = self.center(name)
            inside = any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in channels)
            registers["channel" if inside else "outside"].append((x, y, name))
        if not registers["outside"] and not registers["channel"]:
            self.fault("reach", "the DEF holds no register")

        self.reach_rows = []
        for kind in self.mix:
            points = spares.get(kind, [])
            row = {"kind": kind}
            for where, group in registers.items():
                worst = (0.0, None, None)
                rectilinear = (0.0, None)
                beyond = []
                for x, y, name in group:
                    distance, spare = nearest(points, x, y)
                    if distance > worst[0] or worst[1] is None:
                        worst = (distance, name, spare)
                    if distance > self.reach:
                        beyond.append(name)
                    wire, _ = nearest(points, x, y, rectilinear=True)
                    if wire > rectilinear[0] or rectilinear[1] is None:
                        rectilinear = (wire, name)
                row[where] = {"worst": worst, "beyond": len(beyond), "rectilinear": rectilinear}
                if where == "outside" and beyond:
                    distance, name, _ = worst
                    far = "no spare of the kind at all" if math.isinf(distance) else f"{distance:.1f} um"
                    self.fault("reach", f"{len(beyond)} registers outside the channels are farther than "
                                        f"{self.reach:g} um from a {kind} spare, the worst {name} at {far}")
            self.reach_rows.append(row)
        self.channel_registers = len(registers["channel"])
        self.outside_registers = len(registers["outside"])

    # output

    def write(self, def_path, lines):
        area, count = self.cell_area()
        spares = sum(row["spares"] for row in self.table)
        spare_area = sum(row["area"] for row in self.table)
        ties = sum(row["ties"] for row in self.table)
        tie_area = sum(row["tie_area"] for row in self.table)
        share = 100.0 * spare_area / area if area else 0.0
        tie_share = 100.0 * tie_area / area if area else 0.0
        kinds = list(self.mix)

        lines.append(f"spare cells of {def_path}")
        lines.append("")
        lines.append("islands")
        lines.append("island  region  x_um      y_um     spares  area_um2  tie  " + " ".join(f"{k:>5}" for k in kinds))
        for row in self.table:
            lines.append(f"{row['island']:<7} {row['region']:<7} {row['x']:8.2f} {row['y']:8.2f} {row['spares']:6d} "
                         f"{row['area']:9.2f} {row['ties']:4d}  " + " ".join(f"{row['kinds'][k]:5d}" for k in kinds))
        lines.append("")

        lines.append("totals")
        lines.append(f"islands        {len(self.table)}")
        lines.append(f"spares         {spares} cells, {spare_area:.2f} um2, {share:.3f}% of the standard-cell area")
        lines.append(f"tie cells      {ties} cells, {tie_area:.2f} um2, {tie_share:.3f}% of the standard-cell area")
        lines.append(f"standard cells {count} cells, {area:.2f} um2; the area counts every core cell of the DEF, "
                     f"spares, tie cells and diodes included, and leaves fillers, decaps and taps out")
        lines.append("region  place              islands  spares  area_um2")
        by_region = defaultdict(lambda: [0, 0, 0.0])
        for row in self.table:
            by_region[row["region"]][0] += 1
            by_region[row["region"]][1] += row["spares"]
            by_region[row["region"]][2] += row["area"]
        regions = sorted(by_region, key=lambda r: list(REGIONS).index(r) if r in REGIONS else len(REGIONS))
        for region in regions:
            islands, count_region, area_region = by_region[region]
            lines.append(f"{region:<7} {REGIONS.get(region, '?'):<18} {islands:7d} {count_region:7d} {area_region:9.2f}")
        lines.append("")

        lines.append(f"reach, from each register's center to the center of the nearest spare of each kind, "
                     f"bar {self.reach:g} um")
        lines.append(f"registers      {self.outside_registers} outside the channels, {self.channel_registers} in channels")
        lines.append("kind   registers  worst_um  beyond_bar  worst register")
        for row in self.reach_rows:
            for where in ("outside", "channel"):
                distance, name, _ = row[where]["worst"]
                worst = f"{distance:8.1f}" if name else f"{'-':>8}"
                lines.append(f"{row['kind']:<6} {where:<10} {worst}  {row[where]['beyond']:10d}  {name or '-'}")
        lines.append(f"Registers in a channel between macros are reported apart and not held to the {self.reach:g} um "
                     f"bar, since no island may stand in a channel, where global routing overflows.")
        lines.append("")
        lines.append("rectilinear reach, the same distance along x plus along y, reported and not held to the bar")
        lines.append("kind   registers  worst_um  worst register")
        for row in self.reach_rows:
            for where in ("outside", "channel"):
                distance, name = row[where]["rectilinear"]
                worst = f"{distance:8.1f}" if name else f"{'-':>8}"
                lines.append(f"{row['kind']:<6} {where:<10} {worst}  {name or '-'}")
        lines.append("")

        self.summary = [
            f"islands: {len(self.table)} ("
            + ", ".join(f"{region} {by_region[region][0]}" for region in regions) + ")",
            f"spares: {spares} of {spare_area:.1f} um2, {share:.2f}% of {area:.0f} um2 of standard cells "
            f"(fillers, decaps and taps left out); tie cells apart: {ties} of {tie_area:.1f} um2",
            "worst reach outside the channels: " + ", ".join(
                f"{row['kind']} {row['outside']['worst'][0]:.1f}" for row in self.reach_rows
                if row["outside"]["worst"][1]) + f" um (bar {self.reach:g} um)",
            f"worst reach in channels ({self.channel_registers} registers, not held to the bar): " + ", ".join(
                f"{row['kind']} {row['channel']['worst'][0]:.1f}" for row in self.reach_rows
                if row["channel"]["worst"][1]) + " um",
            "worst rectilinear reach outside the channels (not held to the bar): " + ", ".join(
                f"{row['kind']} {row['outside']['rectilinear'][0]:.1f}" for row in self.reach_rows
                if row["outside"]["rectilinear"][1]) + " um",
        ]


def nearest(points, x, y, rectilinear=False):
    """Distance to the nearest of the points, sorted by x, and its name."""
    best, best_name = math.inf, None
    index = bisect.bisect_left(points, (x,))
    for step, stop in ((1, len(points)), (-1, -1)):
        position = index if step == 1 else index - 1
        while position != stop:
            px, py, name = points[position]
            if abs(px - x) >= best:
                break
            distance = abs(px - x) + abs(py - y) if rectilinear else math.hypot(px - x, py - y)
            if distance < best:
                best, best_name = distance, name
            position += step
    return best, best_name


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exits 1 on any fault, and when an input cannot be read.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for sizes and pin directions")
    parser.add_argument("--report", help="file for the whole report")
    args = parser.parse_args()

    lines = []
    try:
        settings = read_settings(args.settings)
        masters = {}
        for path in args.lef:
            before = len(masters)
            read_lef(path, masters)
            if len(masters) == before:
                raise CheckError(f"LEF {path}: no cell")
        design = read_def(args.def_file, scalar(settings, "spare_prefix"))
        report = Report(design, settings, masters)
        report.gather()
        report.island_rows()
        if report.islands:
            report.measure_reach()
            report.write(args.def_file, lines)
        faults = report.faults
        summary = report.summary
    except (CheckError, KeyError, ValueError, ZeroDivisionError) as error:
        faults = [f"FAIL read: {type(error).__name__ + ' ' if not isinstance(error, CheckError) else ''}{error}"]
        summary = []

    lines.append("faults")
    lines += faults or ["none"]
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    for line in summary + faults:
        print(line)
    print(f"spare report: {'FAIL' if faults else 'PASS'}, {len(faults)} faults" + (f", report in {args.report}" if args.report else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
