"""Hold the flow's slack, unrouted nets and router DRC to zero misses, or to a pending row."""

import argparse
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
WORST_SETUP = re.compile(r"^(?:wns|worst slack)(?:\s+max)?\s+" + NUMBER + r"\s*$")
WORST_HOLD = re.compile(r"^worst slack\s+min\s+" + NUMBER + r"\s*$")


class CheckError(Exception):
    pass


def read_pending(path):
    """Rows of the pending list, by key."""
    pending = {}
    try:
        lines = open(path).readlines()
    except FileNotFoundError:
        return pending
    for line in lines:
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return pending


def worst_slack(path, pattern, kind):
    values = [float(match.group(1)) for match in map(pattern.match, open(path)) if match]
    if len(values) != 1:
        raise CheckError(f"{path} holds {len(values)} lines of worst {kind} slack, not one")
    return values[0], f"worst {kind} slack {values[0]:.3f} ns in {path}"


def worst_setup(path):
    return worst_slack(path, WORST_SETUP, "setup")


def worst_hold(path):
    return worst_slack(path, WORST_HOLD, "hold")


def router_violations(path):
    count = sum(1 for line in open(path) if line.startswith("violation type"))
    return count, f"{count} router DRC violations in {path}"


def unrouted_nets(path):
    """Signal nets of a DEF with two or more pins and no routed wire."""
    count, total, first = 0, 0, None
    in_nets, statement = False, []
    for line in open(path):
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        name = text.split()[1]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+", 1)[0]))
        if pins < 2 or re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
            continue
        total += 1
        if not re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", text):
            count += 1
            first = first or name
    if not in_nets:
        raise CheckError(f"{path} has no NETS section")
    detail = f"{count} of {total} nets unrouted in {path}"
    return count, detail + (f", such as {first}" if first else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default="signoff/pending", help="list of open misses, a row each")
    parser.add_argument("--slack", action="append", default=[], metavar="KEY=REPORT",
                        help="worst setup slack (a 'wns' or 'worst slack max' line) that must not be negative")
    parser.add_argument("--hold-slack", action="append", default=[], metavar="KEY=REPORT",
                        help="worst hold slack (a 'worst slack min' line) that must not be negative")
    parser.add_argument("--unrouted", action="append", default=[], metavar="KEY=DEF",
                        help="routed DEF, in which every signal net must be routed")
    parser.add_argument("--drc", action="append", default=[], metavar="KEY=REPORT",
                        help="DRC report of the router, which must hold no violation")
    args = parser.parse_args()

    checks = [(item, worst_setup, lambda value: value >= 0) for item in args.slack]
    checks += [(item, worst_hold, lambda value: value >= 0) for item in args.hold_slack]
    checks += [(item, unrouted_nets, lambda value: value == 0) for item in args.unrouted]
    checks += [(item, router_violations, lambda value: value == 0) for item in args.drc]
    if not checks:
        print("FAIL nothing to check")
        return 1

    pending = read_pending(args.pending)
    failed = False
    for item, measure, met in checks:
        key, path = item.split("=", 1)
        try:
            value, detail = measure(path)
        except (OSError, CheckError, ValueError, IndexError) as error:
            print(f"FAIL {key}: {error}")
            failed = True
            continue
        if met(value) and key in pending:
            print(f"FAIL {key}: {detail} passes, so its pending row must go")
            failed = True
        elif met(value):
            print(f"PASS {key}: {detail}")
        elif key in pending:
            print(f"OPEN {key}: {detail} (pending: {pending[key]})")
        else:
            print(f"FAIL {key}: {detail}, and {args.pending} has no row {key}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
