#!/usr/bin/env python3
"""Check the hand-off views of the final layout against its netlist and DEF."""

import argparse
import hashlib
import mmap
import os
import re
import sys


class ViewError(Exception):
    pass


# netlist

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.MULTILINE)


def read_ports(path, design):
    """Return {port bit: direction} of the design's module."""
    with open(path) as file:
        text = file.read()
    start = re.search(rf"^\s*module\s+{re.escape(design)}\s*\(", text, re.MULTILINE)
    if not start:
        raise ViewError(f"{path}: no module {design}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ViewError(f"{path}: module {design} has no endmodule")
    body = text[start.end():end]
    ports = {}
    for direction, msb, lsb, names in DECLARATION.findall(body):
        for name in (part.strip() for part in names.split(",")):
            if not msb:
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ViewError(f"{path}: module {design} declares no ports")
    return ports, body


# LEF and DEF

def read_die(path):
    """Return the die's width and height in microns."""
    units = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise ViewError(f"{path}: DIEAREA comes before UNITS")
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 2:
                    raise ViewError(f"{path}: DIEAREA does not parse: {line.strip()}")
                xs = [int(x) for x, y in points]
                ys = [int(y) for x, y in points]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ViewError(f"{path}: no DIEAREA")


def read_lef(path, design):
    """Return the macro's size and {pin: (direction, use)}."""
    size = None
    pins = {}
    inside = False
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == design
            elif not inside:
                continue
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ViewError(f"{path}: SIZE does not parse: {line.strip()}")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                pins[pin] = [None, "SIGNAL"]
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin][1] = words[1]
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", design]:
                break
    if size is None:
        raise ViewError(f"{path}: no MACRO {design} with a SIZE")
    return size, {name: tuple(value) for name, value in pins.items()}


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"\\]+)', re.DOTALL)


def liberty_tokens(text, path):
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: the Liberty does not parse at {text[position:position + 20]!r}")
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield ("word", quoted)
        elif mark:
            yield (mark, mark)
        elif word:
            yield ("word", word)


def read_liberty(path):
    """Return the library group."""
    with open(path) as file:
        tokens = list(liberty_tokens(file.read(), path))
    position = 0

    def take(kind):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind:
            found = tokens[position][1] if position < len(tokens) else "the end of the file"
            raise ViewError(f"{path}: the Liberty does not parse: '{kind}' expected, {found!r} found")
        position += 1
        return tokens[position - 1][1]

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position][0] != "}":
            name = take("word")
            if tokens[position][0] == ":":
                position += 1
                value = []
                while tokens[position][0] != ";":
                    value.append(tokens[position][1])
                    position += 1
                position += 1
                group.attributes.setdefault(name, []).append(" ".join(value))
                continue
            take("(")
            arguments = []
            while tokens[position][0] != ")":
                if tokens[position][0] != ",":
                    arguments.append(tokens[position][1])
                position += 1
            position += 1
            if position < len(tokens) and tokens[position][0] == "{":
                position += 1
                child = Group(name, arguments)
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                group.attributes.setdefault(name, []).append(arguments)

    top = Group("file", [])
    try:
        statements(top)
    except IndexError:
        raise ViewError(f"{path}: the Liberty ends inside a statement")
    if position != len(tokens):
        raise ViewError(f"{path}: the Liberty does not parse: '}}' without its group")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def corner_conditions(corner):
    match = re.fullmatch(r"[a-z]{2}_(n?)(\d+)C_(\d+)v(\d+)", corner)
    if not match:
        raise ViewError(f"corner {corner}: the name gives no temperature and voltage (like ss_100C_1v60)")
    sign, degrees, volts, hundredths = match.groups()
    temperature = -float(degrees) if sign else float(degrees)
    return temperature, float(f"{volts}.{hundredths}")


def single(group, name, where):
    values = group.attributes.get(name)
    if not values or len(values) != 1:
        raise ViewError(f"{where}: {'no' if not values else 'more than one'} {name}")
    return values[0]


