#!/usr/bin/env python3
"""Break sign-off's power figure down by unit and by class.

Usage: power_breakdown.py SIGNOFF_DIR [--macro-mw MW] [--groups FILE] [--settings FILE] [--out FILE]

SIGNOFF_DIR is the output folder of one sign-off run. Its per-instance power
table, its activity annotation and its routed netlist are read; nothing is
estimated that those do not give. --groups names register groups (one
'unit register' pair a line, regular expressions) whose expected saving from
clock gating is given.
"""

import argparse
import collections
import io
import re
import sys

from check_floorplan import CheckError, read_settings, scalar

CELL_PREFIX = "sky130_fd_sc_hd__"
FLOP = re.compile(r"^(sedfxtp|sdfxtp|sdfrtp|sdfstp|sdfrbp|dfxtp|dfrtp|edfxtp)_\d+$")
CLOCK_GATE = re.compile(r"^sdlclkp_\d+$")
CLOCK_PASS = re.compile(r"^(buf|clkbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*)_\d+$")
REGISTER_NAME = re.compile(r"^(.*)\$_(DFF\w*?)_+\d*$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class BreakdownError(Exception):
    pass


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: not a number")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    with open(path) as annotation:
        for number, line in enumerate(annotation, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise BreakdownError(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def read_netlist(path):
    """Cells and their pin nets from a flat structural netlist."""
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text.split(";")
    for statement in body:
        statement = " ".join(statement.split())
        if "(." not in statement:
            continue
        match = re.match(r"^(\S+) (\\\S+|\S+) \((.*)\)$", statement)
        if not match:
            continue
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if net:
                connections[pin] = unescape(net)
        cells[unescape(name)] = (master.replace(CELL_PREFIX, ""), connections)
    if not cells:
        raise BreakdownError(f"{path}: no cells")
    return cells


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


def net_loads(cells):
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return loads, drivers


def clock_network(cells, loads, roots):
    """Every cell that carries a clock, with its depth below the port, and
    every sink pin with the cell that drives it."""
    depth = {}
    sink_driver = {}
    frontier = [(net, 0, None) for net in roots]
    while frontier:
        net, level, driver = frontier.pop()
        for name, pin in loads.get(net, ()):
            master = cells[name][0]
            if CLOCK_GATE.match(master):
                if pin != "CLK":
                    continue
            elif CLOCK_PASS.match(master):
                if pin != "A":
                    continue
            else:
                if pin in ("CLK", "clk0", "clk1"):
                    sink_driver[(name, pin)] = driver
                continue
            if name in depth:
                continue
            depth[name] = level + 1
            for out_pin in ("X", "Y", "GCLK"):
                out = cells[name][1].get(out_pin)
                if out:
                    frontier.append((out, level + 1, name))
    return depth, sink_driver


def clock_role(name):
    if re.search(r"_delay_\d+$", name):
        return "balance delays"
    if name.startswith("clk_root") or name.startswith("clk_trunk") or name == "clk_gate_branch":
        return "root and trunk"
    if name.startswith("apb_clk_root"):
        return "apb_clk root"
    if re.match(r"^clk(_gated)?_spine|^clk_gated_(west|east)", name):
        return "spine"
    if name.endswith(".u_icg"):
        return "clock gates"
    if "_tap_" in name:
        return "taps"
    if name.startswith("clkbuf_leaf_"):
        return "leaf buffers"
    return "tree builder's upper levels"


def unit_of(name):
    head = name.split(".")[0]
    if "." not in name:
        return "top level"
    return re.sub(r"\[\d+\]", "[*]", head)


def register_group(name):
    match = REGISTER_NAME.match(name)
    if not match:
        return None, None
    register = match.group(1)
    unit, _, leaf = register.rpartition(".")
    unit = re.sub(r"\[\d+\]", "[*]", unit) if unit else "top level"
    return unit, re.sub(r"\[\d+\]", "", leaf)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--macro-mw", type=float, required=True,
                        help="power charged to each SRAM by sign-off's limits")
    parser.add_argument("--groups")
    parser.add_argument("--clock-mhz", type=float, default=110.592)
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings, for the spare cells' prefix")
    parser.add_argument("--out")
    options = parser.parse_args()
    try:
        spare_prefix = scalar(read_settings(options.settings), "spare_prefix")
    except CheckError as error:
        raise BreakdownError(str(error))
    # the output is written only once every input has been read
    out = io.StringIO()

    root = options.signoff_dir.rstrip("/")
    instances = read_instances(f"{root}/power/instances.tsv")
    activity = read_activity(f"{root}/activity/activity.tcl")
    cells = read_netlist(f"{root}/layout/final.v")
    missing = [name for name in instances if name not in cells and not name.startswith(("FILLER", "TAP", "PHY"))]
    if missing and len(missing) > len(instances) // 100:
        raise BreakdownError(f"{len(missing)} instances of the power table are not in the netlist")

    loads, drivers = net_loads(cells)
    roots = [net for net in ("core_clk", "apb_clk") if net in loads]
    if len(roots) != 2:
        raise BreakdownError("clock ports core_clk and apb_clk not found in the netlist")
    depth, sink_driver = clock_network(cells, loads, roots)
    clock_edges = options.clock_mhz * 2e6

    total = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    by_class = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    clock_by_role = collections.defaultdict(lambda: [0, 0.0])
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clock": 0.0, "load": 0.0,
                                              "load_kind": set(), "cells": collections.Counter()})
    macros = 0
    # a flop's D driver that serves no other pin is its enable multiplexer
    single_load = {net: names[0][0] for net, names in loads.items() if len(names) == 1}
    enable_mux = {}
    for name, (master, pins) in cells.items():
        if not FLOP.match(master):
            continue
        kind = (register_group_kind(name))
        if master.startswith(("sdfrtp", "sdfstp")) and kind and kind.startswith("DFFE"):
            net = pins.get("D")
            driver = drivers.get(net)
            if driver and single_load.get(net) == name and not FLOP.match(cells[driver][0]):
                enable_mux[driver] = name

    for name, (cell, internal, switching, leakage, power) in instances.items():
        master = cell.replace(CELL_PREFIX, "")
        total["internal"] += internal
        total["switching"] += switching
        total["leakage"] += leakage
        unit = unit_of(name)
        if master.startswith("sky130_sram"):
            cls = "SRAMs (Liberty)"
            macros += 1
        elif name.startswith(spare_prefix):
            cls = unit = "spare cells"
        elif name in depth:
            cls = "clock tree"
            role = clock_role(name)
            clock_by_role[role][0] += 1
            clock_by_role[role][1] += power
        elif FLOP.match(master):
            kind = register_group_kind(name)
            if master.startswith("sedfxtp"):
                cls = "registers: enable flops"
            elif master.startswith(("sdfrtp", "sdfstp")):
                cls = "registers: reset flops with enable" if kind and kind.startswith("DFFE") \
                    else "registers: reset flops"
            else:
                cls = "registers: plain scan flops with enable" if kind and kind.startswith("DFFE") \
                    else "registers: plain scan flops"
            group_unit, register = register_group(name)
            if register:
                group = groups[(group_unit, register)]
                group["flops"] += 1
                group["power"] += power
                group["cells"][master.rsplit("_", 1)[0]] += 1
                clock = activity.get(f"{name}.CLK")
                if clock is None:
                    raise BreakdownError(f"no activity for {name}.CLK")
                group["clock"] += clock[0] / clock_edges
                enable = activity.get(f"{name}.DE")
                if enable is not None:
                    group["load"] += enable[1] * clock[0] / clock_edges
                    group["load_kind"].add("enable")
                else:
                    output = activity.get(f"{name}.Q")
                    if output is None:
                        raise BreakdownError(f"no activity for {name}.Q")
                    group["load"] += min(1.0, output[0] / options.clock_mhz / 1e6)
                    group["load_kind"].add("change")
        elif name in enable_mux:
            cls = "enable multiplexers of reset flops"
        elif master.startswith(("fill", "decap", "tapvpwrvgnd", "diode")) or name.startswith(("FILLER", "TAP", "PHY", "ANTENNA")):
            cls = "fill, taps and diodes"
        else:
            cls = "combinational and buffers"
        by_class[cls] += power
        by_unit[unit][cls] += power
        counts[cls] += 1

    charged = options.macro_mw * macros
    sram_liberty = by_class["SRAMs (Liberty)"] * 1e3
    # sign-off adds the charge to each macro's own Liberty power
    figure = sum(by_class.values()) * 1e3 + charged

    # clock power that reaches each sink, from the cells that drive sink pins
    sink_count = collections.Counter(driver for driver in sink_driver.values() if driver)
    leaf_power = sum(instances[d][4] for d in sink_count if d in instances)
    leaf_sinks = sum(sink_count.values())
    per_sink = leaf_power / leaf_sinks if leaf_sinks else 0.0

    print(f"generated by scripts/power_breakdown.py from the sign-off folder {root}", file=out)
    print(f"figure {figure:.1f} mW: instances {sum(by_class.values()) * 1e3:.1f} mW (SRAMs' Liberty power "
          f"{sram_liberty:.1f} mW of it) and {macros} SRAMs charged {options.macro_mw:g} mW each "
          f"({charged:.1f} mW)", file=out)
    print(f"internal {total['internal'] * 1e3:.1f} mW, switching {total['switching'] * 1e3:.1f} mW, "
          f"leakage {total['leakage'] * 1e3:.2f} mW", file=out)
    print("", file=out)
    print("class", file=out)
    for cls, power in sorted(by_class.items(), key=lambda item: -item[1]):
        print(f"  {cls:44s} {counts[cls]:7d} {power * 1e3:8.2f} mW", file=out)
    print("", file=out)
    print("clock tree by level", file=out)
    for role in ("root and trunk", "spine", "taps", "clock gates", "balance delays", "tree builder's upper levels",
                 "leaf buffers", "apb_clk root"):
        count, power = clock_by_role.get(role, (0, 0.0))
        print(f"  {role:44s} {count:7d} {power * 1e3:8.2f} mW", file=out)
    print(f"  leaf drivers: {len(sink_count)} cells, {leaf_sinks} sink pins, {per_sink * 1e6:.2f} uW a sink", file=out)
    print("", file=out)
    print("unit", file=out)
    classes = ["registers", "enable multiplexers of reset flops", "clock tree", "combinational and buffers", "SRAMs (Liberty)"]
    print(f"  {'unit':32s} {'registers':>9s} {'en. mux':>8s} {'clock':>8s} {'logic':>8s} {'SRAMs':>8s} {'total':>8s}", file=out)
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        row = by_unit[unit]
        registers = sum(power for cls, power in row.items() if cls.startswith("registers"))
        values = [registers] + [row.get(cls, 0.0) for cls in classes[1:]]
        print(f"  {unit:32s} " + " ".join(f"{value * 1e3:8.2f}" for value in values)
              + f" {sum(row.values()) * 1e3:8.2f}", file=out)
    print("", file=out)

    gates = sorted(name for name in instances if name.endswith(".u_icg"))
    if gates:
        print("clock gates (share of core_clk cycles in which each passes the clock, from the activity of its output)", file=out)
        for name in gates:
            output = activity.get(f"{name}.GCLK")
            if output is None:
                raise BreakdownError(f"no activity for {name}.GCLK")
            print(f"  {name:64s} {output[0] / clock_edges:6.3f} {instances[name][4] * 1e6:7.1f} uW", file=out)
        print("", file=out)

    print("register groups (clock rate and load rate per cycle of core_clk; load from the enable pin's duty, "
          "or the output's change rate where '>=')", file=out)
    print(f"  {'unit':32s} {'register':28s} {'flops':>5s} {'mW':>7s} {'clock':>6s} {'load':>7s} cells", file=out)
    for (unit, register), group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        if group["power"] < 0.1e-3:
            continue
        flops = group["flops"]
        marker = ">=" if "change" in group["load_kind"] else "  "
        cells_text = ",".join(f"{cell}:{count}" for cell, count in sorted(group["cells"].items()))
        print(f"  {unit:32s} {register:28s} {flops:5d} {group['power'] * 1e3:7.3f} {group['clock'] / flops:6.3f} "
              f"{marker}{group['load'] / flops:5.3f} {cells_text}", file=out)

    if options.groups:
        print("", file=out)
        print(f"candidates (saving = register power and {per_sink * 1e6:.2f} uW of leaf clock a flop, "
              "times the share of cycles without a load, less 15 uW a gate)", file=out)
        grand = 0.0
        with open(options.groups) as listing:
            for number, line in enumerate(listing, 1):
                line = line.split("#")[0].strip()
                if not line:
                    continue
                fields = line.split()
                if len(fields) != 4:
                    raise BreakdownError(f"{options.groups}:{number}: want 'label gates unit register'")
                label, gates, unit_pattern, register_pattern = fields
                flops = power = load = 0.0
                for (unit, register), group in groups.items():
                    if re.fullmatch(unit_pattern, unit) and re.fullmatch(register_pattern, register):
                        flops += group["flops"]
                        power += group["power"]
                        load += group["load"]
                if not flops:
                    raise BreakdownError(f"{options.groups}:{number}: no register matches")
                rate = load / flops
                saving = (power + flops * per_sink) * (1 - rate) - int(gates) * 15e-6
                grand += saving
                print(f"  {label:32s} {int(flops):5d} flops {power * 1e3:7.3f} mW load {rate:5.3f} "
                      f"{int(gates):3d} gates saving {saving * 1e3:6.2f} mW", file=out)
        print(f"  {'total':32s} saving {grand * 1e3:6.2f} mW", file=out)

    if options.out:
        with open(options.out, "w") as target:
            target.write(out.getvalue())
    else:
        sys.stdout.write(out.getvalue())


def register_group_kind(name):
    match = REGISTER_NAME.match(name)
    return match.group(2) if match else None


if __name__ == "__main__":
    try:
        main()
    except (BreakdownError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
