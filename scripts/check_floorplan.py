#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
PASS_THROUGH = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|clkinv|clkinvlp|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
SCAN_FLOP = re.compile(r"__sedf|__sdf")
FLOP = re.compile(r"__(e?df|se?df)[a-z]+_\d+$")
CLOCK_GATE = re.compile(r"__sdlclkp_\d+$")


class CheckError(Exception):
    pass


def read_settings(path):
    """Evaluate the Tcl settings and return scalars, lists and arrays as Python values."""
    script = (
        "if {[catch {source {%s}} settings_error]} { puts stderr $settings_error; exit 1 }\n"
        "unset settings_error\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in {env tcl_platform tcl_library tcl_patchLevel tcl_version auto_path auto_index"
        " argv argv0 argc tcl_interactive errorCode errorInfo tcl_pkgPath}} continue\n"
        "  if {[array exists ::$name]} {\n"
        "    foreach key [lsort [array names ::$name]] { puts [join [list A $name $key {*}[set ::${name}($key)]] \\t] }\n"
        "    continue\n"
        "  }\n"
        "  set value [set ::$name]\n"
        "  puts [join [list R $name [string map {\\n { } \\t { }} $value]] \\t]\n"
        "  if {![catch {llength $value}]} { puts [join [list L $name {*}$value] \\t] }\n"
        "}\n" % path
    )
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"settings: tclsh did not run ({error})")
    if result.returncode != 0:
        raise CheckError(f"settings: {path} did not evaluate: {result.stderr.strip()}")
    settings = {"": {}}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "A":
            settings.setdefault(fields[1], {})[fields[2]] = fields[3:]
        elif fields[0] == "R":
            settings[""][fields[1]] = fields[2]
        elif fields[0] == "L":
            settings[fields[1]] = fields[2:]
        else:
            raise CheckError(f"settings: unparsed line {line!r}")
    return settings


def scalar(settings, name):
    if name not in settings[""]:
        raise CheckError(f"settings: {name} is not set")
    return settings[""][name]


def number(settings, name):
    try:
        return float(scalar(settings, name))
    except ValueError:
        raise CheckError(f"settings: {name} is not a number")


def spare_pattern(settings):
    """Names of spare cells and tie cells, with the island and the kind as groups."""
    mix = settings.get("spare_mix")
    if not mix or len(mix) % 3:
        raise CheckError("settings: spare_mix is not a list of kind, cell and count")
    kinds = "|".join(re.escape(kind) for kind in mix[0::3])
    prefix = re.escape(scalar(settings, "spare_prefix"))
    return re.compile(rf"^{prefix}((?:cs|cn|sb|nb|w|e)\d\d)_(?:({kinds})_\d+|tie)$")


