#!/usr/bin/env python3
"""Fail unless a DEF keeps the special wiring, special pins and macro places of a base DEF."""

import argparse
import collections
import re
import sys

WIRE_STATUS = {"COVER", "FIXED", "ROUTED", "SHIELD"}
NET_PROPERTIES = {"SOURCE": 1, "USE": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1, "VOLTAGE": 1, "FIXEDBUMP": 0,
                  "ORIGINAL": 1, "PROPERTY": None}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"^-?\d+$")


class DefError(Exception):
    pass


def read_sections(path, names):
    """Statements of each named section, as (line number, tokens) lists."""
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: cannot read ({error.strerror})")
    sections = {}
    header = {}
    current = None
    statement, start = [], 0
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if current is None:
                if words[:1] == ["UNITS"]:
                    header["UNITS"] = " ".join(words)
                elif words[:1] == ["DIEAREA"]:
                    header["DIEAREA"] = " ".join(words)
                elif words and words[0] in names:
                    if words[0] in sections:
                        raise DefError(f"{path}:{number}: second {words[0]} section")
                    if len(words) != 3 or not NUMBER.match(words[1]) or words[2] != ";":
                        raise DefError(f"{path}:{number}: unparsed section header: {line.strip()}")
                    current = words[0]
                    sections[current] = {"count": int(words[1]), "line": number, "statements": []}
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
                start = number
            statement.extend((number, word) for word in words)
            if words[-1] == ";":
                sections[current]["statements"].append((start, statement))
                statement = []
    if current is not None:
        raise DefError(f"{path}: section {current} (line {sections[current]['line']}) has no END {current}")
    for name in names:
        if name not in sections:
            raise DefError(f"{path}: no {name} section")
        found = len(sections[name]["statements"])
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
    placement = "UNPLACED"
    while tokens.peek() not in (";", None):
        word = tokens.take()
        if word == "+" and tokens.peek() in ("FIXED", "PLACED", "COVER"):
            status = tokens.take()
            point = tokens.point()
            orient = tokens.take()
            if orient not in ORIENTS:
                tokens.index -= 1
                tokens.fail("orientation")
            placement = f"{status} {point} {orient}"
    return name, master, placement


def read_design(path, macro_masters):
    header, sections = read_sections(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
    vias = {}
    for line, words in sections["VIAS"]["statements"]:
        vias[words[1][1]] = " ".join(word for _, word in words[2:])
    macros = {}
    for line, words in sections["COMPONENTS"]["statements"]:
        if len(words) < 4:
            raise DefError(f"{path}:{line}: unparsed component")
        if words[2][1] in macro_masters:
            name, master, placement = parse_component(path, line, words)
            macros[name] = f"{master} {placement}"
    special_pins = {}
    for line, words in sections["PINS"]["statements"]:
        text = [word for _, word in words]
        if "SPECIAL" in text:
            special_pins[text[1]] = " ".join(text[2:])
    nets = {}
    for line, words in sections["SPECIALNETS"]["statements"]:
        name, net = parse_special_net(path, line, words)
        nets[name] = net
    return {"header": header, "vias": vias, "macros": macros, "pins": special_pins, "nets": nets}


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", action="append", required=True, help="master of a macro, repeatable")
    parser.add_argument("--macro-count", type=int, help="number of macros that the base must have")
    parser.add_argument("--supply", action="append", default=[], help="special net that must exist, repeatable")
    parser.add_argument("--report", help="file that gets the result")
    parser.add_argument("base")
    parser.add_argument("eco")
    args = parser.parse_args()

    try:
        base = read_design(args.base, set(args.macro))
        eco = read_design(args.eco, set(args.macro))
        problems = compare(base, eco, args.supply, args.macro_count)
    except DefError as error:
        problems = [str(error)]

    if problems:
        lines = [f"FROZEN FAIL: {problem}" for problem in problems]
    else:
        counts = ", ".join(f"{name} {sum(net['segments'].values())} segments"
                           for name, net in sorted(base["nets"].items()))
        lines = [f"FROZEN PASS: {args.eco} keeps the special wiring of {args.base} ({counts}), "
                 f"{len(base['pins'])} special pins and {len(base['macros'])} macros"]
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