def check_liberty(path, corner, design, ports, supplies, clocks):
    faults = []
    library = read_liberty(path)
    where = os.path.basename(path)
    if library.name() != f"{design}_{corner}":
        faults.append(f"{where}: library {library.name()}, not {design}_{corner}")

    temperature, voltage = corner_conditions(corner)
    for name, expected in (("nom_temperature", temperature), ("nom_voltage", voltage)):
        value = float(single(library, name, where))
        if abs(value - expected) > 1e-6:
            faults.append(f"{where}: {name} is {value:g}, not {expected:g} as at {corner}")
    for conditions in library.children("operating_conditions"):
        for name, expected in (("temperature", temperature), ("voltage", voltage)):
            value = float(single(conditions, name, f"{where} operating_conditions"))
            if abs(value - expected) > 1e-6:
                faults.append(f"{where}: operating_conditions {conditions.name()} {name} is {value:g}, not {expected:g}")
    voltages = {arguments[0]: float(arguments[1]) for arguments in library.attributes.get("voltage_map", [])
                if len(arguments) == 2}

    cells = [cell for cell in library.children("cell") if cell.name() == design]
    if len(cells) != 1:
        return faults + [f"{where}: {len(cells)} cells named {design}"]
    cell = cells[0]

    pins = {}
    for pin in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]:
        pins[pin.name()] = pin
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"{where}: port {name} of the netlist has no pin")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"{where}: pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(pins)):
        direction = pins[name].attributes.get("direction", ["none"])[0]
        if direction != ports[name]:
            faults.append(f"{where}: pin {name} is {direction}, the port is {ports[name]}")

    power = {pin.name(): pin for pin in cell.children("pg_pin")}
    if set(power) != set(supplies):
        faults.append(f"{where}: supply pins {sorted(power)}, the netlist has {sorted(supplies)}")
    for name, pin in power.items():
        kind = pin.attributes.get("pg_type", [""])[0]
        supply = pin.attributes.get("voltage_name", [""])[0]
        if kind.endswith("power") and voltages.get(supply) is None:
            faults.append(f"{where}: supply {name} has no voltage_map")
        elif kind.endswith("power") and abs(voltages[supply] - voltage) > 1e-6:
            faults.append(f"{where}: supply {name} is mapped to {voltages[supply]:g} V, not {voltage:g} V")

    for clock in clocks:
        if clock in pins and pins[clock].attributes.get("clock", ["false"])[0] != "true":
            faults.append(f"{where}: clock {clock} is not a clock pin")
    for name, pin in sorted(pins.items()):
        if ports.get(name) != "output":
            continue
        related = {timing.attributes.get("related_pin", [""])[0] for timing in pin.children("timing")}
        if not related & set(clocks):
            faults.append(f"{where}: output {name} has no arc from a clock")
    return faults


# SDC, SPEF, GDS and manifest

def check_sdc(path, mode, periods):
    faults = []
    where = os.path.basename(path)
    found = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "source" or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line):
                faults.append(f"{where}:{number}: the flat SDC still needs another file: {line.strip()}")
            if words[0] == "set_driving_cell" and "-library" in words:
                faults.append(f"{where}:{number}: set_driving_cell names a library, which holds at one corner only")
            if words[0] == "create_clock":
                try:
                    name = words[words.index("-name") + 1]
                    period = float(words[words.index("-period") + 1])
                except (ValueError, IndexError):
                    faults.append(f"{where}:{number}: create_clock does not parse: {line.strip()}")
                    continue
                found[name] = period
    for clock, period in periods.items():
        if clock not in found:
            faults.append(f"{where}: clock {clock} is missing in mode {mode}")
        elif abs(found[clock] - period) > 5e-4:
            faults.append(f"{where}: clock {clock} has a period of {found[clock]:g} ns, not {period:g} ns in mode {mode}")
    for clock in sorted(set(found) - set(periods)):
        faults.append(f"{where}: clock {clock} is not one of mode {mode}")
    return faults


def check_spef(path, design):
    with open(path) as file:
        for number, line in zip(range(40), file):
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                return [] if match.group(1) == design else [f"{os.path.basename(path)}: design {match.group(1)}"]
    return [f"{os.path.basename(path)}: no *DESIGN line in the header"]


def check_gds(path, design):
    # a HEADER record first, and a STRNAME record of the design's own structure
    name = design.encode()
    if len(name) % 2:
        name += b"\0"
    record = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            return [f"{os.path.basename(path)}: no GDS header record"]
        if data.find(record) < 0:
            return [f"{os.path.basename(path)}: no structure named {design}"]
    return []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(path, folder, names):
    faults = []
    listed = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = re.fullmatch(r"([0-9a-f]{64}) [ *](\S+)\n?", line)
            if not match:
                faults.append(f"{os.path.basename(path)}:{number}: the line does not parse: {line.rstrip()}")
                continue
            listed[match.group(2)] = match.group(1)
    for name in names:
        if name not in listed:
            faults.append(f"{os.path.basename(path)}: {name} is not listed")
        elif os.path.isfile(os.path.join(folder, name)) and sha256(os.path.join(folder, name)) != listed[name]:
            faults.append(f"{os.path.basename(path)}: the sha256 of {name} does not match the file")
    for name in sorted(set(listed) - set(names)):
        faults.append(f"{os.path.basename(path)}: {name} is no hand-off view")
    return faults