def read_lef(path, masters):
    """Size, class and pin directions of every macro in a LEF file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"LEF {path}: {error}")
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        pins = {}
        for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            pins[pin] = direction.group(1) if direction else "INOUT"
        masters[name] = {
            "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
            "class": kind.group(1).split() if kind else [],
            "pins": pins,
        }


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"DEF {path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = {"dbu": dbu, "die": tuple(int(v) / dbu for v in die.groups())}

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not found:
            raise CheckError(f"DEF {path}: no {name} section")
        return [item.strip() for item in found.group(1).split(";") if item.strip()]

    components = {}
    for item in section("COMPONENTS"):
        head = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if not head:
            raise CheckError(f"DEF {path}: unparsed component {item[:60]!r}")
        components[unescape(head.group(1))] = {
            "master": head.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in section("PINS"):
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not head:
            raise CheckError(f"DEF {path}: unparsed pin {item[:60]!r}")
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[unescape(head.group(1))] = {
            "net": unescape(head.group(2)),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
        }
    design["pins"] = pins

    nets = {}
    routed_layers = defaultdict(set)
    for item in section("NETS"):
        head = re.match(r"-\s+(\S+)", item)
        if not head:
            raise CheckError(f"DEF {path}: unparsed net {item[:60]!r}")
        name = unescape(head.group(1))
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
        nets[name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item):
            routed_layers[layer].add(name)
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if found:
        for item in found.group(1).split(";"):
            if "PLACEMENT" not in item:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if rect:
                blockages.append({"soft": "SOFT" in item, "rect": tuple(int(v) / dbu for v in rect.groups())})
    design["blockages"] = blockages
    return design


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def cell_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def read_pending(path):
    """Rows of the pending list that name a check of this script, as check_floorplan.NAME."""
    pending = {}
    if path and os.path.exists(path):
        for line in open(path):
            fields = line.split(None, 1)
            if fields and fields[0].startswith("check_floorplan."):
                pending[fields[0][len("check_floorplan."):]] = fields[1].strip() if len(fields) > 1 else ""
    return pending


class Checker:
    def __init__(self, design, settings, masters, pending):
        self.design = design
        self.settings = settings
        self.masters = masters
        self.pending = pending
        self.reported = set()
        self.failed = False
        self.broken = False

    def report(self, name, passed, detail):
        key = name.replace(" ", "_")
        self.reported.add(key)
        if not passed and key in self.pending:
            print(f"OPEN {name}: {detail} (pending: {self.pending[key]})")
            return
        if passed and key in self.pending:
            print(f"FAIL {name}: passes, so its pending row must go ({detail})")
            self.failed = True
            return
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed |= not passed

    def run(self, name, check):
        try:
            check()
        except (CheckError, KeyError, ValueError, TypeError, IndexError) as error:
            print(f"FAIL {name}: cannot check, {type(error).__name__} {error}")
            self.failed = True
            self.broken = True

    def layer_index(self, layer):
        if layer not in LAYER_ORDER:
            raise CheckError(f"unknown layer {layer}")
        return LAYER_ORDER.index(layer)

    # outline

    def check_outline(self):
        s = self.settings
        want = (0.0, 0.0, number(s, "die_urx"), number(s, "die_ury"))
        have = self.design["die"]
        self.report("outline", all(abs(a - b) < 0.005 for a, b in zip(want, have)),
                    f"die {have[2]:.2f} x {have[3]:.2f} um, settings {want[2]:.2f} x {want[3]:.2f} um")

    # macros

    def expected_macros(self):
        s = self.settings
        sram = scalar(s, "sram_master")
        expected = {}
        for row in ("south", "north"):
            y = number(s, f"{row}_row_y")
            for slot, bank in enumerate(s[f"{row}_row"]):
                kind = "window" if bank.startswith("gen_window") else "map"
                orient = s[f"{kind}_orient"][row][0]
                x = number(s, "macro_west_x") + slot * number(s, "macro_pitch_x")
                expected[bank] = {"row": row, "slot": slot, "x": x, "y": y, "orient": orient}
        found = {}
        pattern = re.compile(scalar(s, "macro_instance_pattern"))
        for name, component in self.design["components"].items():
            if component["master"] != sram:
                continue
            match = pattern.search(name)
            bank = f"{match.group(1)}[{match.group(2)}]" if match else name
            found.setdefault(bank, []).append((name, component))
        return expected, found

    def check_macro_names(self):
        expected, found = self.expected_macros()
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        doubled = sorted(bank for bank, items in found.items() if len(items) > 1)
        detail = f"{len(found)} SRAM instances for {len(expected)} banks"
        if missing or extra or doubled:
            detail += f", missing {missing}, unexpected {extra}, doubled {doubled}"
        self.report("macro names", not (missing or extra or doubled), detail)

    def check_macro_rows(self):
        expected, found = self.expected_macros()
        s = self.settings
        center = (number(s, "center_lly") + number(s, "center_ury")) / 2
        misses = []
        rows = {"south": [], "north": []}
        for bank, items in found.items():
            name, component = items[0]
            if not component["placed"]:
                misses.append(f"{bank} unplaced")
                continue
            rows["south" if component["y"] < center else "north"].append((component["x"], bank, component))
        for row, members in rows.items():
            order = [bank for _, bank, _ in sorted(members)]
            if order != s[f"{row}_row"]:
                misses.append(f"{row} row west to east {order}")
            for _, bank, component in members:
                want = expected.get(bank)
                if want and (abs(component["x"] - want["x"]) > 0.005 or abs(component["y"] - want["y"]) > 0.005):
                    misses.append(f"{bank} at ({component['x']:.3f}, {component['y']:.3f}), "
                                  f"settings ({want['x']:.3f}, {want['y']:.3f})")
        self.report("macro rows and order", not misses,
                    "; ".join(misses) if misses else "south " + " ".join(s["south_row"]) + ", north " + " ".join(s["north_row"]))

    def check_macro_orientations(self):
        def_names = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
        expected, found = self.expected_macros()
        misses = []
        for bank, items in sorted(found.items()):
            if bank not in expected:
                continue
            orient = items[0][1]["orient"]
            want = def_names.get(expected[bank]["orient"], expected[bank]["orient"])
            if orient != want:
                misses.append(f"{bank} is {orient}, settings {want}")
        self.report("macro orientations", not misses,
                    "; ".join(misses) if misses else "windows face port 1 and maps port 0 to the center")

    # keep-outs and blockages

    def macro_boxes(self):
        boxes = []
        for name, component in self.design["components"].items():
            master = self.masters.get(component["master"])
            if master is None:
                raise CheckError(f"master {component['master']} of {name} is in no LEF")
            if master["class"][:1] == ["BLOCK"] and component["placed"]:
                boxes.append((name, cell_box(component, self.masters)))
        if not boxes:
            raise CheckError("the DEF has no placed macro")
        return boxes

    def check_keepouts(self):
        halo = number(self.settings, "macro_halo")
        zones = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in self.macro_boxes()]
        inside = []
        cells = 0
        for name, component in self.design["components"].items():
            master = self.masters[component["master"]]
            if master["class"][:1] != ["CORE"] or not component["placed"]:
                continue
            cells += 1
            box = cell_box(component, self.masters)
            for macro, zone in zones:
                if overlap(box, zone):
                    inside.append(f"{name} in the halo of {macro}")
                    break
        detail = f"{len(inside)} of {cells} cells inside a {halo:g} um macro halo"
        if inside:
            detail += ", such as " + "; ".join(inside[:3])
        self.report("keep-outs", not inside and cells > 0, detail if cells else "the DEF has no standard cell")

    def check_channel_blockages(self):
        s = self.settings
        west, pitch, width, height = (number(s, n) for n in ("macro_west_x", "macro_pitch_x", "macro_width", "macro_height"))
        soft = [b["rect"] for b in self.design["blockages"] if b["soft"]]
        missing = []
        for row in ("south", "north"):
            y = number(s, f"{row}_row_y")
            for slot in range(len(s[f"{row}_row"]) - 1):
                channel = (west + slot * pitch + width, y, west + (slot + 1) * pitch, y + height)
                if not any(all(abs(a - b) < 0.01 for a, b in zip(channel, rect)) for rect in soft):
                    missing.append(f"{row} channel {slot}-{slot + 1}")
        channels = 2 * (len(s["south_row"]) - 1)
        self.report("channel blockages", not missing,
                    f"missing over {missing}" if missing else f"soft blockages cover all {channels} channels")

    # utilization

    def placeable_area(self):
        s = self.settings
        core = [number(s, n) for n in ("core_llx", "core_lly", "core_urx", "core_ury")]
        height = number(s, "macro_height")
        center = (core[2] - core[0]) * (number(s, "center_ury") - number(s, "center_lly"))
        ends = (number(s, "west_zone_urx") - core[0]) + (core[2] - number(s, "east_zone_llx"))
        return center + ends * 2 * height

    def cell_area(self, design):
        area = 0.0
        for component in design["components"].values():
            master = self.masters[component["master"]]
            if master["class"] != ["CORE"] or "decap" in component["master"]:
                continue
            width, height = master["size"]
            area += width * height
        return area

    def check_utilization(self, floorplan):
        """The target holds at the floorplan, after the scan swap; the placed figure adds the repairs."""
        placeable = self.placeable_area()
        area = self.cell_area(floorplan or self.design)
        target = number(self.settings, "utilization_target")
        tolerance = number(self.settings, "utilization_tolerance")
        utilization = 100.0 * area / placeable
        detail = (f"{utilization:.1f}% ({area / 1e6:.3f} mm2 of cells over {placeable / 1e6:.3f} mm2 of center and end zones"
                  f"{' at the floorplan' if floorplan else ''}), target {target:g}% within {tolerance:g}")
        if floorplan:
            detail += f", placed {100.0 * self.cell_area(self.design) / placeable:.1f}%"
        self.report("utilization", abs(utilization - target) <= tolerance, detail)

    # pins

    def pin_side(self, pin):
        x0, y0, x1, y1 = self.design["die"]
        tolerance = 1.0
        if abs(pin["y"] - y1) < tolerance:
            return "top"
        if abs(pin["y"] - y0) < tolerance:
            return "bottom"
        if abs(pin["x"] - x0) < tolerance:
            return "left"
        if abs(pin["x"] - x1) < tolerance:
            return "right"
        return "inside"

    def channel_span(self, channel):
        row, slot = channel
        s = self.settings
        left = number(s, "macro_west_x") + int(slot) * number(s, "macro_pitch_x") + number(s, "macro_width")
        return left, number(s, "macro_west_x") + (int(slot) + 1) * number(s, "macro_pitch_x")

    def check_pins(self):
        s = self.settings
        rules = [
            ("reference", s["reference_pins"], "top", self.channel_span(s["reference_channel"])),
            ("receive", s["receive_pins"], "bottom", self.channel_span(s["receive_channel"])),
            ("clock entry", s["clock_entry_pins"], "left", (number(s, "center_lly"), number(s, "center_ury"))),
            ("west", s["west_pins"], "left", None),
        ]
        signal_pins = {name: pin for name, pin in self.design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        claimed = set()
        misses = []
        for label, patterns, side, span in rules:
            regex = re.compile("|".join(p.replace("[", r"\[").replace("]", r"\]").replace("*", ".*") + "$" for p in patterns))
            members = [name for name in signal_pins if regex.match(name) and name not in claimed]
            if not members:
                misses.append(f"no {label} pins")
            for name in members:
                claimed.add(name)
                pin = signal_pins[name]
                if pin["x"] is None:
                    misses.append(f"{name} unplaced")
                    continue
                where = self.pin_side(pin)
                along = pin["x"] if side in ("top", "bottom") else pin["y"]
                if where != side or (span and not span[0] <= along <= span[1]):
                    misses.append(f"{name} on {where} at ({pin['x']:.2f}, {pin['y']:.2f}), wanted {side}"
                                  + (f" {span[0]:.2f}-{span[1]:.2f}" if span else ""))
        unclaimed = sorted(set(signal_pins) - claimed)
        if unclaimed:
            misses.append(f"pins in no group: {unclaimed[:5]}")
        self.report("pin sides", not misses,
                    "; ".join(misses[:4]) + (f" and {len(misses) - 4} more" if len(misses) > 4 else "")
                    if misses else f"{len(claimed)} signal pins on their edges")

    # layers

    def check_layers(self):
        s = self.settings
        top = self.layer_index(scalar(s, "top_signal_layer"))
        misses = []
        for name in ("signal_layers", "clock_layers"):
            low, high = scalar(s, name).split("-")
            if self.layer_index(high) > top:
                misses.append(f"{name} reach {high}")
        for name in ("pin_layer_horizontal", "pin_layer_vertical"):
            if self.layer_index(scalar(s, name)) > top:
                misses.append(f"{name} is {scalar(s, name)}")
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["layer"] is None or self.layer_index(pin["layer"]) > top:
                misses.append(f"pin {name} on {pin['layer']}")
        for layer, nets in self.design["routed_layers"].items():
            if layer in LAYER_ORDER and self.layer_index(layer) > top:
                misses.append(f"{len(nets)} signal nets routed on {layer}")
        self.report("routing layers", not misses,
                    "; ".join(misses[:4]) if misses else f"signals and pins stay on {scalar(s, 'top_signal_layer')} and below")

    # scan chains

    def connectivity(self):
        pin_net = {}
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                pin_net[(inst, pin)] = net
        return pin_net

    def direction(self, inst, pin):
        master = self.design["components"][inst]["master"]
        return self.masters[master]["pins"].get(pin, "INOUT")

    def output_pin(self, inst):
        master = self.masters[self.design["components"][inst]["master"]]
        outputs = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def scan_loads(self, net, chain, depth=16):
        """Scan flops whose SCD a net reaches through buffers and inverters, and whether it reaches scan_out."""
        components = self.design["components"]
        flops, port, frontier, seen = [], False, [net], set()
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in self.design["nets"][current]:
                    if inst == "PIN":
                        port |= pin == f"scan_out[{chain}]"
                        continue
                    master = components[inst]["master"]
                    if pin == "SCD" and SCAN_FLOP.search(master):
                        flops.append(inst)
                    elif PASS_THROUGH.search(master) and self.direction(inst, pin) == "INPUT":
                        out = self.output_pin(inst)
                        if out and (inst, out) in self.pin_net:
                            following.append(self.pin_net[(inst, out)])
                    elif LOCKUP.search(master) and pin == "D" and (inst, "Q") in self.pin_net:
                        following.append(self.pin_net[(inst, "Q")])
            frontier = following
        return flops, port

    def clock_root(self, inst, pin_net):
        """The port from which a flop's clock pin is driven, through buffers and clock gates."""
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(i, p) for i, p in self.design["nets"][net]
                       if i != "PIN" and self.direction(i, p) == "OUTPUT"]
            ports = [p for i, p in self.design["nets"][net] if i == "PIN"]
            if not drivers:
                return ports[0] if ports else None
            driver, _ = drivers[0]
            master = self.design["components"][driver]["master"]
            if CLOCK_GATE.search(master):
                net = pin_net.get((driver, "CLK"))
            elif PASS_THROUGH.search(master):
                net = pin_net.get((driver, "A"))
            else:
                return None
        return None

    def check_scan(self):
        components = self.design["components"]
        spare = spare_pattern(self.settings)
        spares = [name for name in components if spare.match(name)]
        spare_flops = {name for name in spares if FLOP.search(components[name]["master"])}
        flops = [name for name, c in components.items() if FLOP.search(c["master"]) and name not in spare_flops]
        plain = [name for name in flops if not SCAN_FLOP.search(components[name]["master"])]
        pin_net = self.connectivity()
        self.pin_net = pin_net
        s = self.settings
        domains = s.get("scan_domain")
        if not domains:
            raise CheckError("settings: no scan_domain array")
        misses = []
        if plain:
            misses.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
        lengths = defaultdict(list)
        on_chain = set()
        first_stages = s.get("synchronizer_first_stages", [])
        for chain, clock in sorted(domains.items(), key=lambda item: int(item[0])):
            clock = clock[0]
            net, length, ends = pin_net.get(("PIN", f"scan_in[{chain}]")), 0, False
            while net is not None:
                reached, port = self.scan_loads(net, chain)
                if port:
                    ends = True
                    break
                if len(reached) != 1:
                    if len(reached) > 1:
                        misses.append(f"chain {chain} forks after {length} flops")
                    break
                inst = reached[0]
                if inst in on_chain:
                    misses.append(f"chain {chain} meets {inst} a second time")
                    break
                length += 1
                on_chain.add(inst)
                root = self.clock_root(inst, pin_net)
                if root != clock:
                    misses.append(f"chain {chain} holds {inst} clocked from {root}, not {clock}")
                    break
                net = pin_net.get((inst, "Q")) or pin_net.get((inst, "Q_N"))
            if not ends:
                misses.append(f"chain {chain} does not reach scan_out[{chain}] (stops after {length} flops)")
            elif length and any(fnmatch.fnmatchcase(inst, pattern) for pattern in first_stages):
                misses.append(f"chain {chain} ends on the synchronizer stage {inst}")
            lengths[clock].append(length)
        spread = number(s, "scan_length_spread")
        for clock, values in lengths.items():
            if max(values) - min(values) > spread:
                misses.append(f"{clock} chains hold {min(values)} to {max(values)} flops, more than {spread:g} apart")
        scan_flops = [name for name in flops if SCAN_FLOP.search(components[name]["master"])]
        off_chain = len(set(scan_flops) - on_chain)
        if off_chain:
            misses.append(f"{off_chain} scan flops on no chain")
        summary = ", ".join(f"{clock} {min(v)} to {max(v)} flops in {len(v)} chains" for clock, v in lengths.items())
        apart = f"{len(spare_flops)} spare flops set apart, of {len(spares)} spare and tie cells"
        self.report("scan chains", not misses, ("; ".join(misses[:4]) if misses else summary) + f"; {apart}")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exits 1 on any miss and 2 when a check cannot run.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", help="DEF of the floorplan after the scan swap, on which utilization is measured")
    parser.add_argument("--pending", default="signoff/pending",
                        help="list of open misses; rows check_floorplan.NAME make a miss of that check OPEN")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters = {}
        for name in ("tech_lef", "cell_lef"):
            read_lef(scalar(settings, name), masters)
        sram_lef = scalar(settings, "sram_lef")
        if not os.path.exists(sram_lef):
            sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros/lef",
                                    scalar(settings, "sram_master") + ".lef")
        read_lef(sram_lef, masters)
        design = read_def(args.def_file)
        floorplan = read_def(args.floorplan) if args.floorplan else None
    except CheckError as error:
        print(f"FAIL inputs: {error}")
        return 2

    checker = Checker(design, settings, masters, read_pending(args.pending))
    checker.run("outline", checker.check_outline)
    checker.run("macro names", checker.check_macro_names)
    checker.run("macro rows and order", checker.check_macro_rows)
    checker.run("macro orientations", checker.check_macro_orientations)
    checker.run("channel blockages", checker.check_channel_blockages)
    checker.run("keep-outs", checker.check_keepouts)
    checker.run("utilization", lambda: checker.check_utilization(floorplan))
    checker.run("pin sides", checker.check_pins)
    checker.run("routing layers", checker.check_layers)
    checker.run("scan chains", lambda: checker.check_scan())
    for key in sorted(set(checker.pending) - checker.reported):
        print(f"FAIL pending: check_floorplan.{key} names no check")
        checker.failed = True
    if checker.broken:
        return 2
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
