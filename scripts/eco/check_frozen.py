#!/usr/bin/env python3
"""Fail unless a DEF keeps the special wiring, special pins, macro places and spare cells of a base DEF."""

import argparse
import collections
import re
import subprocess
import sys

WIRE_STATUS = {"COVER", "FIXED", "ROUTED", "SHIELD"}
NET_PROPERTIES = {"SOURCE": 1, "USE": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1, "VOLTAGE": 1, "FIXEDBUMP": 0,
                  "ORIGINAL": 1, "PROPERTY": None}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"^-?\d+$")


class DefError(Exception):
    pass


def read_sections(path, names, heads=None):
    """Statements of each named section, as (line number, tokens) lists.

    A section in heads keeps only the words ahead of each statement's first
    '+', and only where heads[section] accepts them, so that no net's routing
    is held in memory.
    """
    heads = heads or {}
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: cannot read ({error.strerror})")
    sections = {}
    header = {}
    current = None
    statement, start, in_head, depth = [], 0, True, 0
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if current is None:
                if words[:1] == ["UNITS"]:
                    header["UNITS"] = " ".join(words)
                elif words[:1] == ["DIEAREA"]:
                    header["DIEAREA"] = " ".join(words)
                elif words and (words[0] in names or words[0] in heads):
                    if words[0] in sections:
                        raise DefError(f"{path}:{number}: second {words[0]} section")
                    if len(words) != 3 or not NUMBER.match(words[1]) or words[2] != ";":
                        raise DefError(f"{path}:{number}: unparsed section header: {line.strip()}")
                    current = words[0]
                    sections[current] = {"count": int(words[1]), "line": number, "statements": [], "found": 0}
                continue
            if words == ["END", current]:
                if statement:
                    raise DefError(f"{path}:{start}: statement in {current} has no closing ';'")
                current = None
                continue
            if not words:
                continue
            if not statement:
                if words[0] != "-":
                    raise DefError(f"{path}:{number}: unparsed line in {current}: {line.strip()[:120]}")
                start, in_head, depth = number, True, 0
            if current not in heads:
                statement.extend((number, word) for word in words)
            elif in_head:
                for word in words:
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    if depth == 0 and word in ("+", ";"):
                        in_head = False
                        break
                    statement.append((number, word))
            if words[-1] == ";":
                sections[current]["found"] += 1
                if current not in heads:
                    sections[current]["statements"].append((start, statement))
                elif heads[current]([word for _, word in statement]):
                    sections[current]["statements"].append((start, statement))
                statement = []
    if current is not None:
        raise DefError(f"{path}: section {current} (line {sections[current]['line']}) has no END {current}")
    for name in list(names) + list(heads):
        if name not in sections:
            raise DefError(f"{path}: no {name} section")
        found = sections[name]["found"]
        if found != sections[name]["count"]:
            raise DefError(f"{path}:{sections[name]['line']}: {name} declares {sections[name]['count']} "
                           f"statements and holds {found}")
    for name in ("UNITS", "DIEAREA"):
        if name not in header:
            raise DefError(f"{path}: no {name} line")
    return header, sections


class Tokens:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position][1] if position < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            raise DefError(f"{self.path}:{self.tokens[-1][0]}: statement ends early")
        self.index += 1
        return self.tokens[self.index - 1][1]

    def line(self):
        position = min(self.index, len(self.tokens) - 1)
        return self.tokens[position][0]

    def fail(self, what):
        raise DefError(f"{self.path}:{self.line()}: unparsed {what} near '{self.peek()}'")

    def number(self):
        word = self.take()
        if not NUMBER.match(word) and word != "*":
            self.index -= 1
            self.fail("coordinate")
        return word

    def point(self):
        if self.take() != "(":
            self.index -= 1
            self.fail("point")
        values = [self.number(), self.number()]
        if self.peek() != ")":
            values.append(self.number())
        if self.take() != ")":
            self.index -= 1
            self.fail("point")
        return "(" + " ".join(values) + ")"