def pairs(values, option):
    result = {}
    for value in values:
        key, separator, item = value.partition("=")
        if not separator or not key or not item:
            raise ViewError(f"{option} {value}: KEY=VALUE expected")
        result[key] = item
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, for the die")
    parser.add_argument("--folder", required=True, help="folder of the views")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--clock", action="append", default=[], help="MODE:CLOCK=PERIOD_NS")
    parser.add_argument("--spef", action="append", default=[], help="one file for each RC corner")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--physical-cells", required=True, help="regular expression of the cells left out")
    arguments = parser.parse_args()

    faults = []
    try:
        liberties = pairs(arguments.liberty, "--liberty")
        sdcs = pairs(arguments.sdc, "--sdc")
        periods = {}
        for key, value in pairs(arguments.clock, "--clock").items():
            mode, separator, clock = key.partition(":")
            if not separator or mode not in sdcs:
                raise ViewError(f"--clock {key}={value}: MODE:CLOCK of a mode given by --sdc expected")
            periods.setdefault(mode, {})[clock] = float(value)
        if not liberties or not sdcs or set(periods) != set(sdcs):
            raise ViewError("every mode needs its SDC and clocks, and one corner at least is needed")
        if not arguments.spef:
            raise ViewError("one SPEF at least is needed")
    except (ViewError, ValueError) as error:
        print(f"views-check: {error}")
        return 2

    names = [arguments.netlist, arguments.supply_netlist, arguments.lef, *liberties.values(), *sdcs.values(),
             *arguments.spef, arguments.gds]
    path = {name: os.path.join(arguments.folder, name) for name in names + [arguments.manifest]}
    present = set()
    for name, file in path.items():
        if not os.path.isfile(file):
            faults.append(f"{name} is missing in {arguments.folder}")
        elif os.path.getsize(file) == 0:
            faults.append(f"{name} is empty")
        else:
            present.add(name)

    def run(check, name, *extra):
        if name not in present:
            return
        try:
            faults.extend(check(path[name], *extra))
        except (ViewError, ValueError, OSError) as error:
            faults.append(f"{name}: {error}")

    ports, supplies, netlist_ports = {}, {}, 0
    if arguments.netlist in present and arguments.supply_netlist in present:
        try:
            ports, body = read_ports(path[arguments.netlist], arguments.design)
            supply_ports, supply_body = read_ports(path[arguments.supply_netlist], arguments.design)
            supplies = {name: direction for name, direction in supply_ports.items() if name not in ports}
            for name in sorted(set(ports) - set(supply_ports)):
                faults.append(f"{arguments.supply_netlist}: port {name} is missing")
            if not supplies:
                faults.append(f"{arguments.supply_netlist}: no supply ports")
            for name in supplies:
                if not re.search(rf"\.\w+\({re.escape(name)}\)", supply_body):
                    faults.append(f"{arguments.supply_netlist}: no cell pin is tied to {name}")
            for name, text in ((arguments.netlist, body), (arguments.supply_netlist, supply_body)):
                cells = [match.group(1) for match in
                         re.finditer(rf"^\s*((?:{arguments.physical_cells})\S*)\s", text, re.MULTILINE)]
                if cells:
                    faults.append(f"{name}: {len(cells)} physical-only cells, such as {cells[0]}")
            netlist_ports = len(ports)
        except (ViewError, OSError, re.error) as error:
            faults.append(str(error))

    def check_lef_file(file):
        size, pins = read_lef(file, arguments.design)
        die = read_die(arguments.def_file)
        found = []
        if any(abs(a - b) > 5e-4 for a, b in zip(size, die)):
            found.append(f"{arguments.lef}: size {size[0]:g} x {size[1]:g} um, the die is {die[0]:g} x {die[1]:g} um")
        expected = {**ports, **supplies}
        for name in sorted(set(expected) - set(pins)):
            found.append(f"{arguments.lef}: port {name} of the netlist has no pin")
        for name in sorted(set(pins) - set(expected)):
            found.append(f"{arguments.lef}: pin {name} is no port of the netlist")
        for name in sorted(set(expected) & set(pins)):
            direction, use = pins[name]
            if (direction or "none").lower() != expected[name]:
                found.append(f"{arguments.lef}: pin {name} is {direction}, the port is {expected[name]}")
            if (name in supplies) != (use in ("POWER", "GROUND")):
                found.append(f"{arguments.lef}: pin {name} has USE {use}")
        return found

    if ports:
        run(check_lef_file, arguments.lef)
        clocks = sorted({clock for mode in periods.values() for clock in mode})
        for corner, name in liberties.items():
            run(check_liberty, name, corner, arguments.design, ports, supplies, clocks)
    for mode, name in sdcs.items():
        run(check_sdc, name, mode, periods[mode])
    for name in arguments.spef:
        run(check_spef, name, arguments.design)
    run(check_gds, arguments.gds, arguments.design)
    run(check_manifest, arguments.manifest, arguments.folder, names)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"views-check: {len(faults)} faults in {arguments.folder}")
        return 1
    print(f"views-check: {len(names)} views in {arguments.folder} pass, {netlist_ports} signal ports, "
          f"corners {' '.join(liberties)}, modes {' '.join(sdcs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