def parse_segment(tokens, status):
    """One wire or via of a special net: its layer, width, shape and points."""
    layer = tokens.take()
    width = tokens.take()
    if not NUMBER.match(width):
        tokens.index -= 1
        tokens.fail("wire width")
    fields = [status, layer, width]
    while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE"):
        tokens.take()
        fields.append(tokens.take() + "=" + tokens.take())
    if tokens.peek() != "(":
        tokens.fail("routing point")
    points, vias = [], []
    while True:
        word = tokens.peek()
        if word == "(":
            points.append(tokens.point())
        elif word in (None, ";", "+", "NEW"):
            break
        else:
            via = [tokens.take()]
            if via[0] == "MASK":
                via = [tokens.take()]
            if NUMBER.match(via[0]) or via[0] in (")", "*"):
                tokens.index -= 1
                tokens.fail("via name")
            if tokens.peek() in ORIENTS:
                via.append(tokens.take())
            if tokens.peek() == "DO":
                via += [tokens.take() for _ in range(7)]
            vias.append(via[0])
            points.append(" ".join(via))
    kind = "via" if len(points) == 2 and vias and not points[1].startswith("(") else "wire"
    return kind, " ".join(fields + points), vias


def parse_special_net(path, line, words):
    tokens = Tokens(path, words)
    tokens.take()
    name = tokens.take()
    connections = []
    while tokens.peek() == "(":
        tokens.take()
        pin = []
        while tokens.peek() not in (")", None):
            pin.append(tokens.take())
        if tokens.take() != ")":
            tokens.fail("connection")
        connections.append(" ".join(pin))
    segments = collections.Counter()
    vias_used = set()
    properties = []
    status = None
    while True:
        word = tokens.take()
        if word == ";":
            break
        if word == "NEW":
            if status is None:
                tokens.index -= 1
                tokens.fail("NEW without wiring")
            kind, text, vias = parse_segment(tokens, status)
        elif word == "+" and tokens.peek() in WIRE_STATUS:
            status = tokens.take()
            if status == "SHIELD":
                status += " " + tokens.take()
            kind, text, vias = parse_segment(tokens, status)
        elif word == "+" and tokens.peek() in ("RECT", "POLYGON"):
            shape = [tokens.take(), tokens.take()]
            while tokens.peek() == "(":
                shape.append(tokens.point())
            kind, text, vias = "shape", " ".join(shape), []
        elif word == "+" and tokens.peek() in NET_PROPERTIES:
            prop = [tokens.take()]
            count = NET_PROPERTIES[prop[0]]
            while tokens.peek() not in ("+", ";", None) and (count is None or len(prop) <= count):
                prop.append(tokens.take())
            if tokens.peek() not in ("+", ";"):
                tokens.fail(f"{prop[0]} value")
            properties.append(" ".join(prop))
            continue
        else:
            tokens.index -= 1
            tokens.fail("special net field")
        segments[(kind, text)] += 1
        vias_used.update(vias)
    if not segments:
        raise DefError(f"{path}:{line}: special net {name} has no wiring")
    return name, {"connections": connections, "segments": segments, "vias": vias_used,
                  "properties": properties, "line": line}


def parse_component(path, line, words):
    tokens = Tokens(path, words)
    tokens.take()
    name, master = tokens.take(), tokens.take()
    status, point, orient = "UNPLACED", "", ""
    while tokens.peek() not in (";", None):
        word = tokens.take()
        if word == "+" and tokens.peek() in ("FIXED", "PLACED", "COVER"):
            status = tokens.take()
            point = tokens.point()
            orient = tokens.take()
            if orient not in ORIENTS:
                tokens.index -= 1
                tokens.fail("orientation")
    return name, master, status, point, orient


def parse_net_pins(path, line, words):
    """A net's name and the (instance, pin) pairs ahead of its wiring."""
    tokens = Tokens(path, words)
    tokens.take()
    name = tokens.take()
    pins = []
    while tokens.peek() is not None:
        if tokens.peek() == "MUSTJOIN":
            tokens.take()
        if tokens.take() != "(":
            tokens.index -= 1
            tokens.fail("net connection")
        instance, pin = tokens.take(), tokens.take()
        if tokens.peek() == "+" and tokens.peek(1) == "SYNTHESIZED":
            tokens.index += 2
        if tokens.take() != ")":
            tokens.index -= 1
            tokens.fail("net connection")
        pins.append((instance, pin))
    return name, pins


def read_design(path, macro_masters, spare_prefix):
    def spare_net(words):
        return any(word.startswith(spare_prefix) for word in words)

    header, sections = read_sections(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"), {"NETS": spare_net})
    vias = {}
    for line, words in sections["VIAS"]["statements"]:
        vias[words[1][1]] = " ".join(word for _, word in words[2:])
    macros = {}
    spares = {}
    for line, words in sections["COMPONENTS"]["statements"]:
        if len(words) < 4:
            raise DefError(f"{path}:{line}: unparsed component")
        if words[2][1] in macro_masters:
            name, master, status, point, orient = parse_component(path, line, words)
            macros[name] = " ".join(field for field in (master, status, point, orient) if field)
        if words[1][1].startswith(spare_prefix):
            name, master, status, point, orient = parse_component(path, line, words)
            spares[name] = {"master": master, "status": status, "location": point, "orient": orient, "pins": {}}
    special_pins = {}
    for line, words in sections["PINS"]["statements"]:
        text = [word for _, word in words]
        if "SPECIAL" in text:
            special_pins[text[1]] = " ".join(text[2:])
    nets = {}
    for line, words in sections["SPECIALNETS"]["statements"]:
        name, net = parse_special_net(path, line, words)
        nets[name] = net

    # spare pins and the tie nets
    tie_nets = {}
    for line, words in sections["NETS"]["statements"]:
        name, pins = parse_net_pins(path, line, words)
        if name.startswith(spare_prefix):
            tie_nets[name] = collections.Counter(pins)
        for instance, pin in pins:
            if instance in spares:
                spares[instance]["pins"].setdefault(pin, []).append(name)
    return {"header": header, "vias": vias, "macros": macros, "pins": special_pins, "nets": nets,
            "spares": spares, "tie_nets": tie_nets}


def compare(base, eco, supplies, macro_count):
    problems = []
    for key in ("UNITS", "DIEAREA"):
        if base["header"][key] != eco["header"][key]:
            problems.append(f"{key} differs: base '{base['header'][key]}', ECO '{eco['header'][key]}'")

    for name in supplies:
        for label, design in (("base", base), ("ECO", eco)):
            if name not in design["nets"]:
                problems.append(f"the {label} has no special net {name}")
    for name in sorted(set(base["nets"]) ^ set(eco["nets"])):
        side = "base" if name in base["nets"] else "ECO"
        problems.append(f"special net {name} is in the {side} only")

    for name in sorted(set(base["nets"]) & set(eco["nets"])):
        old, new = base["nets"][name], eco["nets"][name]
        if old["connections"] != new["connections"]:
            problems.append(f"special net {name}: connections differ")
        if old["properties"] != new["properties"]:
            problems.append(f"special net {name}: properties differ ({old['properties']} against {new['properties']})")
        missing = old["segments"] - new["segments"]
        added = new["segments"] - old["segments"]
        for kind, noun in (("wire", "wire"), ("via", "via"), ("shape", "shape")):
            lost = sorted(text for (what, text), count in missing.items() if what == kind for _ in range(count))
            gained = sorted(text for (what, text), count in added.items() if what == kind for _ in range(count))
            if lost and gained:
                problems.append(f"special net {name}: {len(lost)} {noun}(s) moved or changed, "
                                f"first base '{lost[0]}', first ECO '{gained[0]}'")
            elif lost:
                problems.append(f"special net {name}: {len(lost)} {noun}(s) of the base missing, first '{lost[0]}'")
            elif gained:
                problems.append(f"special net {name}: {len(gained)} {noun}(s) not in the base, first '{gained[0]}'")
        for via in sorted(old["vias"] | new["vias"]):
            if base["vias"].get(via) != eco["vias"].get(via):
                problems.append(f"special net {name}: definition of via {via} differs")

    for name in sorted(set(base["pins"]) | set(eco["pins"])):
        if base["pins"].get(name) != eco["pins"].get(name):
            problems.append(f"special pin {name} differs")

    if not base["macros"]:
        problems.append("the base has no macro of the given masters")
    if macro_count is not None and len(base["macros"]) != macro_count:
        problems.append(f"the base has {len(base['macros'])} macros, {macro_count} expected")
    for name in sorted(set(base["macros"]) | set(eco["macros"])):
        old, new = base["macros"].get(name), eco["macros"].get(name)
        if old is None or new is None:
            problems.append(f"macro {name} is in the {'ECO' if old is None else 'base'} only")
        elif old != new:
            problems.append(f"macro {name} moved: base '{old}', ECO '{new}'")
    return problems


def pin_nets(nets):
    if not nets:
        return "unconnected"
    return f"on {'nets' if len(nets) > 1 else 'net'} {', '.join(nets)}"


def compare_spares(base, eco, prefix):
    """Faults of the spare cells and their tie nets, each named."""
    spares, ties = base["spares"], base["tie_nets"]
    if not spares:
        return [f"the base has no spare cell (no instance named {prefix}*), so no spare could be compared"]
    problems = []
    if not ties:
        problems.append(f"the base has spare cells but no tie net (no net named {prefix}*)")

    for name in sorted(spares):
        old, new = spares[name], eco["spares"].get(name)
        if new is None:
            problems.append(f"spare {name} ({old['master']}) is missing in the ECO")
            continue
        if new["master"] != old["master"]:
            problems.append(f"spare {name} resized: base {old['master']}, ECO {new['master']}")
        if new["location"] != old["location"]:
            problems.append(f"spare {name} moved: base {old['location'] or 'unplaced'}, "
                            f"ECO {new['location'] or 'unplaced'}")
        if new["orient"] != old["orient"]:
            problems.append(f"spare {name} re-oriented: base {old['orient']}, ECO {new['orient']}")
        if new["status"] != old["status"]:
            problems.append(f"spare {name} placement status changed: base {old['status']}, ECO {new['status']}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            before, after = old["pins"].get(pin), new["pins"].get(pin)
            if before != after:
                problems.append(f"spare {name} pin {pin} reconnected: base {pin_nets(before)}, ECO {pin_nets(after)}")
    for name in sorted(set(eco["spares"]) - set(spares)):
        problems.append(f"spare {name} is in the ECO only")

    for name in sorted(ties):
        if name not in eco["tie_nets"]:
            problems.append(f"tie net {name} is missing in the ECO")
            continue
        lost = sorted((ties[name] - eco["tie_nets"][name]).elements())
        gained = sorted((eco["tie_nets"][name] - ties[name]).elements())
        if lost:
            problems.append(f"tie net {name}: {len(lost)} pin(s) of the base missing in the ECO, first "
                            f"{' '.join(lost[0])}")
        if gained:
            problems.append(f"tie net {name}: {len(gained)} pin(s) not in the base, first {' '.join(gained[0])}")
    for name in sorted(set(eco["tie_nets"]) - set(ties)):
        problems.append(f"net {name} is in the ECO only")
    return problems


def settings_value(path, name):
    script = f"source {{{path}}}\nputs [set ::{name}]\n"
    try:
        done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise DefError(f"{path}: tclsh did not run ({error})")
    if done.returncode != 0 or not done.stdout.strip():
        raise DefError(f"{path}: no value of {name} ({done.stderr.strip() or 'empty'})")
    return done.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", action="append", required=True, help="master of a macro, repeatable")
    parser.add_argument("--macro-count", type=int, help="number of macros that the base must have")
    parser.add_argument("--supply", action="append", default=[], help="special net that must exist, repeatable")
    parser.add_argument("--settings", help="flow settings whose spare_prefix names the spare cells")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells and their tie nets, over --settings")
    parser.add_argument("--report", help="file that gets the result")
    parser.add_argument("base")
    parser.add_argument("eco")
    args = parser.parse_args()
    if not args.settings and not args.spare_prefix:
        parser.error("the spare cells need --settings or --spare-prefix")

    try:
        prefix = args.spare_prefix or settings_value(args.settings, "spare_prefix")
        base = read_design(args.base, set(args.macro), prefix)
        eco = read_design(args.eco, set(args.macro), prefix)
        problems = compare(base, eco, args.supply, args.macro_count) + compare_spares(base, eco, prefix)
    except DefError as error:
        problems = [str(error)]

    if problems:
        lines = [f"FROZEN FAIL: {problem}" for problem in problems]
    else:
        counts = ", ".join(f"{name} {sum(net['segments'].values())} segments"
                           for name, net in sorted(base["nets"].items()))
        ties = sum(1 for name in base["spares"] if name.endswith("_tie"))
        tie_pins = sum(sum(pins.values()) for pins in base["tie_nets"].values())
        lines = [f"FROZEN PASS: {args.eco} keeps the special wiring of {args.base} ({counts}), "
                 f"{len(base['pins'])} special pins, {len(base['macros'])} macros, "
                 f"{len(base['spares']) - ties} spares and {ties} tie cells ({prefix}*) with their places, "
                 f"and {len(base['tie_nets'])} tie nets with their {tie_pins} pins"]
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
